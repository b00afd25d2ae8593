# Mutant equivalence proofs

# Each patch in tests/mutants changes the RTL as one surviving mutant does.
# The patched RTL is synthesized and proved equal to the RTL as it stands,
# both taken from reset, with scan held off.
TOP ?= lmd
BUILD ?= build
THREADS ?= 8
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
                 $(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
MUTANT_PATCHES ?= $(wildcard tests/mutants/*.patch)
MUTANT_DIR := $(BUILD)/tools/mutants
MUTANT_BUDGET_S ?= 1800

.PHONY: mutant-proof

mutant-proof:
	@mkdir -p $(MUTANT_DIR)
	@echo "mutant-proof: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(MUTANT_DIR)/reference.found \
	    -o $(MUTANT_DIR)/reference.v $(RTL_FILES) > $(MUTANT_DIR)/reference.log 2>&1 \
	    || { cat $(MUTANT_DIR)/reference.log; exit 1; }
	@failed=0; \
	for patch in $(MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    work=$$(realpath $(MUTANT_DIR))/$$name; \
	    rm -rf $$work; mkdir -p $$work/in $$work/source; \
	    cp -r rtl $$work/source/; \
	    patch -s -d $$work/source -p1 < $$patch || { failed=1; continue; }; \
	    cp $(MUTANT_DIR)/reference.v $(MUTANT_DIR)/reference.v.boxes $$work/in/; \
	    echo "mutant-proof: $$name, synthesis of the patched RTL"; \
	    gatesyn --top $(TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	        --threads $(THREADS) --same-polarity --stages $$work/in/stages -o $$work/in/mutant.v \
	        $(addprefix $$work/source/,$(RTL_FILES)) > $$work/synth.log 2>&1 || { failed=1; continue; }; \
	    { echo "input_paths:"; \
	      echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	      echo "  - ['in/mutant.v', 'in/reference.v.boxes']"; \
	      echo "verilog_design1_top: $(TOP)"; \
	      echo "verilog_design2_top: $(TOP)"; \
	      printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(MUTANT_LIBS) | sed 's/, $$//')"; \
	      echo "mode: reset"; \
	      echo "reset: {rst_n: 0}"; \
	      echo "reset_cycles: 4"; \
	      echo "golden_x: free"; \
	      echo "coarse_cells: true"; \
	      echo "clock_gates: as_enables"; \
	      echo "clock: [clk]"; \
	      echo "constants: {scan_en: 0, test_mode: 0}"; \
	      echo "hints: [in/stages]"; \
	      echo "threads: $(THREADS)"; \
	      echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	      echo "report_json: report.json"; \
	      echo "log_file: eqcheck.log"; } > $$work/job.yaml; \
	    echo "mutant-proof: $$name, proof against the RTL"; \
	    (cd $$work && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	    grep -h 'Verdict' $$work/run.log | sed 's/^.*\] //'; \
	    echo "mutant-proof: $$name exit $$status, report in $$work"; \
	    test $$status = 0 || failed=1; \
	done; \
	test $$failed = 0
