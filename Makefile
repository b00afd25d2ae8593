# Lane-marking detector build

TOP      := lmd
BUILD    := build
THREADS  ?= 8
SDC      := constraints/lmd.sdc
FLOW_OUT := $(BUILD)/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRC_A := $(BUILD)/src_a
FROZEN_RTL := $(patsubst $(SRC_A)/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

export FLOW_DIR   := $(CURDIR)/flow
export BUILD_DIR  := $(CURDIR)/$(FLOW_OUT)
export SDC_FILE   := $(CURDIR)/$(SDC)
export NETLIST     = $(CURDIR)/$(SYNTH_DIR)/$(TOP).v
export LMD_OUTLINE_DEF ?=
export LMD_SLOT_DIE ?=
export LMD_PIN_ORDER_DEF ?=
export HOOK_DIR   := $(CURDIR)/tools/hooks

.PHONY: all ci ci-flow sources-a synth floorplan pdn place cts groute droute post-route finish gds views views-update picture \
        signoff signoff-b eco-b sources-b1 synth-b1 eco-b1 sources-c synth-c place-c groute-c layout-c sources-c1 synth-c1 place-c1 cts-c1 groute-c1 layout-c1 place-d cts-d groute-d layout-d sources-e synth-e place-e cts-e groute-e layout-e project-checks-e project-checks-c1 project-checks-d project-checks project-checks-c early ci-flow floorplan-check clock-skew clean FORCE

all: gds

# Tool commands, the synthesis rule and the tool-specific checks
include tools/tools.mk

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage's .sum holds the hash of its inputs and is touched only when
# that hash changes.
define stage
$(FLOW_OUT)/$(1).sum: $(2) FORCE
	@mkdir -p $(FLOW_OUT)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sum
	@echo "stage $(1): running flow/$(3)"
	$(call PNR_RUN,$(FLOW_OUT)/$(1).log,flow/$(3))
endef

FLOW_COMMON := flow/common.tcl $(SDC)

# Arrangement of the line buffer: column (the design) or streets (the
# floorplan study's other one, run record 10). Its name is kept in a file
# so that a change of it redoes the floorplan and the power grid.
LMD_FLOORPLAN ?= column
export LMD_FLOORPLAN
ARRANGEMENT := $(FLOW_OUT)/arrangement.txt
$(ARRANGEMENT): FORCE
	@mkdir -p $(FLOW_OUT)
	@echo $(strip $(LMD_FLOORPLAN) $(LMD_SLOT_DIE) $(LMD_RULES)) | cmp -s - $@ || echo $(strip $(LMD_FLOORPLAN) $(LMD_SLOT_DIE) $(LMD_RULES)) > $@

$(eval $(call stage,2_floorplan,$(FLOW_COMMON) $(ARRANGEMENT) flow/floorplan.tcl flow/scan_swap.tcl $(SYNTH_DIR)/$(TOP).v $(LMD_OUTLINE_DEF) $(LMD_PIN_ORDER_DEF),floorplan.tcl))
$(eval $(call stage,3_pdn,$(FLOW_COMMON) $(ARRANGEMENT) flow/pdn.tcl $(FLOW_OUT)/2_floorplan.odb,pdn.tcl))
$(eval $(call stage,4_place,$(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/capture_place.tcl flow/capture_place_c.tcl flow/macro_ties.tcl flow/channel_ports.tcl flow/fanout_tree.tcl flow/channel_cells.tcl $(FLOW_OUT)/3_pdn.odb,place.tcl))
$(eval $(call stage,5_cts,$(FLOW_COMMON) flow/cts.tcl flow/read_clocks.tcl flow/capture_groups.tcl flow/clock_procs.tcl flow/fanout_tree.tcl flow/channel_cells.tcl $(FLOW_OUT)/4_place.odb,cts.tcl))
$(eval $(call stage,6_groute,$(FLOW_COMMON) flow/groute.tcl flow/channel_cells.tcl $(FLOW_OUT)/5_cts.odb,groute.tcl))
$(eval $(call stage,7_droute,$(FLOW_COMMON) flow/droute.tcl $(FLOW_OUT)/6_groute.odb,droute.tcl))
# Only the flows of revisions C to E read the routed tree's read-clock stage
POST_ROUTE_TREE := $(if $(filter C E,$(LMD_REVISION)),flow/read_clock_eco.tcl flow/clock_procs.tcl)
$(eval $(call stage,7_post,$(FLOW_COMMON) flow/post_route.tcl flow/repair_round.tcl $(POST_ROUTE_TREE) $(FLOW_OUT)/7_droute.odb,post_route.tcl))
$(eval $(call stage,8_final,$(FLOW_COMMON) flow/finish.tcl $(FLOW_OUT)/7_post.odb,finish.tcl))

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb
cts: $(FLOW_OUT)/5_cts.odb
groute: $(FLOW_OUT)/6_groute.odb
droute: $(FLOW_OUT)/7_droute.odb
post-route: $(FLOW_OUT)/7_post.odb
finish: $(FLOW_OUT)/8_final.odb

# GDS merged from the routed DEF with the kit's cell layouts
gds: $(FLOW_OUT)/8_final.gds
$(FLOW_OUT)/8_final.gds: $(FLOW_OUT)/8_final.odb flow/gds.py
	python3 flow/gds.py $(FLOW_OUT)/8_final.def $@

# Layout picture of the latest stage
PICTURE_STAGE ?= 8_final
PICTURE_PNG ?= doc/layout.png
PICTURE_KEEP ?=
picture: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(CURDIR)/$(FLOW_OUT)/$(PICTURE_STAGE).def PICTURE_PNG=$(CURDIR)/$(PICTURE_PNG) \
	PICTURE_KEEP='$(PICTURE_KEEP)' PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl

# Floorplan and scan targets held by the placed design, and no connection
# across the line-buffer stack
floorplan-check: $(FLOW_OUT)/4_place.odb
	openroad -exit -no_splash -python scripts/floorplan_check.py $(FLOW_OUT)/2_floorplan.def floorplan
	openroad -exit -no_splash -python scripts/floorplan_check.py $(FLOW_OUT)/4_place.def placed
	@mkdir -p $(BUILD)/reports
	openroad -exit -no_splash -python scripts/stack_traffic.py $(FLOW_OUT)/4_place.def \
	    $(BUILD)/reports/stack_traffic_placed.rst --strict

# Constraints and taps before routing
early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/lmd.toml --early $(FLOW_OUT)/4_place.def --out $(BUILD)/signoff/ci-early

# What CI runs: the sign-off command's function checks, the testbench on
# the RTL of revisions B1, C, C1, D and E, the flow through global placement
# with its checks, and equivalence of the placed netlist
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	$(MAKE) sources-a
	signoff run signoff/lmd.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-function
	$(MAKE) sources-b1
	signoff run signoff/lmd_b1.toml --only design,bench --out $(BUILD)/signoff/ci-function-b1
	$(MAKE) sources-c
	signoff run signoff/lmd_c.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function-c
	$(MAKE) sources-c1
	signoff run signoff/lmd_c1.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function-c1
	signoff run signoff/lmd_d.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function-d
	$(MAKE) sources-e
	signoff run signoff/lmd_e.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function-e
	$(MAKE) ci-flow

ci-flow: place floorplan-check early
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_OUT)/4_place.v

# Every level, from a clean checkout to GDS and the views, then the sign-off
# command on both revisions and the project's own checks. SIGNOFF_FLAGS can
# add --record.
SIGNOFF_FLAGS ?=
signoff: gds eco-b eco-b1 layout-c layout-c1 layout-d layout-e views
	signoff run signoff/lmd.toml --out $(BUILD)/signoff/lmd $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_b.toml --out $(BUILD)/signoff/lmd_b $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_b1.toml --out $(BUILD)/signoff/lmd_b1 $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_c.toml --out $(BUILD)/signoff/lmd_c $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_c1.toml --out $(BUILD)/signoff/lmd_c1 $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_d.toml --out $(BUILD)/signoff/lmd_d $(SIGNOFF_FLAGS)
	signoff run signoff/lmd_e.toml --out $(BUILD)/signoff/lmd_e $(SIGNOFF_FLAGS)
	$(MAKE) project-checks

# The project's own checks of what the sign-off command does not measure
project-checks: floorplan-check
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_OUT)/8_final.v
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_B)/8_final.v SCAN_ORDER=$(FLOW_OUT)/scan_chains.txt
	$(MAKE) xcheck
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_OUT)/8_final.v XCHECK_PLUSARGS=+stitched
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_B)/8_final.v XCHECK_PLUSARGS=+stitched
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_B1)/8_final.v SCAN_ORDER=$(FLOW_OUT)/scan_chains.txt
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_B1)/8_final.v XCHECK_PLUSARGS=+stitched
	@mkdir -p $(BUILD)/reports
	openroad -exit -no_splash -python scripts/stack_traffic.py $(FLOW_OUT)/8_final.def \
	    $(BUILD)/reports/stack_traffic_a.rst --strict
	openroad -exit -no_splash -python scripts/stack_traffic.py $(FLOW_B)/8_final.def \
	    $(BUILD)/reports/stack_traffic_b.rst --strict
	openroad -exit -no_splash -python scripts/stack_traffic.py $(FLOW_B1)/8_final.def \
	    $(BUILD)/reports/stack_traffic_b1.rst --strict
	BUILD_DIR=$(CURDIR)/$(BUILD)/reports SLEW_ODB=$(FLOW_OUT)/8_final.odb SLEW_REVISION=A SLEW_TARGET=0.8 \
	    SLEW_SIGNOFF=$(BUILD)/signoff/lmd SLEW_REPORT=$(BUILD)/reports/slew_nets_a.txt \
	    $(call PNR_RUN,$(BUILD)/reports/slew_nets_a.log,scripts/slew_nets.tcl)
	BUILD_DIR=$(CURDIR)/$(BUILD)/reports SLEW_ODB=$(FLOW_B)/8_final.odb SLEW_REVISION=B SLEW_TARGET=0.8 \
	    SLEW_SIGNOFF=$(BUILD)/signoff/lmd_b SLEW_REPORT=$(BUILD)/reports/slew_nets_b.txt \
	    $(call PNR_RUN,$(BUILD)/reports/slew_nets_b.log,scripts/slew_nets.tcl)
	BUILD_DIR=$(CURDIR)/$(BUILD)/reports SLEW_ODB=$(FLOW_B1)/8_final.odb SLEW_REVISION=B1 SLEW_TARGET=0.8 \
	    SLEW_SIGNOFF=$(BUILD)/signoff/lmd_b1 SLEW_REPORT=$(BUILD)/reports/slew_nets_b1.txt \
	    $(call PNR_RUN,$(BUILD)/reports/slew_nets_b1.log,scripts/slew_nets.tcl)
	openroad -exit -no_splash -python scripts/hold_share.py $(FLOW_OUT)/8_final.def
	openroad -exit -no_splash -python scripts/hold_share.py $(FLOW_B)/8_final.def
	openroad -exit -no_splash -python scripts/eco_record.py $(FLOW_OUT)/8_final.def $(FLOW_B)/8_final.def \
	    $(BUILD)/signoff/lmd/report.json $(BUILD)/signoff/lmd_b/report.json $(BUILD)/reports/eco_record.rst
	python3 scripts/eco_b1_record.py $(FLOW_B)/8_final.def $(FLOW_B1)/8_final.def $(FLOW_B1) \
	    $(BUILD)/signoff/lmd_b1/report.json $(BUILD)/reports/eco_b1_record.rst
	$(MAKE) clock-skew
	$(MAKE) revision-equivalence
	$(MAKE) project-checks-c
	$(MAKE) project-checks-c1
	$(MAKE) project-checks-d
	$(MAKE) project-checks-e

