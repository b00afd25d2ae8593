# Tool commands and rules

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
TOOLS_OUT := $(BUILD)/tools

# Cell and macro models for simulation, without delays
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v)
SIM := poppy sim -nospecify --seed 1

.PHONY: equivalence xcheck scan-sim power-count

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_DEFINES ?=

$(SYNTH_NETLIST) $(SYNTH_DIR)/stats.txt &: $(RTL_FILES) $(SDC) tools/synth.tcl tools/macro_wrappers.tcl
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_NETLIST) $(SYNTH_DIR)/stats.txt
	@gatesyn elab --top $(TOP) --keep-hier $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
	    $(addprefix -D ,$(RTL_DEFINES)) \
	    -o $(SYNTH_DIR)/hierarchy.v $(RTL_FILES) > $(SYNTH_DIR)/hierarchy.log 2>&1 \
	    || { cat $(SYNTH_DIR)/hierarchy.log; exit 1; }
	@tclsh tools/macro_wrappers.tcl $(SYNTH_DIR)/hierarchy.v $(TOP) $(SYNTH_DIR)/flatten.txt $(SRAM_MASTERS)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files$(if $(RTL_DEFINES), with $(RTL_DEFINES)), log in $(SYNTH_DIR)/synth.log"
	@{ TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" SDC=$(SDC) THREADS=$(THREADS) \
	   SYNTH_DIR=$(SYNTH_DIR) SYNTH_FLATTEN=$(SYNTH_DIR)/flatten.txt gatesyn tools/synth.tcl 2>&1; \
	   echo $$? > $(SYNTH_DIR)/status; } \
	   | tee $(SYNTH_DIR)/synth.log | grep -E '^(synth:|ERROR|Note: \[FLOW-04)' || true
	@test "$$(cat $(SYNTH_DIR)/status)" = 0
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log | sed 's/^Note: /estimate: /' >> $(SYNTH_DIR)/stats.txt

# Layout: one stage script a run, exiting non-zero on the first error.
# Stage scripts read the exported make variables as $::env(NAME).
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
# $(call PNR_RUN,LOG,SCRIPT)
PNR_RUN = $(PNR) -log $(1) $(2)

# Equivalence of the flow's last netlist with the RTL, in functional mode:
# scan_en and test_mode held at 0 and scan_out taken off both sides
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_BUDGET_S ?= 1800
EQ_DIR := $(TOOLS_OUT)/eqcheck

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v \
	    $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	@echo "eqcheck: candidate $(EQ_NETLIST) without scan_out"
	@tclsh tools/drop_output.tcl $(EQ_NETLIST) $(EQ_DIR)/in/candidate.v scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@TOP=$(TOP) LIBS="$(SLOW_LIBS)" BUDGET=$(EQ_BUDGET_S) tclsh tools/eqcheck_job.tcl $(EQ_DIR)
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	    echo "eqcheck: exit $$status, report in $(EQ_DIR)"; test $$status = 0

# Four-state reset check on the RTL, or on a netlist given as XCHECK_NETLIST
XCHECK_NETLIST ?=
XCHECK_PLUSARGS ?=
XCHECK_DIR := $(TOOLS_OUT)/xcheck
XCHECK_DESIGN := $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(RTL_FILES))

xcheck: $(XCHECK_DESIGN) tests/xcheck/lmd_reset_x_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) $(KIT_MODELS) $(XCHECK_DESIGN) \
	    tests/xcheck/lmd_reset_x_tb.sv \
	    > $(XCHECK_DIR)/files.f
	@echo "xcheck: four-state reset check on $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),the RTL)"
	@$(SIM) -f $(XCHECK_DIR)/files.f --top lmd_reset_x_tb $(XCHECK_PLUSARGS) > $(XCHECK_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^(xcheck:|XCHECK|FATAL)|^ERROR: tests/' $(XCHECK_DIR)/sim.log | head -n 20; \
	    others=$$(grep '^ERROR' $(XCHECK_DIR)/sim.log | grep -vc '^ERROR: tests/'); \
	    test $$others = 0 || echo "xcheck: $$others errors from the design's own assertions, see $(XCHECK_DIR)/sim.log"; \
	    test $$status = 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# Scan shift through every chain of a stitched netlist
SCAN_NETLIST ?= $(BUILD)/flow/8_final.v
SCAN_ORDER ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_DIR := $(TOOLS_OUT)/scan

scan-sim: $(SCAN_NETLIST) tests/scan/lmd_scan_tb.sv tools/scan_chains.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: tracing the chains of $(SCAN_NETLIST)"
	@tclsh tools/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(wildcard $(SCAN_ORDER))
	@printf '%s\n' -I $(SCAN_DIR) $(KIT_MODELS) $(SCAN_NETLIST) tests/scan/lmd_scan_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan-sim: shifting"
	@$(SIM) -f $(SCAN_DIR)/files.f --top lmd_scan_tb > $(SCAN_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^(scan:|SCAN|ERROR|FATAL)' $(SCAN_DIR)/sim.log | head -n 40; \
	    test $$status = 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Macro reads and cycle classes on the workload, counted by a module bound
# into the RTL of POWER_COUNT_SOURCES while the testbench runs
POWER_COUNT_SOURCES ?= $(BUILD)/src_c
POWER_COUNT_DIR ?= $(TOOLS_OUT)/power_count

power-count:
	@mkdir -p $(POWER_COUNT_DIR)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(POWER_COUNT_SOURCES)/,$(RTL_FILES)) \
	    $(POWER_COUNT_SOURCES)/model/lmd_model_pkg.sv $(POWER_COUNT_SOURCES)/tb/lmd_tb_pkg.sv \
	    $(POWER_COUNT_SOURCES)/tb/lmd_tb.sv tests/power/lmd_power_count.sv > $(POWER_COUNT_DIR)/files.f
	@echo "power-count: counting macro reads on the workload"
	@$(SIM) -f $(POWER_COUNT_DIR)/files.f --top lmd_tb +test=workload +period_ns=6.25 > $(POWER_COUNT_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^(POWER|BENCH)' $(POWER_COUNT_DIR)/sim.log | tee $(POWER_COUNT_DIR)/reads.txt; \
	    test $$status = 0 && grep -q '^BENCH PASS' $(POWER_COUNT_DIR)/sim.log

# Equivalence of revision B with revision A
include tools/revision_eq.mk

# Equivalence proofs of surviving mutants
include tools/mutant_proof.mk

# Mapping of a metal-only ECO's cones onto the given cells alone:
# $(call ECO_MAP,CONES.v,MAPPED.v,CELLS)
ECO_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MAP = gatesyn --top eco_cones --lib $(ECO_LIB) \
    $$(grep -o 'cell *( *"\?sg13g2_[a-z0-9_]*' $(ECO_LIB) | sed 's/.*( *"\?//' | grep -vxF -e $(subst $() , -e ,$(strip $(3))) | sed 's/^/--dont-use /') \
    -o $(2) $(1) > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }
