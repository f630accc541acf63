# ==============================================================================
# Makefile : twfl build from RTL to routed layout and sign-off
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# The placed netlist is named ahead of the tool include, whose equivalence
# target takes it as its prerequisite.
TOP           := twfl
PNR_DIR       := build/$(TOP)/pnr
STAMPS        := build/$(TOP)/stamps
PLACE_NETLIST := $(PNR_DIR)/7_detail_place.v
PLACE_DEF     := $(PNR_DIR)/7_detail_place.def
SLICE_DEF     ?= $(PLACE_DEF)

# A stamp holds the checksum of one input and is rewritten only when that
# changes, so a stage runs again on new content, never on a new date alone.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include tools/tools.mk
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

$(PNR_DIR)/5_global_place.odb: $(call stamp,$(FLOW_COMMON) flow/global_place.tcl $(SDC) $(PNR_DIR)/4_lane_place.odb)
	$(call stage,global_place,5_global_place)

$(PNR_DIR)/6_scan_stitch.odb $(PNR_DIR)/6_scan_stitch.v &: $(call stamp,$(FLOW_COMMON) flow/scan_stitch.tcl $(PNR_DIR)/5_global_place.odb)
	$(call stage,scan_stitch,6_scan_stitch)

$(PNR_DIR)/7_detail_place.odb $(PLACE_NETLIST) &: $(call stamp,$(FLOW_COMMON) flow/detail_place.tcl $(SDC) $(PNR_DIR)/6_scan_stitch.odb)
	$(call stage,detail_place,7_detail_place)

$(PNR_DIR)/8_clock_tree.odb: $(call stamp,$(FLOW_COMMON) flow/clock_tree.tcl $(SDC) $(PNR_DIR)/7_detail_place.odb)
	$(call stage,clock_tree,8_clock_tree)

$(PNR_DIR)/9_global_route.odb: $(call stamp,$(FLOW_COMMON) flow/global_route.tcl $(SDC) $(PNR_DIR)/8_clock_tree.odb)
	$(call stage,global_route,9_global_route)

ROUTED_SPEF = $(foreach corner,slow fast,$(PNR_DIR)/$(1)_$(corner).spef)

$(PNR_DIR)/10_detail_route.odb $(call ROUTED_SPEF,10_detail_route) &: $(call stamp,$(FLOW_COMMON) flow/detail_route.tcl $(SDC) $(PNR_DIR)/9_global_route.odb)
	$(call stage,detail_route,10_detail_route)