# Checks of a layout that every laid-out revision from C on takes: the
# floorplan and scan targets, scan shift and the four-state reset on the
# netlist, stack traffic, slew, the hold-buffer share, clock skew and the
# read-clock windows.
# $(call layout_checks,LAYOUT FOLDER,REVISION,SIGN-OFF NAME,FLOORPLAN CHECK OPTION[,CONSTRAINTS REVISION,MAKE VARIABLES,ENVIRONMENT])
define layout_checks
$(7) openroad -exit -no_splash -python scripts/floorplan_check.py $(1)/2_floorplan.def floorplan $(4)
$(7) openroad -exit -no_splash -python scripts/floorplan_check.py $(1)/4_place.def placed $(4)
$(MAKE) scan-sim SCAN_NETLIST=$(1)/8_final.v $(6)
$(MAKE) xcheck XCHECK_NETLIST=$(1)/8_final.v XCHECK_PLUSARGS=+stitched $(6)
@mkdir -p $(BUILD)/reports
$(7) openroad -exit -no_splash -python scripts/stack_traffic.py $(1)/8_final.def \
    $(BUILD)/reports/stack_traffic_$(2).rst --strict
$(7) BUILD_DIR=$(CURDIR)/$(BUILD)/reports SLEW_ODB=$(1)/8_final.odb SLEW_REVISION=$(or $(5),C) SLEW_TARGET=0.8 \
    SLEW_SIGNOFF=$(BUILD)/signoff/$(3) SLEW_REPORT=$(BUILD)/reports/slew_nets_$(2).txt \
    $(call PNR_RUN,$(BUILD)/reports/slew_nets_$(2).log,scripts/slew_nets.tcl)
