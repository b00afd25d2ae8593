# Lane-marking detector build

TOP      := lmd
BUILD    := build
THREADS  ?= 8
SDC      := constraints/lmd.sdc
FLOW_OUT := $(BUILD)/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_DIR   := $(CURDIR)/flow
export BUILD_DIR  := $(CURDIR)/$(FLOW_OUT)
export SDC_FILE   := $(CURDIR)/$(SDC)
export NETLIST    := $(CURDIR)/$(BUILD)/synth/$(TOP).v
export HOOK_DIR   := $(CURDIR)/tools/hooks

.PHONY: all ci ci-flow synth floorplan pdn place cts groute droute post-route finish gds views picture \
        signoff signoff-b eco-b project-checks early ci-flow floorplan-check clean FORCE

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

$(eval $(call stage,2_floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(BUILD)/synth/$(TOP).v,floorplan.tcl))
$(eval $(call stage,3_pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_OUT)/2_floorplan.odb,pdn.tcl))
$(eval $(call stage,4_place,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/capture_place.tcl flow/macro_ties.tcl flow/fanout_tree.tcl flow/channel_cells.tcl $(FLOW_OUT)/3_pdn.odb,place.tcl))
$(eval $(call stage,5_cts,$(FLOW_COMMON) flow/cts.tcl flow/channel_cells.tcl $(FLOW_OUT)/4_place.odb,cts.tcl))
$(eval $(call stage,6_groute,$(FLOW_COMMON) flow/groute.tcl flow/channel_cells.tcl $(FLOW_OUT)/5_cts.odb,groute.tcl))
$(eval $(call stage,7_droute,$(FLOW_COMMON) flow/droute.tcl $(FLOW_OUT)/6_groute.odb,droute.tcl))
$(eval $(call stage,7_post,$(FLOW_COMMON) flow/post_route.tcl flow/repair_round.tcl flow/extract.tcl $(FLOW_OUT)/7_droute.odb,post_route.tcl))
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
picture: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(CURDIR)/$(FLOW_OUT)/$(PICTURE_STAGE).def PICTURE_PNG=$(CURDIR)/doc/layout.png \
	PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

# Floorplan and scan targets held by the placed design
floorplan-check: $(FLOW_OUT)/4_place.odb
	openroad -exit -no_splash -python scripts/floorplan_check.py $(FLOW_OUT)/2_floorplan.def floorplan
	openroad -exit -no_splash -python scripts/floorplan_check.py $(FLOW_OUT)/4_place.def placed

# Constraints and taps before routing
early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/lmd.toml --early $(FLOW_OUT)/4_place.def --out $(BUILD)/signoff/ci-early

# What CI runs: the sign-off command's function checks, the flow through
# global placement with its checks, and equivalence of the placed netlist
CI_CHECKS ?= lock,design,bench,mutants
ci:
	signoff run signoff/lmd.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-function
	$(MAKE) ci-flow

ci-flow: place floorplan-check early
	$(MAKE) eqcheck EQ_NETLIST=$(FLOW_OUT)/4_place.v

# Every level, from a clean checkout to GDS, then the sign-off command
signoff: gds eco-b
	signoff run signoff/lmd.toml --out $(BUILD)/signoff/lmd
	signoff run signoff/lmd_b.toml --out $(BUILD)/signoff/lmd_b
	$(MAKE) project-checks

# The project's own checks of what the sign-off command does not measure
project-checks: floorplan-check
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_OUT)/8_final.v
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_B)/8_final.v SCAN_ORDER=$(FLOW_OUT)/scan_chains.txt
	$(MAKE) xcheck
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_OUT)/8_final.v XCHECK_PLUSARGS=+stitched
	openroad -exit -no_splash -python scripts/hold_share.py $(FLOW_OUT)/8_final.def
	openroad -exit -no_splash -python scripts/hold_share.py $(FLOW_B)/8_final.def
	openroad -exit -no_splash -python scripts/eco_record.py $(FLOW_OUT)/8_final.def $(FLOW_B)/8_final.def \
	    $(BUILD)/signoff/lmd/report.json $(BUILD)/signoff/lmd_b/report.json

clean:
	rm -rf $(BUILD)/synth $(FLOW_OUT)

FORCE:

# Revision B: a timing ECO on revision A's routed layout, in its own folder
FLOW_B := $(BUILD)/flow_b
eco-b: $(FLOW_B)/8_final.gds
$(FLOW_B)/8_final.sum: $(FLOW_OUT)/8_final.odb flow/eco_b.tcl flow/repair_round.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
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

# Hand-off views: LEF, Liberty and SPEF for each corner (one session a
# corner), netlist and the SDC of each mode
VIEW_DIR := $(BUILD)/views
views: $(VIEW_DIR)/lmd_fast.lib
$(VIEW_DIR)/lmd_slow.lib: $(FLOW_OUT)/8_final.odb flow/views.tcl
	VIEW_CORNER=slow VIEW_DIR=$(CURDIR)/$(VIEW_DIR) $(call PNR_RUN,$(FLOW_OUT)/views_slow.log,flow/views.tcl)
$(VIEW_DIR)/lmd_typ.lib: $(VIEW_DIR)/lmd_slow.lib
	VIEW_CORNER=typ VIEW_DIR=$(CURDIR)/$(VIEW_DIR) $(call PNR_RUN,$(FLOW_OUT)/views_typ.log,flow/views.tcl)
$(VIEW_DIR)/lmd_fast.lib: $(VIEW_DIR)/lmd_typ.lib
	VIEW_CORNER=fast VIEW_DIR=$(CURDIR)/$(VIEW_DIR) $(call PNR_RUN,$(FLOW_OUT)/views_fast.log,flow/views.tcl)