$(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.def $(PNR_DIR)/11_eco.v $(PNR_DIR)/11_eco.spef $(call ROUTED_SPEF,11_eco) &: $(call stamp,$(FLOW_COMMON) flow/eco.tcl $(SDC) $(PNR_DIR)/10_detail_route.odb $(call ROUTED_SPEF,10_detail_route))
	$(call stage,eco,11_eco)

# Release 1.1 changes the routed layout of release 1.0, which the stages above
# rebuild as it was released: spare cells, then repair to the transition
# limits and of the reset assertion paths, decap and routing.
export LIMITS_SDC := constraints/twfl_limits.sdc

$(PNR_DIR)/12_spare_cells.odb: $(call stamp,$(FLOW_COMMON) flow/spare_cells.tcl $(PNR_DIR)/11_eco.odb)
	$(call stage,spare_cells,12_spare_cells)

$(PNR_DIR)/13_base_layer.odb $(PNR_DIR)/13_base_layer.def $(PNR_DIR)/13_base_layer.v $(PNR_DIR)/13_base_layer.spef $(call ROUTED_SPEF,13_base_layer) &: $(call stamp,$(FLOW_COMMON) flow/base_layer.tcl $(SDC) $(LIMITS_SDC) $(PNR_DIR)/12_spare_cells.odb $(call ROUTED_SPEF,11_eco))
	$(call stage,base_layer,13_base_layer)

# Release 1.2 is a metal-only change of the routed layout of release 1.1,
# which make release-1.1 rebuilds from its commit. The patch maps the change
# of the RTL onto spare cells, and the stage routes only the nets it touches.
# The stage does not read the synthesized netlist, but the patch implements
# it and sign-off proves the result against it, so a new synthesis runs the
# stage again.
RELEASE_1_1     := c2f5131f9fb9ccdc662ec2183b9a8c556faf4686
RELEASE_1_1_DIR := build/release-1.1
RELEASE_1_1_DEF := $(RELEASE_1_1_DIR)/build/$(TOP)/final/$(TOP).def
RELEASE_1_1_PNR := $(RELEASE_1_1_DIR)/build/$(TOP)/pnr
RELEASE_1_1_MD5 := 414cce43
ECO_PATCH       := eco/flag_mask.tcl
export ECO_PATCH
export START_DB     := $(RELEASE_1_1_PNR)/13_base_layer.odb
export START_CHAINS := $(RELEASE_1_1_PNR)/6_scan_stitch.chains

$(PNR_DIR)/14_metal_eco.odb $(PNR_DIR)/14_metal_eco.def $(PNR_DIR)/14_metal_eco.v $(PNR_DIR)/14_metal_eco.spef $(PNR_DIR)/14_metal_eco.chains $(call ROUTED_SPEF,14_metal_eco) &: $(call stamp,$(FLOW_COMMON) flow/metal_eco.tcl $(ECO_PATCH) $(NETLIST) $(SDC) $(LIMITS_SDC) $(RELEASE_1_1_DEF))
	$(call stage,metal_eco,14_metal_eco)

.PHONY: floorplan power-grid place-global place clock-tree route-global route eco spare-cells base-layer metal-eco
floorplan:    $(PNR_DIR)/1_floorplan.odb
power-grid:   $(PNR_DIR)/3_power_grid.odb
place-global: $(PNR_DIR)/6_scan_stitch.odb
place:        $(PNR_DIR)/7_detail_place.odb
clock-tree:   $(PNR_DIR)/8_clock_tree.odb
route-global: $(PNR_DIR)/9_global_route.odb
route:        $(PNR_DIR)/10_detail_route.odb
eco:          $(PNR_DIR)/11_eco.odb
spare-cells:  $(PNR_DIR)/12_spare_cells.odb
base-layer:   $(PNR_DIR)/13_base_layer.odb
metal-eco:    $(PNR_DIR)/14_metal_eco.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# These read the DEF in the open tool, so they hold whatever tool placed it.
.PHONY: check-floorplan check-slices layout-image
check-floorplan: $(PNR_DIR)/7_detail_place.odb
	DEF=$(PLACE_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-slices:
	DEF=$(SLICE_DEF) $(OPENROAD) -no_splash -exit scripts/check_slices.tcl

# The picture is cut to 16 colours, which keeps it near 100 kB.
layout-image: $(PNR_DIR)/7_detail_place.odb
	DEF=$(PLACE_DEF) IMAGE=$(PNR_DIR)/7_detail_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl
	$(MAGICK) $(PNR_DIR)/7_detail_place.png -colors 16 PNG8:$(PNR_DIR)/7_detail_place.png

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

FINAL_DIR   := build/$(TOP)/final
FINAL_DEF   := $(FINAL_DIR)/$(TOP).def
FINAL_GDS   := $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR := build/$(TOP)/handoff
GDS_PYTHON  ?= python3
KIT_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
GDS_MAP     := $(PLATFORM_DIR)/sg13g2.map

# The database and DEF are copied beside the GDS under the names that the
# sign-off configuration reads.
$(FINAL_GDS) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).odb &: $(call stamp,scripts/merge_gds.py $(PNR_DIR)/14_metal_eco.odb)
	@mkdir -p $(FINAL_DIR)
	cp $(PNR_DIR)/14_metal_eco.odb $(FINAL_DIR)/$(TOP).odb
	cp $(PNR_DIR)/14_metal_eco.def $(FINAL_DEF)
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

.PHONY: gds handoff routed-image floorplan-image spares-image patch-image
gds: $(FINAL_GDS)

handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/14_metal_eco.v $(HANDOFF_DIR)/$(TOP).v
	for corner in slow fast; do cp $(PNR_DIR)/14_metal_eco_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	cp $(PNR_DIR)/14_metal_eco.spef $(HANDOFF_DIR)/$(TOP)_typ.spef
	cp $(PNR_DIR)/14_metal_eco.spares.rpt $(HANDOFF_DIR)/$(TOP)_spares.txt
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    SDC=$$sdc OUT=$(HANDOFF_DIR)/$$(basename $$sdc) \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(PNR_DIR)/logs/handoff_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/handoff_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	sed '/set_driving_cell/d' $(SDC_FUNC) > $(PNR_DIR)/model_func.sdc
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
	        MODE=$$mode CORNER=$$corner SDC=$(PNR_DIR)/model_$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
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
	DEF=$(FINAL_DEF) SPARES=$(PNR_DIR)/14_metal_eco.spares.rpt IMAGE=$(FINAL_DIR)/patch.png \
	    DETAIL_IMAGE=$(FINAL_DIR)/patch_detail.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/patch_image.tcl
	for image in patch patch_detail; do \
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
# Release 1.0
# ------------------------------------------------------------------------------

# The layout of release 1.0 is rebuilt from its commit in a folder of its own,
# with the same thread count, as the start of the sign-off's frozen check.
# The folder is made anew, so that nothing of the current tree leaks in.
RELEASE_1_0        := 75f2eb9db6ccb9bad138317878d04b46e3551669
RELEASE_1_0_DIR    := build/release-1.0
RELEASE_1_0_DEF    := $(RELEASE_1_0_DIR)/build/$(TOP)/final/$(TOP).def

.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_DEF)