$(7) openroad -exit -no_splash -python scripts/hold_share.py $(1)/8_final.def
$(7) SKEW_DEF=$(1)/8_final.def SKEW_REVISION=$(or $(5),C) SKEW_OUT=$(REPORT_DIR)/clock_skew_$(2) \
    $(call PNR_RUN,$(REPORT_DIR)/clock_skew_$(2).log,scripts/clock_skew.tcl)
endef

# The project's own checks of revision C, with its RTL's four-state reset
# and the proof that its output stage equals the frozen one
project-checks-c: layout-c
	$(MAKE) xcheck RTL_FILES="$(C_RTL_FILES)"
	$(call layout_checks,$(FLOW_C),c,lmd_c,)
	sh tests/formal/out_fifo_eq.sh $(BUILD)/formal

# The project's own checks of revision C1, with the proofs that its clock
# gating changes no output
project-checks-c1: layout-c1
	$(MAKE) xcheck RTL_FILES="$(C1_RTL_FILES)"
	$(call layout_checks,$(FLOW_C1),c1,lmd_c1,)
	sh tests/formal/c1_gating.sh $(BUILD)/formal_c1
	sh tests/formal/c1_gating.sh --faults $(BUILD)/formal_c1

# The project's own checks of revision D, whose RTL and proofs are C1's, at
# D's floorplan thresholds
project-checks-d: layout-d
	$(call layout_checks,$(FLOW_D),d,lmd_d,--revision D)

