# ==============================================================================
# Makefile : twfl build from RTL to routed layout and sign-off
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
# Products
# ------------------------------------------------------------------------------

# One RTL tree builds both products, with the top module twfl. The derivative
# twfl_compact differs by the define and the macro of its design file, and
# builds in a folder of its own. twfl keeps the folders of its releases.
PRODUCTS := twfl twfl_compact
PRODUCT  ?= twfl
ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT is $(PRODUCT), one of $(PRODUCTS) is needed)
endif
export PRODUCT

PYTHON ?= python3

# ECO=crossings builds a product with the threshold crossing counters of
# release 3.1, as a functional change of the routed layout of its release
# (floorplan notes, section 14). The RTL, model and testbench of the change
# are the patch eco/crossings.patch, applied to a copy of the tree in
# build/crossings/tree. The variant has a folder and a design file of its own.
ECO ?=
ifeq ($(ECO),)
VARIANT := $(PRODUCT)
else ifeq ($(ECO),crossings)
VARIANT := $(PRODUCT)_crossings
else
$(error ECO is $(ECO), only crossings is known)
endif
export ECO

ifeq ($(VARIANT),twfl)
DESIGN_FILE := design.json
OUT_DIR     := build
else
DESIGN_FILE := designs/$(VARIANT).json
OUT_DIR     := build/$(VARIANT)
endif

