# Tool commands and rules

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The macro cells of the revision being built; revision E names its own
SRAM_MASTERS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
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

.PHONY: equivalence xcheck scan-sim power-count activity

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
	   SYNTH_DIR=$(SYNTH_DIR) SYNTH_FLATTEN=$(SYNTH_DIR)/flatten.txt SRAM_MASTERS="$(SRAM_MASTERS)" gatesyn tools/synth.tcl 2>&1; \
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

# Switching activity of a netlist under a bench, without delays: a SAIF
# file from the simulator over the run from ACTIVITY_FROM_PS on, and the
# activity of every connected pin and port by its layout name
ACTIVITY_NETLIST ?= $(BUILD)/flow_c/8_final.v
ACTIVITY_BENCH_FILES ?= model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv tb/lmd_tb.sv
ACTIVITY_BENCH_TOP ?= lmd_tb
ACTIVITY_PLUSARGS ?= +test=workload +period_ns=6.25
ACTIVITY_PASS ?= BENCH PASS
ACTIVITY_PERIOD_NS ?= 6.25
ACTIVITY_FROM_PS ?= 0
ACTIVITY_OUT ?= $(TOOLS_OUT)/activity

activity: $(ACTIVITY_NETLIST) $(ACTIVITY_BENCH_FILES) scripts/activity_from_saif.py
	@mkdir -p $(ACTIVITY_OUT)
	@rm -f $(ACTIVITY_OUT)/activity.saif $(ACTIVITY_OUT)/activity.tcl $(ACTIVITY_OUT)/status
	@printf '%s\n' $(KIT_MODELS) $(ACTIVITY_NETLIST) $(ACTIVITY_BENCH_FILES) > $(ACTIVITY_OUT)/files.f
	@echo "activity: $(ACTIVITY_BENCH_TOP) $(ACTIVITY_PLUSARGS) on $(ACTIVITY_NETLIST), log in $(ACTIVITY_OUT)/sim.log"
	@{ start=$$(date +%s); \
	   $(SIM) -f $(ACTIVITY_OUT)/files.f --top $(ACTIVITY_BENCH_TOP) $(ACTIVITY_PLUSARGS) \
	       --activity $(ACTIVITY_OUT)/activity.saif --activity-scope $(ACTIVITY_BENCH_TOP).dut \
	       --activity-from $(ACTIVITY_FROM_PS) 2>&1; \
	   echo $$? > $(ACTIVITY_OUT)/status; \
	   echo "activity: simulation took $$(( $$(date +%s) - start )) s"; } \
	   | tee $(ACTIVITY_OUT)/sim.log | grep --line-buffered -E '^(\[|activity:|BENCH|FRAME|FIGURE|ERROR|FATAL)' || true
	@test "$$(cat $(ACTIVITY_OUT)/status)" = 0 || { echo "activity: simulator exit $$(cat $(ACTIVITY_OUT)/status)"; exit 1; }
	@grep -qx '$(ACTIVITY_PASS)' $(ACTIVITY_OUT)/sim.log || { echo "activity: the bench did not print $(ACTIVITY_PASS)"; exit 1; }
	@python3 scripts/activity_from_saif.py $(ACTIVITY_NETLIST) $(ACTIVITY_OUT)/activity.saif $(ACTIVITY_OUT)/activity.tcl \
	    --scope $(ACTIVITY_BENCH_TOP).dut --period-ns $(ACTIVITY_PERIOD_NS)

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

# Shell lines that copy the rtl folder of the files in $$files to DIR, apply
# PATCH to the copy and point $$files at it. An empty PATCH leaves all as is.
# $(call PATCHED_RTL,PATCH,DIR,TARGET)
PATCHED_RTL = if [ -n "$(1)" ]; then \
	    src=$$(dirname $$(dirname $$(echo $$files | cut -d' ' -f1))); \
	    mkdir -p $(2)/src && cp -r $$src/rtl $(2)/src/rtl; \
	    patch -p1 -d $(2)/src --batch --forward --fuzz=0 -s < "$(1)" || exit 1; \
	    files=$$(echo $$files | sed "s\#$$src/\#$(2)/src/\#g"); \
	    echo "$(3): $(notdir $(1)) applied to a copy of $$src/rtl"; \
	fi