# The project's own checks of revision E at E's floorplan thresholds, with
# E's macro cells in every tool that reads them, the scan-enable leaf rule
# on the placed and final layouts, and the decided proofs that E's
# background and row-table units change no output of C1 with the three
# faults they must catch. The undecided proof is listed in
# tests/formal/README.rst and is run with tests/formal/e_memories.sh alone.
project-checks-e: layout-e
	$(MAKE) xcheck RTL_FILES="$(E_RTL_FILES)" SRAM_MASTERS="$(E_MASTERS)"
	$(call layout_checks,$(FLOW_E),e,lmd_e,--revision E,E,SRAM_MASTERS="$(E_MASTERS)",LMD_SRAM_MASTERS="$(E_MASTERS)")
	openroad -exit -no_splash -python scripts/scan_enable_leaves.py $(FLOW_E)/4_place.def
	openroad -exit -no_splash -python scripts/scan_enable_leaves.py $(FLOW_E)/8_final.def
	sh tests/formal/e_memories.sh --proof background --reset async $(BUILD)/formal_e
	sh tests/formal/e_memories.sh --proof table $(BUILD)/formal_e
	sh tests/formal/e_memories.sh --proof recip $(BUILD)/formal_e
	sh tests/formal/e_memories.sh --fault skip_row_end $(BUILD)/formal_e
	sh tests/formal/e_memories.sh --fault table_late $(BUILD)/formal_e
	sh tests/formal/e_memories.sh --fault capture_early $(BUILD)/formal_e

clean:
	rm -rf $(BUILD)/synth $(FLOW_OUT)

FORCE:

# Revision B: a timing ECO on revision A's routed layout, in its own folder
FLOW_B := $(BUILD)/flow_b
eco-b: $(FLOW_B)/8_final.gds
$(FLOW_B)/8_final.sum: $(FLOW_OUT)/8_final.odb flow/eco_b.tcl flow/eco_round.tcl flow/repair_round.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(FLOW_B)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage eco_b: inputs changed"; fi
$(FLOW_B)/8_final.odb: $(FLOW_B)/8_final.sum
	BUILD_DIR=$(CURDIR)/$(FLOW_B) ECO_START=$(CURDIR)/$(FLOW_OUT)/8_final.odb \
	    $(call PNR_RUN,$(FLOW_B)/eco_b.log,flow/eco_b.tcl)
$(FLOW_B)/8_final.gds: $(FLOW_B)/8_final.odb flow/gds.py
	python3 flow/gds.py $(FLOW_B)/8_final.def $@

signoff-b: eco-b
	signoff run signoff/lmd_b.toml

# A revision's sources: the frozen RTL, model and testbench copied into the
# build folder with revision A's patch and the revision's own applied
FROZEN_SOURCES := $(FROZEN_RTL) model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv tb/lmd_tb.sv
A_SOURCES := $(addprefix $(SRC_A)/,$(FROZEN_SOURCES))
sources-a: $(A_SOURCES)
$(A_SOURCES) &: $(FROZEN_SOURCES) eco/a.patch
	@sh scripts/revision_sources.sh eco/a.patch $(SRC_A) $(FROZEN_SOURCES)

SRC_B1 := $(BUILD)/src_b1
sources-b1: FORCE
	@sh scripts/revision_sources.sh "eco/a.patch eco/b1.patch" $(SRC_B1) $(FROZEN_SOURCES)

# Revision B1: the RTL with the trailer flags, synthesized apart for the
# metal-only ECO on revision B
SYNTH_B1 := $(BUILD)/synth_b1/$(TOP).v
synth-b1: sources-b1
	$(MAKE) --no-print-directory $(SYNTH_B1) SYNTH_DIR=$(BUILD)/synth_b1 RTL_FILES="$(addprefix $(SRC_B1)/,$(FROZEN_RTL))"

# Revision B1: a metal-only ECO on revision B's routed layout. The changed
# registers' cones of B1's RTL are mapped onto the spare types, given
# spares near their logic, and routed on Metal1 to Metal3 with every other
# wire held. A spare whose pins the held wires block is left out, and a
# held net on those layers alone that blocks one may move; the routing is
# then tried again.
FLOW_B1 := $(BUILD)/flow_b1
ECO_SPARE_CELLS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_2 \
                   sg13g2_inv_2 sg13g2_buf_4
ECO_SIMPLE_CELLS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_2 sg13g2_inv_2 sg13g2_buf_4
ECO_B1_SCRIPTS := scripts/eco_netlist.py scripts/eco_cones.py scripts/eco_patch.py scripts/eco_route_def.py \
                  flow/eco_b1_patch.tcl flow/eco_b1_route.tcl flow/eco_b1.tcl
