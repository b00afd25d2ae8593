# Revision B against revision A

# eqcheck compares the two routed netlists register by register, with no
# input held, so that scan shift is proved along with functional mode. The
# layout's fill and antenna cells hold no logic and are dropped.
REV_EQ_GOLDEN ?= $(FLOW_OUT)/8_final.v
REV_EQ_CANDIDATE ?= $(BUILD)/flow_b/8_final.v
REV_EQ_BUDGET_S ?= 1800
REV_EQ_DIR := $(TOOLS_OUT)/revision_eq
REV_EQ_PHYSICAL := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp

.PHONY: revision-equivalence eqcheck-revisions

revision-equivalence: eqcheck-revisions

eqcheck-revisions: $(REV_EQ_GOLDEN) $(REV_EQ_CANDIDATE)
	@rm -rf $(REV_EQ_DIR)
	@mkdir -p $(REV_EQ_DIR)/in
	@echo "eqcheck-revisions: $(REV_EQ_CANDIDATE) against $(REV_EQ_GOLDEN)"
	@cp $(REV_EQ_GOLDEN) $(REV_EQ_DIR)/in/golden.v
	@cp $(REV_EQ_CANDIDATE) $(REV_EQ_DIR)/in/candidate.v
	@physical=$$(for master in $(REV_EQ_PHYSICAL); do \
	    grep -qE "^\s*$$master\s" $(REV_EQ_DIR)/in/golden.v $(REV_EQ_DIR)/in/candidate.v && echo $$master; \
	    done | paste -sd, - | sed 's/,/, /g'); \
	{ echo "input_paths: [in/golden.v, in/candidate.v]"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk]"; \
	  test -z "$$physical" || echo "ignored_cells: [$$physical]"; \
	  echo "budget_wall_s: $(REV_EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(REV_EQ_DIR)/job.yaml
	@cd $$(realpath $(REV_EQ_DIR)) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	    echo "eqcheck-revisions: exit $$status after $$(( $$(date +%s) - start )) s, report in $(REV_EQ_DIR)"; \
	    test $$status = 0