# Trailer merge and reset bench on a revision's RTL, or on a copy of it with
# one of the bench's fault patches applied
TRAILER_DESIGN ?= design_c.json
TRAILER_FAULT ?=
TRAILER_ZERO_START ?=
TRAILER_DIR ?= $(TOOLS_OUT)/trailer$(if $(TRAILER_FAULT),_$(TRAILER_FAULT))
TRAILER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRAILER_DESIGN)"))["files"]))')

.PHONY: trailer-bench

trailer-bench:
	@rm -rf $(TRAILER_DIR)
	@mkdir -p $(TRAILER_DIR)
	@files="$(TRAILER_RTL)"; \
	$(call PATCHED_RTL,$(if $(TRAILER_FAULT),tests/trailer/fault_$(TRAILER_FAULT).patch),$(TRAILER_DIR),trailer-bench); \
	printf '%s\n' $(KIT_MODELS) $$files model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv \
	    tests/trailer/lmd_trailer_tb.sv > $(TRAILER_DIR)/files.f
	@status=0; for run in merge reset; do \
	    echo "trailer-bench: run $$run on the RTL of $(TRAILER_DESIGN)$(if $(TRAILER_ZERO_START), with every register starting at 0)"; \
	    $(SIM) $(if $(TRAILER_ZERO_START),--x-initial 0) -f $(TRAILER_DIR)/files.f --top lmd_trailer_tb \
	        +test=$$run +period_ns=6.25 > $(TRAILER_DIR)/$$run.log 2>&1; \
	    rc=$$?; grep -E '^BENCH (ERROR|PASS|FAIL)' $(TRAILER_DIR)/$$run.log | head -n 3; \
	    test $$rc = 0 && grep -q '^BENCH PASS' $(TRAILER_DIR)/$$run.log || status=1; \
	done; test $$status = 0

# The locked testbench's runs, each plusarg of BENCH_DESIGN's bench on its
# own, on that design's RTL or on a copy of it with BENCH_FAULT (a patch
# file) applied. results.txt in BENCH_DIR gets a line a run.
BENCH_DESIGN ?= design_c1.json
BENCH_FAULT ?=
BENCH_DIR ?= $(TOOLS_OUT)/bench$(if $(BENCH_FAULT),_$(basename $(notdir $(BENCH_FAULT))))
BENCH_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')

.PHONY: fault-bench

fault-bench:
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@files="$(call BENCH_FIELD," ".join(d["files"]))"; \
	$(call PATCHED_RTL,$(BENCH_FAULT),$(BENCH_DIR),fault-bench); \
	printf '%s\n' $(KIT_MODELS) $$files $(call BENCH_FIELD," ".join(d["bench"]["files"])) > $(BENCH_DIR)/files.f
	@status=0; for run in $(call BENCH_FIELD," ".join(d["bench"]["plusargs"])); do \
	    start=$$(date +%s); \
	    $(SIM) --threads $(THREADS) -f $(BENCH_DIR)/files.f --top $(call BENCH_FIELD,d["bench"]["top"]) \
	        $$run +period_ns=$(call BENCH_FIELD,d["clocks"][0]["period_ns"]) > $(BENCH_DIR)/$${run#+test=}.log 2>&1; \
	    rc=$$?; result=FAIL; \
	    test $$rc = 0 && grep -q '^BENCH PASS' $(BENCH_DIR)/$${run#+test=}.log && result=PASS; \
	    test $$result = PASS || status=1; \
	    echo "$$run $$result exit $$rc $$(( $$(date +%s) - start )) s" | tee -a $(BENCH_DIR)/results.txt; \
	    grep -m 3 -E '^BENCH (ERROR|FAIL)|^(ERROR|FATAL)' $(BENCH_DIR)/$${run#+test=}.log | sed 's/^/  /'; \
	done; test $$status = 0