ECO_B1_ENV = BUILD_DIR=$(CURDIR)/$(FLOW_B1) ECO_START=$(CURDIR)/$(FLOW_B)/8_final.odb ECO_PATCH=$(CURDIR)/$(FLOW_B1)/patch.tcl
eco-b1: $(FLOW_B1)/8_final.gds
$(FLOW_B1)/8_final.sum: synth-b1 $(FLOW_B)/8_final.odb $(ECO_B1_SCRIPTS) $(FLOW_COMMON) FORCE
	@mkdir -p $(FLOW_B1)
	@sha256sum $(SYNTH_B1) $(filter-out synth-b1 FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage eco_b1: inputs changed"; fi
$(FLOW_B1)/8_final.odb: $(FLOW_B1)/8_final.sum
	rm -f $(FLOW_B1)/movable.txt $(FLOW_B1)/excluded.txt
	python3 scripts/eco_cones.py $(FLOW_B)/8_final.v $(SYNTH_B1) $(FLOW_B1) $(SLOW_LIBS)
	$(call ECO_MAP,$(FLOW_B1)/cones.v,$(FLOW_B1)/mapped_all.v,$(ECO_SPARE_CELLS))
	$(call ECO_MAP,$(FLOW_B1)/cones.v,$(FLOW_B1)/mapped_simple.v,$(ECO_SIMPLE_CELLS))
	@status=1; for pass in 1 2 3 4 5 6; do \
	    echo "eco_b1: pass $$pass"; \
	    python3 scripts/eco_patch.py $(FLOW_B)/8_final.v $(FLOW_B)/8_final.def $(FLOW_B1) $(FLOW_B1)/patch.tcl \
	        $(SLOW_LIBS) -- $(FLOW_B1)/mapped_all.v $(FLOW_B1)/mapped_simple.v || exit 1; \
	    $(ECO_B1_ENV) $(call PNR_RUN,$(FLOW_B1)/eco_patch.log,flow/eco_b1_patch.tcl) > /dev/null || exit 1; \
	    grep '^eco_b1:' $(FLOW_B1)/eco_patch.log; \
	    python3 scripts/eco_route_def.py hold $(FLOW_B1)/eco_patched.def $(FLOW_B1)/eco_held.def $(FLOW_B1) || exit 1; \
	    $(ECO_B1_ENV) $(call PNR_RUN,$(FLOW_B1)/eco_route.log,flow/eco_b1_route.tcl) > /dev/null || exit 1; \
	    python3 scripts/eco_route_def.py check $(FLOW_B1)/eco_routed.def $(FLOW_B1)/eco_route_drc.rpt $(FLOW_B1); \
	    status=$$?; test $$status = 3 || break; \
	done; test $$status = 0
	python3 scripts/eco_route_def.py splice $(FLOW_B)/8_final.def $(FLOW_B1)/eco_routed.def $(FLOW_B1)/eco_final.def $(FLOW_B1)
	$(ECO_B1_ENV) $(call PNR_RUN,$(FLOW_B1)/eco_b1.log,flow/eco_b1.tcl) > /dev/null
	@grep -E '^(worst|tns)' $(FLOW_B1)/eco_b1.log
$(FLOW_B1)/8_final.gds: $(FLOW_B1)/8_final.odb flow/gds.py
	python3 flow/gds.py $(FLOW_B1)/8_final.def $@

# Revision C, the 160 MHz grade: revision B's function laid out again from
# the RTL with C's patch, in B's outline with B's pin positions, by the same
# scripts as A chosen by revision
SRC_C := $(BUILD)/src_c
SYNTH_C_DIR := $(BUILD)/synth_c
FLOW_C := $(BUILD)/flow_c
C_RTL_FILES = $(addprefix $(SRC_C)/,$(FROZEN_RTL))
C_MAKE = LMD_REVISION=C $(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_C_DIR) RTL_FILES="$(C_RTL_FILES)" \
    FLOW_OUT=$(FLOW_C) LMD_OUTLINE_DEF=$(CURDIR)/$(FLOW_B)/8_final.def
sources-c: FORCE
	@sh scripts/revision_sources.sh "eco/a.patch eco/c.patch" $(SRC_C) $(FROZEN_SOURCES)
synth-c: sources-c
	$(C_MAKE) $(SYNTH_C_DIR)/$(TOP).v
place-c: synth-c $(FLOW_B)/8_final.odb
	$(C_MAKE) place
groute-c: synth-c $(FLOW_B)/8_final.odb
	$(C_MAKE) groute
layout-c: synth-c $(FLOW_B)/8_final.odb
	$(C_MAKE) gds

# Revision C1: revision C's RTL with more clock gating, its patch applied
# after C's, laid out again by C's scripts in B's outline with the clock tree
# built for power
SRC_C1 := $(BUILD)/src_c1
SYNTH_C1_DIR := $(BUILD)/synth_c1
FLOW_C1 := $(BUILD)/flow_c1
C1_RTL_FILES = $(addprefix $(SRC_C1)/,$(FROZEN_RTL))
C1_MAKE = LMD_REVISION=C LMD_CLOCK_TREE=power $(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_C1_DIR) \
    RTL_FILES="$(C1_RTL_FILES)" FLOW_OUT=$(FLOW_C1) LMD_OUTLINE_DEF=$(CURDIR)/$(FLOW_B)/8_final.def
sources-c1: FORCE
	@sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch" $(SRC_C1) $(FROZEN_SOURCES)
synth-c1: sources-c1
	$(C1_MAKE) $(SYNTH_C1_DIR)/$(TOP).v
place-c1: synth-c1 $(FLOW_B)/8_final.odb
	$(C1_MAKE) place
cts-c1: synth-c1 $(FLOW_B)/8_final.odb
	$(C1_MAKE) cts
groute-c1: synth-c1 $(FLOW_B)/8_final.odb
	$(C1_MAKE) groute
layout-c1: synth-c1 $(FLOW_B)/8_final.odb
	$(C1_MAKE) gds

# Revision D: revision C1's netlist laid out again in the chip's smaller
# slot, each edge's pins in C1's order. D_FLOORPLAN picks the arrangement
# (slot_split is the floorplan study's other one, run record 27).
FLOW_D ?= $(BUILD)/flow_d
D_SLOT := 2018.88 1345.68
D_FLOORPLAN ?= slot_column
D_MAKE = LMD_REVISION=C LMD_CLOCK_TREE=power LMD_FLOORPLAN=$(D_FLOORPLAN) LMD_SLOT_DIE="$(D_SLOT)" \
    $(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_C1_DIR) RTL_FILES="$(C1_RTL_FILES)" FLOW_OUT=$(FLOW_D) \
    LMD_PIN_ORDER_DEF=$(CURDIR)/$(FLOW_C1)/8_final.def
place-d: layout-c1
	$(D_MAKE) place
cts-d: layout-c1
	$(D_MAKE) cts
groute-d: layout-c1
	$(D_MAKE) groute
layout-d: layout-c1
	$(D_MAKE) gds

# Revision E: revision D with the row table in one 512 x 32 macro and the
# background levels in one 512 x 64 macro, its patch applied after C's and
# C1's, laid out in D's place with D's pins
SRC_E := $(BUILD)/src_e
SYNTH_E_DIR := $(BUILD)/synth_e
E_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_e.json"))["files"]))')
E_NEW_FILES := rtl/lmd_sram_1p_512x32.sv rtl/lmd_sram_1p_512x64.sv
sources-e: FORCE
	@sh scripts/revision_sources.sh "eco/a.patch eco/c.patch eco/c1.patch eco/e.patch" $(SRC_E) $(FROZEN_SOURCES) $(E_NEW_FILES)

# E's layout takes D's die and pins from D's routed layout and E's own
# rules of the layout. E_FLOORPLAN picks where the row-table and background
# macros stand (slot_east is the floorplan study's other one, run record 30).
FLOW_E ?= $(BUILD)/flow_e
E_FLOORPLAN ?= slot_north
E_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
E_MAKE = LMD_REVISION=E LMD_CLOCK_TREE=power LMD_RULES=E LMD_FLOORPLAN=$(E_FLOORPLAN) \
    LMD_SRAM_MASTERS="$(E_MASTERS)" $(MAKE) --no-print-directory SRAM_MASTERS="$(E_MASTERS)" \
    SYNTH_DIR=$(SYNTH_E_DIR) RTL_FILES="$(E_RTL_FILES)" FLOW_OUT=$(FLOW_E) LMD_OUTLINE_DEF=$(CURDIR)/$(FLOW_D)/8_final.def
synth-e: sources-e
	$(E_MAKE) $(SYNTH_E_DIR)/$(TOP).v
place-e: synth-e layout-d
	$(E_MAKE) place
cts-e: synth-e layout-d
	$(E_MAKE) cts
groute-e: synth-e layout-d
	$(E_MAKE) groute
layout-e: synth-e layout-d
	$(E_MAKE) gds

# Clock arrival and skew by register group at each corner, for both revisions
REPORT_DIR := $(BUILD)/reports
clock-skew: $(FLOW_OUT)/8_final.odb $(FLOW_B)/8_final.odb $(FLOW_B1)/8_final.odb scripts/clock_skew.tcl
	@mkdir -p $(REPORT_DIR)
	SKEW_DEF=$(FLOW_OUT)/8_final.def SKEW_REVISION=A SKEW_OUT=$(REPORT_DIR)/clock_skew_a \
	    $(call PNR_RUN,$(REPORT_DIR)/clock_skew_a.log,scripts/clock_skew.tcl)
	SKEW_DEF=$(FLOW_B)/8_final.def SKEW_REVISION=B SKEW_OUT=$(REPORT_DIR)/clock_skew_b \
	    $(call PNR_RUN,$(REPORT_DIR)/clock_skew_b.log,scripts/clock_skew.tcl)
	SKEW_DEF=$(FLOW_B1)/8_final.def SKEW_REVISION=B1 SKEW_OUT=$(REPORT_DIR)/clock_skew_b1 \
	    $(call PNR_RUN,$(REPORT_DIR)/clock_skew_b1.log,scripts/clock_skew.tcl)

# Power of revision C by unit, at the activity of a sign-off run: instance
# power from the routed layout with the flow's extraction, grouped by unit
# beside sign-off's own figures, and the macro reads that the workload uses
.PHONY: power-study-c
POWER_C_DEF ?= $(FLOW_C)/8_final.def
POWER_C_SIGNOFF ?= $(BUILD)/signoff/lmd_c
POWER_C_ACTIVITY ?= $(POWER_C_SIGNOFF)/activity/activity.tcl
POWER_C_SOURCES ?= $(SRC_C)
POWER_C_OUT = $(REPORT_DIR)/power_c
power-study-c:
	@mkdir -p $(POWER_C_OUT)
	POWER_DEF=$(POWER_C_DEF) POWER_ACTIVITY=$(POWER_C_ACTIVITY) POWER_OUT=$(CURDIR)/$(POWER_C_OUT) \
	    $(call PNR_RUN,$(POWER_C_OUT)/power_units.log,scripts/power_units.tcl)
	python3 scripts/power_units.py $(POWER_C_OUT) $(POWER_C_ACTIVITY) $(POWER_C_SIGNOFF)
	$(MAKE) --no-print-directory power-count POWER_COUNT_SOURCES=$(POWER_C_SOURCES) POWER_COUNT_DIR=$(POWER_C_OUT)

# Power of a frame and of C1's clocked layout, measured in OpenROAD, whose
# timer agrees with sign-off on the scan flops (run record 23), with the
# cell Liberty that sign-off reads
.PHONY: power-frame-c power-frame-c1 power-frame-d power-frame-e power-clocked-c power-clocked-c1
POWER_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FRAME_BENCH := model/lmd_model_pkg.sv tb/lmd_tb_pkg.sv tests/power/lmd_frame_tb.sv
FRAME_FROM_PS := 24996875

# $(call power_units,DEF,ACTIVITY,OUT)
power_units = POWER_DEF=$(1) POWER_ACTIVITY=$(2) POWER_OUT=$(CURDIR)/$(3) POWER_CELL_LIBERTY=$(POWER_CELL_LIBERTY) \
	    openroad -exit -no_splash -log $(3)/power_units.log scripts/power_units.tcl > /dev/null && \
	    python3 scripts/power_units.py $(3) $(2)

# $(call power_frame,LAYOUT FOLDER,OUT[,MAKE VARIABLES,ENVIRONMENT])
define power_frame
	@mkdir -p $(2)
	$(MAKE) --no-print-directory $(3) activity ACTIVITY_NETLIST=$(1)/8_final.v ACTIVITY_BENCH_FILES="$(FRAME_BENCH)" \
	    ACTIVITY_BENCH_TOP=lmd_frame_tb ACTIVITY_PASS="FRAME PASS" ACTIVITY_FROM_PS=$(FRAME_FROM_PS) \
	    ACTIVITY_PLUSARGS="+period_ns=6.25 +window_from_ps=$(FRAME_FROM_PS)" ACTIVITY_OUT=$(2)/activity
	$(4) $(call power_units,$(1)/8_final.def,$(2)/activity/activity.tcl,$(2))
endef

power-frame-c: layout-c
	$(call power_frame,$(FLOW_C),$(REPORT_DIR)/power_frame_c)

power-frame-c1: layout-c1
	$(call power_frame,$(FLOW_C1),$(REPORT_DIR)/power_frame_c1)
power-frame-d: layout-d
	$(call power_frame,$(FLOW_D),$(REPORT_DIR)/power_frame_d)
power-frame-e: layout-e
	$(call power_frame,$(FLOW_E),$(REPORT_DIR)/power_frame_e,SRAM_MASTERS="$(E_MASTERS)",LMD_SRAM_MASTERS="$(E_MASTERS)")

# $(call power_clocked,LAYOUT FOLDER,OUT)
define power_clocked
	@mkdir -p $(2)
	NETLIST_DEF=$(1)/5_cts.def NETLIST_OUT=$(CURDIR)/$(2)/5_cts.v \
	    openroad -exit -no_splash -log $(2)/netlist.log scripts/netlist_from_def.tcl > /dev/null
	$(MAKE) --no-print-directory activity ACTIVITY_NETLIST=$(2)/5_cts.v ACTIVITY_OUT=$(2)/activity
	$(call power_units,$(1)/5_cts.def,$(2)/activity/activity.tcl,$(2))
endef

power-clocked-c: layout-c
	$(call power_clocked,$(FLOW_C),$(REPORT_DIR)/power_clocked_c)

power-clocked-c1: cts-c1
	$(call power_clocked,$(FLOW_C1),$(REPORT_DIR)/power_clocked_c1)

# Hand-off views of each revision in its own folder: the GDS, the LEF
# abstract, Liberty and SPEF at each corner (one session a corner), the
# netlists with and without supplies, and the SDC of each mode
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_INPUTS := flow/views.tcl flow/common.tcl $(SDC)

# $(call view_rules,REVISION,LAYOUT FOLDER)
define view_rules
VIEW_FILES_$(1) := $(VIEW_DIR)/$(1)/lmd.gds $(VIEW_DIR)/$(1)/lmd.lef $(VIEW_DIR)/$(1)/lmd.v \
    $(VIEW_DIR)/$(1)/lmd_pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(1)/lmd_$(corner).lib \
    $(VIEW_DIR)/$(1)/lmd_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(1)/lmd_$(mode).sdc)