$(RELEASE_1_0_DEF):
	git cat-file -e $(RELEASE_1_0)^{commit} \
	    || { echo "commit $(RELEASE_1_0) of release 1.0 is not in this clone; a full clone is needed"; exit 1; }
	rm -rf $(RELEASE_1_0_DIR)
	@mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) gds TOOL_THREADS=$(TOOL_THREADS) > $(RELEASE_1_0_DIR).log 2>&1 \
	    || { tail -n 20 $(RELEASE_1_0_DIR).log; exit 1; }
	md5sum $(RELEASE_1_0_DEF)

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

# The layout of release 1.1 is rebuilt from its commit in the same way as
# release 1.0. Its DEF must match the one of the release runs of 1.1, or the
# metal-only change would not start from the base layers that were released.

.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_DEF)

$(RELEASE_1_1_DEF):
	git cat-file -e $(RELEASE_1_1)^{commit} \
	    || { echo "commit $(RELEASE_1_1) of release 1.1 is not in this clone; a full clone is needed"; exit 1; }
	rm -rf $(RELEASE_1_1_DIR)
	@mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) -C $(RELEASE_1_1_DIR) gds TOOL_THREADS=$(TOOL_THREADS) > $(RELEASE_1_1_DIR).log 2>&1 \
	    || { tail -n 20 $(RELEASE_1_1_DIR).log; exit 1; }
	md5sum $(RELEASE_1_1_DEF) | grep -q '^$(RELEASE_1_1_MD5)' \
	    || { md5sum $(RELEASE_1_1_DEF); echo "the rebuilt layout of release 1.1 differs from its release run"; exit 1; }
	md5sum $(RELEASE_1_1_DEF)

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR) $(STAMPS) $(FINAL_DIR) $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_DIR    := build/signoff-runs
SIGNOFF_FLAGS  ?=
PYTHON         ?= python3

.PHONY: test-model function early ci
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

early: $(PLACE_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_DIR)/early

# The whole sign-off starts from synthesis and rebuilds the layout to GDS and
# the hand-off views. The own checks and the sign-off command both run, and
# the target fails if either does.
.PHONY: signoff
signoff:
	rm -rf $(STAMPS) $(PNR_DIR) $(FINAL_DIR) $(HANDOFF_DIR) $(SYNTH_NETLIST) $(RELEASE_1_1_DIR)
	$(MAKE) release-1.1
	$(MAKE) handoff
	status=0; \
	$(MAKE) checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full || status=1; \
	exit $$status

# The kit's extra DRC rules are left out of the routine sign-off (the reason
# stands in the configuration). This runs the DRC check alone with them, from
# a copy of the configuration that differs in that one setting.
.PHONY: drc-extra
drc-extra: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)/drc-extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(SIGNOFF_DIR)/drc-extra/$(TOP).toml
	grep -q '^extra_rules = true$$' $(SIGNOFF_DIR)/drc-extra/$(TOP).toml
	$(SIGNOFF) run $(SIGNOFF_DIR)/drc-extra/$(TOP).toml --only drc --out $(SIGNOFF_DIR)/drc-extra/run

# The CI run: model, bench and mutants, the reset runs with the registers
# without reset scrambled, the flow through placement with its floorplan
# check, equivalence of the placed netlist, and the early sign-off.
ci: test-model function check-reset-scramble place check-floorplan equiv early