# Sources of the patched copy: the tree's files, with those that the patch
# adds
ECO_TREE      := build/crossings/tree
ECO_TREE_MARK := $(ECO_TREE)/.patched
ECO_TREE_DEP  := $(if $(ECO),$(ECO_TREE_MARK))
CROSSINGS_PATCH := eco/crossings.patch
PORT_FAULTS_PATCH := eco/port_faults.patch
HELD_ARRIVAL_PATCH := eco/held_arrival.patch
ECO_SOURCES   := $(shell find rtl model tb tests -type f | sort)
ECO_ADDED_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.v\).*|\1|p' $(CROSSINGS_PATCH))
ifneq ($(ECO),)
RTL_FILES := $(addprefix $(ECO_TREE)/,$(sort $(wildcard rtl/*.v) $(ECO_ADDED_RTL)))
TB_DIR    := $(ECO_TREE)/tb
CASES_DIR := $(ECO_TREE)/tests/cases
TB_FILES  := $(addprefix $(ECO_TREE)/,$(sort $(wildcard tb/*.sv)))
SIM_FLAGS  = -nospecify -I $(TB_DIR) --seed $(SIM_SEED)
else
TB_DIR    := tb
CASES_DIR := tests/cases
endif

# The defines and the macro come from the design file, which sign-off reads too.
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)") or []))')
RTL_DEFINES := $(call design_field,defines)
SRAM        := $(call design_field,macros)
ifneq ($(words $(SRAM)),1)
$(error $(DESIGN_FILE) names $(words $(SRAM)) macros, one is needed)
endif

# The derivative's constraints source those of twfl and add its reads.
SDC_FUNC     := constraints/$(PRODUCT).sdc
SDC_SOURCES  := $(sort constraints/twfl.sdc $(SDC_FUNC))
SYNTH_INPUTS := $(DESIGN_FILE) $(filter-out $(SDC_FUNC),$(SDC_SOURCES))

SYNTH_DIR    := $(OUT_DIR)/synth
SIM_DIR      := $(OUT_DIR)/sim
EQUIV_DIR    := $(OUT_DIR)/equiv
CHECKS_DIR   := $(OUT_DIR)/checks
SIGNOFF_DIR  := $(OUT_DIR)/signoff-runs

# The placed netlist is named ahead of the tool include, whose equivalence
# target takes it as its prerequisite.
TOP           := twfl
PNR_DIR       := build/$(VARIANT)/pnr
STAMPS        := build/$(VARIANT)/stamps
PLACE_NETLIST := $(PNR_DIR)/9_detail_place.v
PLACE_DEF     := $(PNR_DIR)/9_detail_place.def
SLICE_DEF     ?= $(PLACE_DEF)

# A stamp holds the checksum of one input and is rewritten only when that
# changes, so a stage runs again on new content, never on a new date alone.
# Two makes can check one stamp at once (the two products' sign-offs share
# the stamps of the patched copy), so each writes its checksum to a file of
# its own.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

include tools/tools.mk
include tools/eco.mk
-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
MAGICK    ?= convert

export FLOW_HOME PNR_DIR PDK_ROOT
export NETLIST := $(SYNTH_NETLIST)
export SDC     := $(SDC_FUNC)

FLOW_COMMON := flow/settings.tcl flow/common.tcl


# $(call stage,SCRIPT,CHECKPOINT)
define stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/logs/$(2).log"
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(call stamp,$(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.tcl $(NETLIST))
	$(call stage,floorplan,1_floorplan)

$(PNR_DIR)/2_scan_swap.odb: $(call stamp,$(FLOW_COMMON) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb)
	$(call stage,scan_swap,2_scan_swap)

$(PNR_DIR)/3_power_grid.odb: $(call stamp,$(FLOW_COMMON) flow/power_grid.tcl $(PNR_DIR)/2_scan_swap.odb)
	$(call stage,power_grid,3_power_grid)

$(PNR_DIR)/4_lane_place.odb: $(call stamp,$(FLOW_COMMON) flow/lane_place.tcl $(PNR_DIR)/3_power_grid.odb)
	$(call stage,lane_place,4_lane_place)

$(PNR_DIR)/5_read_place.odb: $(call stamp,$(FLOW_COMMON) flow/read_place.tcl $(PNR_DIR)/4_lane_place.odb)
	$(call stage,read_place,5_read_place)

# From global placement on, every stage times the arcs through clear pins
# and holds the transition limits.
export LIMITS_SDC := constraints/twfl_limits.sdc
TIMING_INPUTS     := $(SDC_SOURCES) $(LIMITS_SDC)

$(PNR_DIR)/6_global_place.odb: $(call stamp,$(FLOW_COMMON) flow/global_place.tcl $(TIMING_INPUTS) $(PNR_DIR)/5_read_place.odb)
	$(call stage,global_place,6_global_place)

$(PNR_DIR)/7_spare_cells.odb: $(call stamp,$(FLOW_COMMON) flow/spare_cells.tcl flow/spare_list.tcl $(PNR_DIR)/6_global_place.odb)
	$(call stage,spare_cells,7_spare_cells)

$(PNR_DIR)/8_scan_stitch.odb $(PNR_DIR)/8_scan_stitch.v &: $(call stamp,$(FLOW_COMMON) flow/scan_stitch.tcl $(PNR_DIR)/7_spare_cells.odb)
	$(call stage,scan_stitch,8_scan_stitch)

$(PNR_DIR)/9_detail_place.odb $(PLACE_NETLIST) &: $(call stamp,$(FLOW_COMMON) flow/detail_place.tcl flow/reset_tree.tcl $(TIMING_INPUTS) $(PNR_DIR)/8_scan_stitch.odb)
	$(call stage,detail_place,9_detail_place)

$(PNR_DIR)/10_clock_tree.odb: $(call stamp,$(FLOW_COMMON) flow/clock_tree.tcl $(TIMING_INPUTS) $(PNR_DIR)/9_detail_place.odb)
	$(call stage,clock_tree,10_clock_tree)

$(PNR_DIR)/11_global_route.odb: $(call stamp,$(FLOW_COMMON) flow/global_route.tcl $(TIMING_INPUTS) $(PNR_DIR)/10_clock_tree.odb)
	$(call stage,global_route,11_global_route)

ROUTED_SPEF = $(foreach corner,slow fast,$(PNR_DIR)/$(1)_$(corner).spef)

$(PNR_DIR)/12_detail_route.odb $(call ROUTED_SPEF,12_detail_route) &: $(call stamp,$(FLOW_COMMON) flow/detail_route.tcl $(TIMING_INPUTS) $(PNR_DIR)/11_global_route.odb)
	$(call stage,detail_route,12_detail_route)

$(PNR_DIR)/13_eco.odb $(PNR_DIR)/13_eco.def $(PNR_DIR)/13_eco.v $(PNR_DIR)/13_eco.spef $(call ROUTED_SPEF,13_eco) &: $(call stamp,$(FLOW_COMMON) flow/eco.tcl flow/spare_list.tcl $(TIMING_INPUTS) $(PNR_DIR)/12_detail_route.odb $(call ROUTED_SPEF,12_detail_route))
	$(call stage,eco,13_eco)

# A metal-only change of this layout maps a patch of the RTL onto the spare
# cells and routes only the nets that it touches, from the routed database of
# stage 13 (floorplan section 12). Release 2.0 carries no patch, so the stage
# runs only when ECO_PATCH names one.
ECO_PATCH ?=
export ECO_PATCH
export START_DB     ?= $(PNR_DIR)/13_eco.odb
export START_CHAINS ?= $(PNR_DIR)/8_scan_stitch.chains

$(PNR_DIR)/14_metal_eco.odb $(PNR_DIR)/14_metal_eco.def $(PNR_DIR)/14_metal_eco.v $(PNR_DIR)/14_metal_eco.spef $(PNR_DIR)/14_metal_eco.chains $(call ROUTED_SPEF,14_metal_eco) &: $(call stamp,$(FLOW_COMMON) flow/metal_eco.tcl flow/spare_list.tcl $(ECO_PATCH) $(NETLIST) $(TIMING_INPUTS) $(PNR_DIR)/13_eco.odb)
	test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch"; exit 1; }
	$(call stage,metal_eco,14_metal_eco)

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

# The patched copy of the RTL, model, testbench and cases, made anew when a
# patch or a source changes. The mends of release 3.2 apply on top of the
# counters of release 3.1, and the held arrival of release 3.3 on top of
# those. Both products share the copy, so its stamps stand
# in a folder of their own. make signoff makes it before the two products'
# sign-offs run side by side.
TREE_STAMPS := build/crossings/stamps
tree_stamp   = $(patsubst %,$(TREE_STAMPS)/%.md5,$(1))

$(TREE_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_TREE_MARK): $(call tree_stamp,$(CROSSINGS_PATCH) $(PORT_FAULTS_PATCH) $(HELD_ARRIVAL_PATCH) $(ECO_SOURCES))
	rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	cp -r rtl model tb tests $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $(CROSSINGS_PATCH)
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $(PORT_FAULTS_PATCH)
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $(HELD_ARRIVAL_PATCH)
	touch $@

.PHONY: crossings-tree
crossings-tree: $(ECO_TREE_MARK)

# Every file of the copy comes with it.
ifneq ($(ECO),)
$(RTL_FILES) $(TB_FILES): $(ECO_TREE_MARK) ;
endif

ifneq ($(ECO),)
# The routed layout of the product's release, rebuilt by this tree, is the
# start of the change. Its DEF must have the checksum of its release run.
START_DIR    := build/$(PRODUCT)
START_PNR    := $(START_DIR)/pnr
START_MD5    := $(if $(filter twfl,$(PRODUCT)),40aefe4a,1bc38992)
START_CHECK  := $(OUT_DIR)/start.md5
BLOCK_DIR    := build/crossings/block
BLOCK_NETLIST := $(BLOCK_DIR)/twfl_crossings.v

.PHONY: start-layout
start-layout:
	$(MAKE) ECO= PRODUCT=$(PRODUCT) gds

$(START_CHECK): start-layout
	@mkdir -p $(@D)
	md5sum $(START_DIR)/final/$(TOP).def | grep -q '^$(START_MD5)' \
	    || { md5sum $(START_DIR)/final/$(TOP).def; echo "the start layout of $(VARIANT) differs from its release"; exit 1; }
	md5sum $(START_DIR)/final/$(TOP).def > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The counters alone, synthesized from the patched copy, are the cells that
# the stage places.
$(BLOCK_NETLIST): $(ECO_TREE_MARK) $(call tree_stamp,eco/crossings.sdc tools/synth.tcl tools/eco.mk)
	$(call synthesize_block,twfl_crossings,$(ECO_TREE)/rtl/twfl_crossings.v $(ECO_TREE)/rtl/twfl_clock_gate.v,eco/crossings.sdc,$(BLOCK_DIR))

.PHONY: crossings-block
crossings-block: $(BLOCK_NETLIST)

ECO_STAGE := 14_crossings
$(PNR_DIR)/$(ECO_STAGE).odb $(PNR_DIR)/$(ECO_STAGE).def $(PNR_DIR)/$(ECO_STAGE).v $(PNR_DIR)/$(ECO_STAGE).spef $(PNR_DIR)/$(ECO_STAGE).chains $(call ROUTED_SPEF,$(ECO_STAGE)) &: $(call stamp,$(FLOW_COMMON) flow/reset_tree.tcl flow/spare_list.tcl eco/crossings.tcl $(TIMING_INPUTS) $(BLOCK_NETLIST) $(START_CHECK))
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(ECO_STAGE)"
	@start=$$(date +%s); \
	START_DB=$(START_PNR)/13_eco.odb START_SPEF=$(START_PNR)/13_eco START_CHAINS=$(START_PNR)/8_scan_stitch.chains \
	BLOCK_NETLIST=$(BLOCK_NETLIST) ECO_STAGE=$(ECO_STAGE) \
	$(PNR_RUN) eco/crossings.tcl > $(PNR_DIR)/logs/$(ECO_STAGE).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/$(ECO_STAGE).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/logs/$(ECO_STAGE).log"
	@cat $(PNR_DIR)/$(ECO_STAGE).eco.rpt | head -n 3

.PHONY: crossings
crossings: $(PNR_DIR)/$(ECO_STAGE).odb

# Release 3.2 mends four outcomes at the ports by a metal-only change of
# the layout of release 3.1 onto its spares (floorplan notes, section 15).
# The patch of each product names the cells and nets of its own layout.
FIX_STAGE := 15_port_faults
FIX_PATCH := eco/port_faults_$(PRODUCT).tcl

$(PNR_DIR)/$(FIX_STAGE).odb $(PNR_DIR)/$(FIX_STAGE).def $(PNR_DIR)/$(FIX_STAGE).v $(PNR_DIR)/$(FIX_STAGE).spef $(PNR_DIR)/$(FIX_STAGE).chains $(call ROUTED_SPEF,$(FIX_STAGE)) &: $(call stamp,$(FLOW_COMMON) flow/metal_eco.tcl flow/spare_list.tcl $(FIX_PATCH) $(TIMING_INPUTS) $(PNR_DIR)/$(ECO_STAGE).odb $(PNR_DIR)/$(ECO_STAGE).chains)
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(FIX_STAGE)"
	@start=$$(date +%s); \
	START_DB=$(PNR_DIR)/$(ECO_STAGE).odb START_CHAINS=$(PNR_DIR)/$(ECO_STAGE).chains \
	ECO_PATCH=$(FIX_PATCH) ECO_STAGE=$(FIX_STAGE) \
	$(PNR_RUN) flow/metal_eco.tcl > $(PNR_DIR)/logs/$(FIX_STAGE).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/$(FIX_STAGE).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/logs/$(FIX_STAGE).log"

.PHONY: port-faults
port-faults: $(PNR_DIR)/$(FIX_STAGE).odb

# Release 3.3 holds the arrival of each double-ended request in new
# flip-flops, added to the layout of release 3.2 as a functional change
# (floorplan notes, section 16). The plan names the pins of the distance
# logic that read the trigger mode's arrival in that layout's netlist.
HOLD_STAGE := 16_held_arrival
HOLD_PLAN  := $(PNR_DIR)/$(HOLD_STAGE).plan

$(HOLD_PLAN): $(call stamp,eco/held_arrival_plan.py $(PNR_DIR)/$(FIX_STAGE).v)
	$(PYTHON) eco/held_arrival_plan.py --netlist $(PNR_DIR)/$(FIX_STAGE).v --liberty $(STD_SLOW_LIB) --output $@

$(PNR_DIR)/$(HOLD_STAGE).odb $(PNR_DIR)/$(HOLD_STAGE).def $(PNR_DIR)/$(HOLD_STAGE).v $(PNR_DIR)/$(HOLD_STAGE).spef $(PNR_DIR)/$(HOLD_STAGE).chains $(call ROUTED_SPEF,$(HOLD_STAGE)) &: $(call stamp,$(FLOW_COMMON) flow/reset_tree.tcl flow/spare_list.tcl eco/held_arrival.tcl $(TIMING_INPUTS) $(HOLD_PLAN) $(PNR_DIR)/$(FIX_STAGE).odb $(PNR_DIR)/$(FIX_STAGE).chains)
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(HOLD_STAGE)"
	@start=$$(date +%s); \
	START_DB=$(PNR_DIR)/$(FIX_STAGE).odb START_SPEF=$(PNR_DIR)/$(FIX_STAGE) START_CHAINS=$(PNR_DIR)/$(FIX_STAGE).chains \
	HOLD_PLAN=$(HOLD_PLAN) ECO_STAGE=$(HOLD_STAGE) \
	$(PNR_RUN) eco/held_arrival.tcl > $(PNR_DIR)/logs/$(HOLD_STAGE).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/$(HOLD_STAGE).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/logs/$(HOLD_STAGE).log"
	@cat $(PNR_DIR)/$(HOLD_STAGE).eco.rpt | head -n 3

.PHONY: held-arrival
held-arrival: $(PNR_DIR)/$(HOLD_STAGE).odb
endif

.PHONY: floorplan power-grid place-global place clock-tree route-global route eco metal-eco
floorplan:    $(PNR_DIR)/1_floorplan.odb
power-grid:   $(PNR_DIR)/3_power_grid.odb
place-global: $(PNR_DIR)/8_scan_stitch.odb
place:        $(PNR_DIR)/9_detail_place.odb
clock-tree:   $(PNR_DIR)/10_clock_tree.odb
route-global: $(PNR_DIR)/11_global_route.odb
route:        $(PNR_DIR)/12_detail_route.odb
eco:          $(PNR_DIR)/13_eco.odb
metal-eco:    $(PNR_DIR)/14_metal_eco.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# These read the DEF in the open tool, so they hold whatever tool placed it.
.PHONY: check-floorplan check-slices layout-image
# The check holds a placed layout to the floorplan. A functional change has
# no placement stage of its own and keeps the outline, pins, macros and
# every start cell, which the frozen table of its sign-off holds, so the
# placed layout of its start is checked.
FLOORPLAN_DEF := $(if $(ECO),$(START_PNR)/9_detail_place.def,$(PLACE_DEF))

check-floorplan: $(FLOORPLAN_DEF)
	DEF=$(FLOORPLAN_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-slices:
	DEF=$(SLICE_DEF) $(OPENROAD) -no_splash -exit scripts/check_slices.tcl

# The picture is cut to 16 colours, which keeps it near 100 kB.
layout-image: $(PNR_DIR)/9_detail_place.odb
	DEF=$(PLACE_DEF) IMAGE=$(PNR_DIR)/9_detail_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl
	$(MAGICK) $(PNR_DIR)/9_detail_place.png -colors 16 PNG8:$(PNR_DIR)/9_detail_place.png

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

FINAL_DIR   := build/$(VARIANT)/final
FINAL_DEF   := $(FINAL_DIR)/$(TOP).def
FINAL_GDS   := $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR := build/$(VARIANT)/handoff
GDS_PYTHON  ?= python3
KIT_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
GDS_MAP     := $(PLATFORM_DIR)/sg13g2.map

# The database and DEF are copied beside the GDS under the names that the
# sign-off configuration reads.
# The last stage of the build is the ECO stage, or the metal-only change
# where a patch is named.
FINAL_STAGE := $(if $(ECO),16_held_arrival,$(if $(ECO_PATCH),14_metal_eco,13_eco))

$(FINAL_GDS) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).odb &: $(call stamp,scripts/merge_gds.py $(PNR_DIR)/$(FINAL_STAGE).odb)
	@mkdir -p $(FINAL_DIR)
	cp $(PNR_DIR)/$(FINAL_STAGE).odb $(FINAL_DIR)/$(TOP).odb
	cp $(PNR_DIR)/$(FINAL_STAGE).def $(FINAL_DEF)
	$(GDS_PYTHON) scripts/merge_gds.py $(addprefix --lef ,$(TECH_LEF) $(STD_LEF) $(SRAM_LEF)) \
	    $(addprefix --gds ,$(KIT_GDS)) --map $(GDS_MAP) $(FINAL_DEF) $(FINAL_GDS)

# Each corner's timing view is written in a session of its own, from an SDC
# without the driving cells of the slow library. The typical SPEF is the
# nominal extraction, which the slow and fast files scale. The views are read
# back last, and the target fails on any that is missing or disagrees.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func test

# The test view leaves scan_en free, so that it carries the setup and hold of
# scan_en as well as the shift paths. Its SDC is the shift SDC less that case
# line, and the recipe stops if the line was never there or is still there.
SCAN_EN_CASE := set_case_analysis 1 [get_ports scan_en]

# A file of the constraints folder that an SDC sources is written in its place,
# so that the edits of the views reach the sourced lines too.
inline_sdc = awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' $(1)

.PHONY: gds handoff routed-image floorplan-image spares-image patch-image crossings-image held-arrival-image
gds: $(FINAL_GDS)

handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/$(FINAL_STAGE).v $(HANDOFF_DIR)/$(TOP).v
	for corner in slow fast; do cp $(PNR_DIR)/$(FINAL_STAGE)_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	cp $(PNR_DIR)/$(FINAL_STAGE).spef $(HANDOFF_DIR)/$(TOP)_typ.spef
	cp $(PNR_DIR)/$(FINAL_STAGE).spares.rpt $(HANDOFF_DIR)/$(TOP)_spares.txt
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    SDC=$$sdc OUT=$(HANDOFF_DIR)/$$(basename $$sdc) STAGE=$(FINAL_STAGE) \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(PNR_DIR)/logs/handoff_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/handoff_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(call inline_sdc,$(SDC_FUNC)) | sed '/set_driving_cell/d' > $(PNR_DIR)/model_func.sdc
	grep -Fqx '$(SCAN_EN_CASE)' $(SDC_SHIFT) \
	    || { echo "$(SDC_SHIFT) has no line '$(SCAN_EN_CASE)'"; exit 1; }
	sed -e '/set_driving_cell/d' -e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' \
	    $(SDC_SHIFT) > $(PNR_DIR)/model_test.sdc
	if grep -n 'set_case_analysis.*scan_en' $(PNR_DIR)/model_test.sdc; then \
	    echo "$(PNR_DIR)/model_test.sdc still holds scan_en by case analysis"; exit 1; \
	fi
	grep -Fqx 'set_case_analysis 1 [get_ports test_mode]' $(PNR_DIR)/model_test.sdc \
	    || { echo "$(PNR_DIR)/model_test.sdc does not hold test_mode at 1"; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(PNR_DIR)/logs/handoff_$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner SDC=$(PNR_DIR)/model_$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) STAGE=$(FINAL_STAGE) \
	        $(PNR_RUN) flow/handoff.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/read_views.py --top $(TOP) --def $(FINAL_DEF) --pin-order flow/pin_order.tcl \
	    --scan-chains flow/settings.tcl --sdc $(notdir $(SDC_FUNC)) --sdc $(notdir $(SDC_SHIFT)) \
	    $(addprefix --corner ,$(HANDOFF_CORNERS)) $(addprefix --mode ,$(HANDOFF_MODES)) $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

floorplan-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) IMAGE=$(FINAL_DIR)/floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/floorplan_image.tcl
	$(MAGICK) $(FINAL_DIR)/floorplan.png -colors 16 PNG8:$(FINAL_DIR)/floorplan.png

patch-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) SPARES=$(PNR_DIR)/$(FINAL_STAGE).spares.rpt IMAGE=$(FINAL_DIR)/patch.png \
	    DETAIL_IMAGE=$(FINAL_DIR)/patch_detail.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/patch_image.tcl
	for image in patch patch_detail; do \
	    $(MAGICK) $(FINAL_DIR)/$$image.png -colors 16 PNG8:$(FINAL_DIR)/$$image.png; \
	done

# The cells that the change of the crossing counters added, over the
# layout and around the counters
crossings-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) CELLS=$(PNR_DIR)/14_crossings.cells IMAGE=$(FINAL_DIR)/crossings.png \
	    DETAIL_IMAGE=$(FINAL_DIR)/crossings_detail.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/crossings_image.tcl
	for image in crossings crossings_detail; do \
	    $(MAGICK) $(FINAL_DIR)/$$image.png -colors 16 PNG8:$(FINAL_DIR)/$$image.png; \
	done

# The cells of the held arrival of release 3.3, drawn as those of the
# crossing counters
held-arrival-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) CELLS=$(PNR_DIR)/16_held_arrival.cells IMAGE=$(FINAL_DIR)/held_arrival.png \
	    DETAIL_IMAGE=$(FINAL_DIR)/held_arrival_detail.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/crossings_image.tcl
	for image in held_arrival held_arrival_detail; do \
	    $(MAGICK) $(FINAL_DIR)/$$image.png -colors 16 PNG8:$(FINAL_DIR)/$$image.png; \
	done

spares-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) IMAGE=$(FINAL_DIR)/spares.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/spares_image.tcl
	$(MAGICK) $(FINAL_DIR)/spares.png -colors 16 PNG8:$(FINAL_DIR)/spares.png

routed-image: $(FINAL_DEF)
	DEF=$(FINAL_DEF) IMAGE=$(FINAL_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/routed_image.tcl
	$(MAGICK) $(FINAL_DIR)/routed.png -colors 16 PNG8:$(FINAL_DIR)/routed.png

# ------------------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------------------

# Each earlier release is rebuilt from its commit in a folder of its own,
# with the same thread count, and its DEF must match the one of its release
# run. The folder is made anew, so that nothing of the current tree leaks in.
# Release 1.0 is the cheapest rebuild and the start of the sign-off's frozen
# check, since the outline, the pins and the supply pins have not changed
# since then. Release 1.2 rebuilds release 1.1 in its own folder. Release 2.0
# is the layout whose power release 2.1 is measured against. Release 2.1 is
# the layout of twfl that this tree builds too, and the start of the pin
# order check. Release 3.1 is the layout of both products that the
# metal-only change of release 3.2 starts from, and release 3.2 the layout
# that the held arrival of release 3.3 is added to.
RELEASES        := 1.0 1.1 1.2 2.0 2.1 3.0 3.1 3.2
RELEASE_COMMIT_1.0 := 75f2eb9db6ccb9bad138317878d04b46e3551669
RELEASE_COMMIT_1.1 := c2f5131f9fb9ccdc662ec2183b9a8c556faf4686
RELEASE_COMMIT_1.2 := 5a7cbeb35c42702a5aea6f1504db12c6fd1f4aed
RELEASE_COMMIT_2.0 := ca9139760bf556ea716e932a62aa22daf2adba73
RELEASE_COMMIT_2.1 := f4bedb4a4825d225d325573d66ad471403a76c96
RELEASE_COMMIT_3.0 := 7b28a9b3db56a02f99dc4562eed5f9759bab1e4b
RELEASE_COMMIT_3.1 := e183146dab2395840a41c902195174264df6e8fc
RELEASE_COMMIT_3.2 := 2f6f2a76a1bedac74bc06ced38dcf3a1fc6ca038
RELEASE_MD5_1.0    := 25a70267
RELEASE_MD5_1.1    := 414cce43
RELEASE_MD5_1.2    := 4ee81932
RELEASE_MD5_2.0    := 8c184f7b
RELEASE_MD5_2.1    := 40aefe4a
RELEASE_MD5_3.0    := 40aefe4a
RELEASE_MD5_3.1    := 860e7e58
RELEASE_MD5_3.2    := f121b27e

# Release 3.0 holds two products. Its derivative is rebuilt too, beside
# twfl, and checked against its own DEF.
RELEASE_PRODUCT_3.0 := twfl_compact
RELEASE_PRODUCT_MD5_3.0 := 1bc38992

# Releases 3.1 and 3.2 hold both products with the crossing counters, each
# built with ECO=crossings in a folder named after its variant.
RELEASE_ECO_3.1 := crossings
RELEASE_PRODUCT_3.1 := twfl_compact
RELEASE_PRODUCT_MD5_3.1 := 6c28f50e
RELEASE_ECO_3.2 := crossings
RELEASE_PRODUCT_3.2 := twfl_compact
RELEASE_PRODUCT_MD5_3.2 := 38d85fd3

release_variant = $(1)$(if $(RELEASE_ECO_$(2)),_$(RELEASE_ECO_$(2)))
release_def = build/release-$(1)/build/$(call release_variant,$(TOP),$(1))/final/$(TOP).def

.PHONY: releases $(addprefix release-,$(RELEASES))
releases: $(addprefix release-,$(RELEASES))

define release_rules
release-$(1): $(call release_def,$(1))

$(call release_def,$(1)):
	git cat-file -e $$(RELEASE_COMMIT_$(1))^{commit} \
	    || { echo "commit $$(RELEASE_COMMIT_$(1)) of release $(1) is not in this clone; a full clone is needed"; exit 1; }
	rm -rf build/release-$(1)
	@mkdir -p build/release-$(1)
	git archive $$(RELEASE_COMMIT_$(1)) | tar -x -C build/release-$(1)
	GIT_DIR=$$$$(git rev-parse --absolute-git-dir) $$(MAKE) -C build/release-$(1) gds ECO=$$(RELEASE_ECO_$(1)) TOOL_THREADS=$$(TOOL_THREADS) > build/release-$(1).log 2>&1 \
	    || { tail -n 20 build/release-$(1).log; exit 1; }
	md5sum $$@ | grep -q '^$$(RELEASE_MD5_$(1))' \
	    || { md5sum $$@; echo "the rebuilt layout of release $(1) differs from its release run"; exit 1; }
	md5sum $$@
	$$(if $$(RELEASE_PRODUCT_$(1)),GIT_DIR=$$$$(git rev-parse --absolute-git-dir) $$(MAKE) -C build/release-$(1) gds PRODUCT=$$(RELEASE_PRODUCT_$(1)) ECO=$$(RELEASE_ECO_$(1)) TOOL_THREADS=$$(TOOL_THREADS) >> build/release-$(1).log 2>&1 \
	    || { tail -n 20 build/release-$(1).log; exit 1; })
	$$(if $$(RELEASE_PRODUCT_$(1)),md5sum build/release-$(1)/build/$$(call release_variant,$$(RELEASE_PRODUCT_$(1)),$(1))/final/$(TOP).def | grep -q '^$$(RELEASE_PRODUCT_MD5_$(1))' \
	    || { md5sum build/release-$(1)/build/$$(call release_variant,$$(RELEASE_PRODUCT_$(1)),$(1))/final/$(TOP).def; echo "the rebuilt derivative of release $(1) differs from its release run"; exit 1; })
endef
$(foreach release,$(RELEASES),$(eval $(call release_rules,$(release))))

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

.PHONY: clean-pnr clean-build
clean-pnr:
	rm -rf $(PNR_DIR) $(STAMPS) $(FINAL_DIR) $(HANDOFF_DIR)

clean-build: clean-pnr
	rm -f $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF           ?= signoff
SIGNOFF_CONFIG    := signoff/$(VARIANT).toml
SIGNOFF_GRADE_117 := signoff/$(VARIANT)_grade_117.toml
SIGNOFF_FLAGS     ?=

.PHONY: test-model function bench early ci ci-twfl ci-derivative ci-crossings
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

function: $(ECO_TREE_DEP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

bench: $(ECO_TREE_DEP)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench -j $(TOOL_THREADS) --out $(SIGNOFF_DIR)/bench

early: $(PLACE_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

# The whole sign-off rebuilds the earlier releases, then both products of
# release 3.1: each start layout from synthesis to GDS with its release's
# checksum, the change of the crossing counters on it and the hand-off views.
# It signs off both changed products side by side. A layout build takes 8
# threads, so two run at a time, a release beside a product. A sign-off run
# takes SIGNOFF_JOBS threads and about 15 GB, so the two products' runs and
# their own checks, one simulation of four threads at a time each, share the
# 15 cores. Every step runs, and the target fails if any of them did. Each
# product's log is printed at the end.
SIGNOFF_JOBS    ?= 6
SIGNOFF_ECO     := crossings
SIGNED_PRODUCTS := $(addsuffix _$(SIGNOFF_ECO),$(PRODUCTS))

.PHONY: signoff signoff-product handoff-products
signoff:
	rm -rf $(addprefix build/release-,$(RELEASES)) build/crossings
	for product in $(PRODUCTS); do \
	    $(MAKE) PRODUCT=$$product clean-build; \
	    $(MAKE) PRODUCT=$$product ECO=$(SIGNOFF_ECO) clean-build; \
	done
	status=0; \
	$(MAKE) -k -j 2 releases handoff-products || status=1; \
	pids=""; \
	for product in $(PRODUCTS); do \
	    $(MAKE) PRODUCT=$$product ECO=$(SIGNOFF_ECO) SIGNOFF_JOBS=$(SIGNOFF_JOBS) signoff-product \
	        > build/signoff_$${product}_$(SIGNOFF_ECO).log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for product in $(SIGNED_PRODUCTS); do cat build/signoff_$$product.log; done; \
	exit $$status

handoff-products:
	for product in $(PRODUCTS); do $(MAKE) PRODUCT=$$product ECO=$(SIGNOFF_ECO) synth handoff || exit 1; done

# The sign-off command, the own checks and the timing run at the periods of
# release 1.2 on the layout of one product, as built
signoff-product:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	$(MAKE) checks > $(CHECKS_DIR)/all.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full || status=1; \
	$(MAKE) timing-grade-117 || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_DIR)/all.log; \
	exit $$status

# The layout timed at the periods of release 1.2, in every mode at the slow
# and the fast corner, from the same parasitics, and its power on the
# workload at 8.51 ns
.PHONY: timing-grade-117
timing-grade-117: $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_GRADE_117) --only slack,power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/grade-117

# Power of a routed stage on the workload of the sign-off, for judging a
# change before the whole sign-off runs. The sign-off extraction needs routed
# nets, so stages before detailed routing cannot be measured this way.
ESTIMATE_STAGE ?= 13_eco
ESTIMATE_DIR   := build/$(VARIANT)/estimate/$(ESTIMATE_STAGE)

.PHONY: power-estimate
power-estimate: $(PNR_DIR)/$(ESTIMATE_STAGE).def
	rm -rf $(ESTIMATE_DIR)
	@mkdir -p $(ESTIMATE_DIR)
	cp $< $(ESTIMATE_DIR)/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power -D layout=$(ESTIMATE_DIR) -j $(TOOL_THREADS) \
	    --out $(SIGNOFF_DIR)/power-$(ESTIMATE_STAGE)

# Power and static drop over one search of the workload, the peak that the
# chip's grid must carry. The sign-off power window takes only numbers, so the
# workload first runs on the RTL with a probe that prints the busy span of
# every search, and the span of search SEARCH is written as the window.
SEARCH        ?= 1
SEARCH_DIR    := build/$(VARIANT)/search
SEARCH_LOG    := $(SEARCH_DIR)/workload.log
SEARCH_WINDOW := $(SEARCH_DIR)/window_$(SEARCH).toml
SEARCH_RUN    := +test=workload +period_ns=$(CORE_PERIOD_MAX)
SEARCH_LAYOUT ?=

.PHONY: search-window power-search
search-window:
	@test $(words $(SRAM)) -eq 1 || { echo "$(DESIGN_FILE) must name one macro, not '$(SRAM)'"; exit 1; }
	@mkdir -p $(SEARCH_DIR)
	$(call simulate_check,tb/twfl_tb.sv tb/checks/search_window.sv $(RTL_FILES) $(SEARCH_RUN),twfl_tb --top search_window,tb,$(SEARCH_LOG))
	tclsh scripts/search_window.tcl $(SEARCH_LOG) $(SEARCH) $(SEARCH_WINDOW)

power-search: search-window $(if $(SEARCH_LAYOUT),,$(FINAL_DEF))
	$(SIGNOFF) run signoff/twfl_search.toml --only power,ir -j $(TOOL_THREADS) \
	    -D product=$(PRODUCT) -D window=$(SEARCH_WINDOW) $(if $(SEARCH_LAYOUT),-D layout=$(SEARCH_LAYOUT)) \
	    --out $(SIGNOFF_DIR)/$(PRODUCT)-search-$(SEARCH)

# The power list of a sign-off run summed by unit and cell kind, with the
# activity of its clock gates and macros. POWER_RUN names the run's folder.
POWER_RUN   ?= $(SIGNOFF_DIR)/full
POWER_LABEL ?= $(notdir $(POWER_RUN))

# With ECO set the cells that the ECO added are summed as well.
POWER_CELLS := $(if $(ECO),--cells $(PNR_DIR)/14_crossings.cells)

.PHONY: power-sums
power-sums:
	DEF=$(POWER_RUN)/layout/final.def OUT=$(POWER_RUN)/power/kinds.tsv \
	    $(OPENROAD) -no_splash -exit scripts/power_kinds.tcl > $(POWER_RUN)/power/kinds.log 2>&1 \
	    || { tail -n 20 $(POWER_RUN)/power/kinds.log; exit 1; }
	$(PYTHON) scripts/power_sums.py --power $(POWER_RUN)/power/instances.tsv --kinds $(POWER_RUN)/power/kinds.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --label "$(POWER_LABEL)" $(POWER_CELLS) > $(POWER_RUN)/power/sums.rst
	cat $(POWER_RUN)/power/sums.rst

# The kit's extra DRC rules are left out of the routine sign-off (the reason
# stands in the configuration). This runs the DRC check alone with them, from
# a copy of the configuration that differs in that one setting.
.PHONY: drc-extra
drc-extra: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)/drc-extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(SIGNOFF_DIR)/drc-extra/$(TOP).toml
	grep -q '^extra_rules = true$$' $(SIGNOFF_DIR)/drc-extra/$(TOP).toml
	$(SIGNOFF) run $(SIGNOFF_DIR)/drc-extra/$(TOP).toml --only drc --out $(SIGNOFF_DIR)/drc-extra/run

# The CI run: model, bench and mutants, the period check, the power rules in
# the bench runs, the bench runs at 16 lanes, the reset runs with the
# registers without reset scrambled, the flow through placement with its
# floorplan check, equivalence of the placed netlist, and the early sign-off.
# The derivative follows with its bench, its period check, its read
# assertions in the bench runs, the bench runs at 16 lanes, its directed
# searches and ring reads, and the same flow and checks, and then
# the design files and bench of both products with the crossing counters.
# The three parts share no build folder and run side by side, as the two
# products of the sign-off do; each part's log follows that of twfl, and
# a part that fails fails the run.
CI_MAIN  := ci-twfl
CI_PARTS := ci-derivative ci-crossings

ci:
	@mkdir -p build
	status=0; pids=""; \
	for part in $(CI_PARTS); do \
	    $(MAKE) $$part > build/$$part.log 2>&1 & pids="$$pids $$part:$$!"; \
	done; \
	$(MAKE) $(CI_MAIN) || status=1; \
	for entry in $$pids; do \
	    wait $${entry#*:} || { status=1; echo "$${entry%%:*} failed"; }; \
	done; \
	for part in $(CI_PARTS); do echo "== $$part"; cat build/$$part.log; done; \
	exit $$status

ci-twfl: test-model function check-periods check-power-rules check-lanes check-reset-scramble place check-floorplan equiv early

ci-derivative:
	$(MAKE) PRODUCT=twfl_compact bench check-periods check-power-rules check-lanes check-stream-cases check-ring-access \
	    place check-floorplan equiv early

# Both products with the crossing counters of release 3.1: the design files
# and the bench on the patched copy
ci-crossings: crossings-tree
	for product in $(PRODUCTS); do $(MAKE) PRODUCT=$$product ECO=crossings bench || exit 1; done