$(VIEW_DIR)/$(1)/lmd.gds: $(2)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call view_corner,$(1),$(2),slow)

$(call view_corner,$(1),$(2),typ)

$(call view_corner,$(1),$(2),fast)

$(call view_mode,$(1),$(2),func)

$(call view_mode,$(1),$(2),shift)
endef

# $(call view_corner,REVISION,LAYOUT FOLDER,CORNER)
define view_corner
$(VIEW_DIR)/$(1)/lmd_$(3).lib $(VIEW_DIR)/$(1)/lmd_$(3).spef $(if $(filter slow,$(3)),$(VIEW_DIR)/$(1)/lmd.lef \
    $(VIEW_DIR)/$(1)/lmd.v $(VIEW_DIR)/$(1)/lmd_pg.v) &: $(2)/8_final.odb $(VIEW_INPUTS)
	@echo "views: revision $(1), $(3) corner"
	@mkdir -p $(VIEW_DIR)/work/$(1)
	LMD_REVISION=$(or $(VIEW_SDC_$(1)),$(1)) $(VIEW_ENV_$(1)) BUILD_DIR=$(CURDIR)/$(2) VIEW_CORNER=$(3) VIEW_DIR=$(CURDIR)/$(VIEW_DIR)/$(1) \
	    VIEW_WORK=$(CURDIR)/$(VIEW_DIR)/work/$(1) \
	    $(call PNR_RUN,$(VIEW_DIR)/work/$(1)/$(3).log,flow/views.tcl)
	sed -i -e '1i /* Generated by make views from revision $(1) */' -e '1{\%^/\*%d}' $(VIEW_DIR)/$(1)/lmd_$(3).lib
	$(if $(filter slow,$(3)),sed -i -e '1i # Generated by make views from revision $(1)' -e '1{/^#/d}' $(VIEW_DIR)/$(1)/lmd.lef)
endef

# $(call view_mode,REVISION,LAYOUT FOLDER,MODE)
define view_mode
$(VIEW_DIR)/$(1)/lmd_$(3).sdc: $(2)/8_final.odb $(VIEW_INPUTS)
	@echo "views: revision $(1), $(3) mode"
	@mkdir -p $(VIEW_DIR)/work/$(1)
	LMD_REVISION=$(or $(VIEW_SDC_$(1)),$(1)) $(VIEW_ENV_$(1)) BUILD_DIR=$(CURDIR)/$(2) VIEW_CORNER=slow VIEW_MODE=$(3) VIEW_DIR=$(CURDIR)/$(VIEW_DIR)/$(1) \
	    $(call PNR_RUN,$(VIEW_DIR)/work/$(1)/$(3).log,flow/views.tcl)
endef

$(eval $(call view_rules,A,$(FLOW_OUT)))
$(eval $(call view_rules,B,$(FLOW_B)))
$(eval $(call view_rules,B1,$(FLOW_B1)))
$(eval $(call view_rules,C,$(FLOW_C)))

# Revisions C1 and D are timed with revision C's constraints
VIEW_SDC_C1 := C
$(eval $(call view_rules,C1,$(FLOW_C1)))
VIEW_SDC_D := C
$(eval $(call view_rules,D,$(FLOW_D)))

# Revision E reads its own macro cells
VIEW_ENV_E := LMD_SRAM_MASTERS="$(E_MASTERS)"
$(eval $(call view_rules,E,$(FLOW_E)))

views: $(VIEW_FILES_A) $(VIEW_FILES_B) $(VIEW_FILES_B1) $(VIEW_FILES_C) $(VIEW_FILES_C1) $(VIEW_FILES_D) $(VIEW_FILES_E)

# Copy the built LEF and Liberty of every revision into views/ to be
# committed
views-update: views
	for revision in A B B1 C C1 D E; do \
	    mkdir -p views/$$revision; \
	    cp $(VIEW_DIR)/$$revision/lmd.lef $(VIEW_DIR)/$$revision/lmd_*.lib views/$$revision/; \
	done
