# ==============================================================================
# checks.mk : make rules of the own sign-off checks
# ==============================================================================

CHECKS_DIR ?= build/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each check reads the files of the last stage of this build, stage 13, or
# stage 14 where a metal-only change names a patch, and builds none of them,
# so that a check can run on a layout that another run left. A missing input
# fails the check.
SCAN_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v
SCAN_CHAINS  ?= $(PNR_DIR)/$(if $(ECO),$(FINAL_STAGE),$(if $(ECO_PATCH),14_metal_eco,8_scan_stitch)).chains
CHECK_DEF    ?= $(PNR_DIR)/$(FINAL_STAGE).def
CHECK_SPEF   ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_SDC    ?= $(SDC_FUNC)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Hold cells as a share of standard cell area, from the specification
HOLD_AREA_LIMIT ?= 8.0

# Spread of the clock arrivals at the flip-flops of one clock, at each corner.
# 0.30 ns equals the distance from the mean arrival that the sign-off allows a
# register at a port, so a tree above it has lost its balance after it was
# built. From release 2.1 the routed spread keeps 5% under it.
CLOCK_SKEW_LIMIT ?= 0.285

# Routed transitions keep 5% under the limits of the constraints, 1.0 ns on
# data and 0.30 ns on clock pins, at both corners.
DATA_SLEW_LIMIT  ?= 0.95
CLOCK_SLEW_LIMIT ?= 0.285

# Fall of the AXI readies and response valids after aresetn falls, from the
# interface specification
RESET_OUTPUT_LIMIT ?= 3.0

# The periods of release 2.0, the longest that the constraints, the design
# file and the bench runs may set
CORE_PERIOD_MAX ?= 7.69
AXI_PERIOD_MAX  ?= 15.38

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

CHECK_TARGETS := check-periods check-floorplan check-pin-order check-slices-routed check-scan-shift \
                 check-xstate-rtl check-xstate-synth check-xstate-layout \
                 check-power-rules check-lanes check-stream-cases check-ring-access \
                 check-reset-scramble check-reset-scramble-synth \
                 check-hold-area check-clock-tree check-margins check-reset-arcs-tree check-reset-arcs

# Every check runs even after one has failed, each with a log of its own.
.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	        failed="$$failed $$target"; \
	    fi; \
	    printf "%-4s  %-22s %s\n" $$result $$target $(CHECKS_DIR)/$$target.log; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks: all passed."

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

.PHONY: check-periods check-pin-order check-slices-routed check-hold-area check-clock-tree check-margins check-reset-arcs-tree check-reset-arcs
check-periods: $(SYNTH_NETLIST)
	SDC="$(SDC_FUNC)" NETLIST=$(SYNTH_NETLIST) DESIGN=$(DESIGN_FILE) CONFIG=$(SIGNOFF_CONFIG) \
	    CORE_PERIOD_MAX=$(CORE_PERIOD_MAX) AXI_PERIOD_MAX=$(AXI_PERIOD_MAX) \
	    $(OPENROAD) -no_splash -exit scripts/check_periods.tcl

# The edge and order of every pin against release 2.1, which make releases
# rebuilds. The derivative has an outline of its own, so its pins stand at
# other places, and the sign-off command's frozen check of the pin order
# cannot read the layout of release 2.1 without the views of its macro.
PIN_ORDER_START ?= build/release-2.1/build/twfl/final/twfl.def

check-pin-order:
	tclsh scripts/check_pin_order.tcl $(PIN_ORDER_START) $(CHECK_DEF)

check-slices-routed:
	$(MAKE) --no-print-directory check-slices SLICE_DEF=$(CHECK_DEF)

check-hold-area:
	DEF=$(CHECK_DEF) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) \
	    $(OPENROAD) -no_splash -exit scripts/check_hold_area.tcl

# Each corner is timed in a session of its own, from its own parasitics.
check-clock-tree:
	for corner in slow fast; do \
	    DEF=$(CHECK_DEF) SPEF=$(basename $(CHECK_DEF))_$$corner.spef SDC=$(CHECK_SDC) CORNER=$$corner \
	    SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl \
	    || exit 1; \
	done

check-margins:
	for corner in slow fast; do \
	    DEF=$(CHECK_DEF) SPEF=$(basename $(CHECK_DEF))_$$corner.spef SDC=$(CHECK_SDC) CORNER=$$corner \
	    DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(OPENROAD) -no_splash -exit scripts/check_margins.tcl || exit 1; \
	done

# After the clock tree, with wires estimated from the placement. A
# functional change has no tree stage of its own, so its final layout is
# taken with estimated wires.
RESET_TREE_DEF ?= $(if $(ECO),$(CHECK_DEF),$(PNR_DIR)/10_clock_tree.def)

check-reset-arcs-tree:
	for corner in slow fast; do \
	    DEF=$(RESET_TREE_DEF) SPEF=placement SDC=$(CHECK_SDC) CORNER=$$corner \
	    RESET_OUTPUT_LIMIT=$(RESET_OUTPUT_LIMIT) $(OPENROAD) -no_splash -exit scripts/check_reset_arcs.tcl \
	    || exit 1; \
	done

# After routing, each corner reads its own extracted parasitics.
check-reset-arcs:
	for corner in slow fast; do \
	    DEF=$(CHECK_DEF) SPEF=$(basename $(CHECK_DEF))_$$corner.spef SDC=$(CHECK_SDC) CORNER=$$corner \
	    RESET_OUTPUT_LIMIT=$(RESET_OUTPUT_LIMIT) $(OPENROAD) -no_splash -exit scripts/check_reset_arcs.tcl \
	    || exit 1; \
	done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

.PHONY: check-scan-shift check-xstate-rtl check-xstate-synth check-xstate-layout
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh scripts/scan_chains.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECKS_DIR)/scan/scan_chains.svh
	$(call simulate_check,$(TB_DIR)/checks/scan_shift_tb.sv $(SCAN_NETLIST),scan_shift_tb,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan_shift.log)
	@grep -A20 '^chain ' $(CHECKS_DIR)/scan_shift.log

check-xstate-rtl: $(ECO_TREE_DEP)
	@mkdir -p $(CHECKS_DIR)
	$(call simulate_check,$(TB_DIR)/checks/xstate_tb.sv $(RTL_FILES),xstate_tb,$(TB_DIR)/checks,$(CHECKS_DIR)/xstate_rtl.log)
	@tail -n 2 $(CHECKS_DIR)/xstate_rtl.log

check-xstate-synth:
	@mkdir -p $(CHECKS_DIR)
	$(call simulate_check,$(TB_DIR)/checks/xstate_tb.sv $(SYNTH_NETLIST),xstate_tb,$(TB_DIR)/checks,$(CHECKS_DIR)/xstate_synth.log)
	@tail -n 2 $(CHECKS_DIR)/xstate_synth.log

check-xstate-layout:
	@mkdir -p $(CHECKS_DIR)
	$(call simulate_check,$(TB_DIR)/checks/xstate_tb.sv $(SCAN_NETLIST),xstate_tb,$(TB_DIR)/checks,$(CHECKS_DIR)/xstate_layout.log)
	@tail -n 2 $(CHECKS_DIR)/xstate_layout.log

# ------------------------------------------------------------------------------
# Power rules
# ------------------------------------------------------------------------------

# The runs of the testbench on the RTL with the power rule checkers bound in.
# The sign-off bench may not reach inside the design, so the rules run here.
# A run passes when the simulator exits 0, no assertion failed and the last
# line is BENCH PASS. POWER_RULE_RUNS picks runs by their plusargs.
POWER_RULE_DIR  := $(CHECKS_DIR)/power_rules
POWER_RULE_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

# The two-cycle read checkers of twfl_compact join the same runs. Their file
# is empty without the define TWFL_COMPACT.
RULE_CHECKERS := $(TB_DIR)/twfl_power_rules.sv $(TB_DIR)/twfl_read_rules.sv

.PHONY: check-power-rules
check-power-rules: $(ECO_TREE_DEP)
	@mkdir -p $(POWER_RULE_DIR)
	@test -n "$(POWER_RULE_RUNS)" || { echo "no bench run to check"; exit 1; }
	@failed=""; \
	for run in $(POWER_RULE_RUNS); do \
	    log=$(POWER_RULE_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '._').log; \
	    status=0; \
	    ( $(call simulate_check,$(TB_DIR)/twfl_tb.sv $(RULE_CHECKERS) $(RTL_FILES) $$(echo $$run | tr ',' ' '),twfl_tb,$(TB_DIR),$$log) ) > /dev/null || status=1; \
	    if [ $$status -ne 0 ] || grep -q '^ERROR' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	        result=FAIL; failed="$$failed $$run"; grep '^ERROR' $$log | sort | uniq -c | head -n 5 || true; \
	    else \
	        result=PASS; \
	    fi; \
	    echo "$$result  $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "Power rules broken in:$$failed"; exit 1; fi; \
	echo "Power rules held in every run."

# ------------------------------------------------------------------------------
# Lane counts
# ------------------------------------------------------------------------------

# Every bench run with LANES set to each count of LANE_COUNTS by the second top
# tb/checks/lane_count.sv. The products are built at 8 lanes, and above 12 the
# peak unit forms the two products of a score compare in two multipliers,
# logic that no build at 8 lanes contains. A run passes only when the bench
# has read the set count from the LANES register.
LANES_DIR   := $(CHECKS_DIR)/lanes
LANE_COUNTS ?= 16
LANE_RUNS   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

.PHONY: check-lanes
check-lanes: $(ECO_TREE_DEP)
	@mkdir -p $(LANES_DIR)
	@test -n "$(LANE_COUNTS)" || { echo "no lane count to check"; exit 1; }
	@test -n "$(LANE_RUNS)" || { echo "no bench run to check"; exit 1; }
	@failed=""; \
	for count in $(LANE_COUNTS); do \
	    for run in $(LANE_RUNS); do \
	        log=$(LANES_DIR)/lanes_$${count}_$$(echo $$run | tr -d '+' | tr '=,' '._').log; \
	        start=$$(date +%s%N); \
	        status=0; \
	        ( $(call simulate_check,$(call sim_define,TWFL_LANES=$$count) $(TB_DIR)/twfl_tb.sv $(TB_DIR)/checks/lane_count.sv $(RTL_FILES) $$(echo $$run | tr ',' ' '),twfl_tb --top lane_count,$(TB_DIR),$$log) ) > /dev/null || status=1; \
	        seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	        if [ $$status -ne 0 ] || grep -q -E '^ERROR|BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || \
	           ! grep -q -E "^run .*, LANES $$count$$" $$log; then \
	            result=FAIL; failed="$$failed $$count:$$run"; grep -E '^ERROR|BENCH FAIL|^run ' $$log | head -n 5 || true; \
	        else \
	            result=PASS; \
	        fi; \
	        printf "%-4s  LANES %-3s %-44s %3d.%d s  %s\n" $$result $$count $$run $$((seconds / 10)) $$((seconds % 10)) \
	            "$$(grep -o 'search [0-9]* cycles, limit [0-9]*' $$log | sort -k 2,2n | tail -n 1)"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "Bench runs failed with LANES set:$$failed"; exit 1; fi; \
	echo "Every bench run passed at LANES $(LANE_COUNTS)."

# ------------------------------------------------------------------------------
# Ring reads
# ------------------------------------------------------------------------------

# The searches of tests/cases/directed, one for each remainder of T modulo 4,
# each run to its end by the testbench after its short registers run. The
# search count must be the same for every remainder.
RING_READ_DIR := $(CHECKS_DIR)/ring_reads
STREAM_CASES  := $(basename $(notdir $(wildcard tests/cases/directed/stream_t*.cfg)))

.PHONY: check-stream-cases check-ring-access
check-stream-cases: $(ECO_TREE_DEP)
	@mkdir -p $(RING_READ_DIR)
	@test -n "$(STREAM_CASES)" || { echo "no directed stream case"; exit 1; }
	@failed=""; \
	for case in $(STREAM_CASES); do \
	    log=$(RING_READ_DIR)/$$case.log; \
	    status=0; \
	    ( $(call simulate_check,$(TB_DIR)/twfl_tb.sv $(RULE_CHECKERS) $(RTL_FILES) +test=registers +period_ns=$(CORE_PERIOD_MAX) +final_case=directed/$$case,twfl_tb,$(TB_DIR),$$log) ) > /dev/null || status=1; \
	    if [ $$status -ne 0 ] || grep -q '^ERROR' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	        result=FAIL; failed="$$failed $$case"; grep -E '^ERROR|BENCH FAIL' $$log | head -n 5 || true; \
	    else \
	        result=PASS; \
	    fi; \
	    echo "$$result  $$case  $$(grep -o 'search [0-9]* cycles' $$log)"; \
	done; \
	counts=$$(cat $(addprefix $(RING_READ_DIR)/,$(addsuffix .log,$(STREAM_CASES))) | grep -o 'search [0-9]* cycles' | sort -u | wc -l); \
	if [ $$counts -ne 1 ]; then echo "search count differs between the cases"; failed="$$failed count"; fi; \
	if [ -n "$$failed" ]; then echo "Directed searches failed:$$failed"; exit 1; fi

# Record reads placed against the capture writes of every ring and across the
# start of five searches, with each read's wait and data and the frozen
# record checked by the bench itself
# A failing read stops the simulator with an error, so its lines are printed
# from the log whatever the simulator's exit status.
check-ring-access: $(ECO_TREE_DEP)
	@mkdir -p $(RING_READ_DIR)
	@status=0; \
	( $(call simulate_check,$(TB_DIR)/checks/ring_access_tb.sv $(RULE_CHECKERS) $(RTL_FILES) +period_ns=$(CORE_PERIOD_MAX),ring_access_tb,$(TB_DIR),$(RING_READ_DIR)/ring_access.log) ) > /dev/null || status=1; \
	grep -E '^(case|ring|read|capture|search) |^FIGURE' $(RING_READ_DIR)/ring_access.log || true; \
	if [ $$status -ne 0 ] || grep -q '^ERROR' $(RING_READ_DIR)/ring_access.log || [ "$$(tail -n 1 $(RING_READ_DIR)/ring_access.log)" != "RING PASS" ]; then \
	    grep '^RING FAIL' $(RING_READ_DIR)/ring_access.log | head -n 10; tail -n 5 $(RING_READ_DIR)/ring_access.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Reset scramble
# ------------------------------------------------------------------------------

# The reset runs of the testbench, with every register without reset made
# unknown in one pass and random in the other at each internal reset, and a
# whole case after the last reset. The runs include the register list
# generated from the RTL under test, whose folder is searched ahead of the
# bench's own, and the committed copy must match it. The derivative's rings
# hold other registers, so its copy stands in a folder of its own.
SCRAMBLE_DIR     := $(CHECKS_DIR)/scramble
SCRAMBLE_LIST    := $(TB_DIR)/checks/$(if $(filter-out twfl,$(PRODUCT)),$(PRODUCT)/)reset_scramble_registers.svh
SCRAMBLE_RUNS    := reset_core reset_axi
SCRAMBLE_MODES   := x random
SCRAMBLE_CASE    := ag_fault
SCRAMBLE_SOURCES := -I $(SCRAMBLE_DIR) $(TB_DIR)/twfl_tb.sv $(TB_DIR)/checks/reset_scramble.sv $(RTL_FILES)

# $(call scramble_runs,SOURCES,DIR) adds each failed run to the shell's failed
define scramble_runs
	for run in $(SCRAMBLE_RUNS); do \
	    for mode in $(SCRAMBLE_MODES); do \
	        log=$(2)/$${run}_$${mode}.log; \
	        start=$$(date +%s%N); \
	        ( $(call simulate_check,$(1) +test=$$run +period_ns=$(CORE_PERIOD_MAX) +scramble=$$mode +final_case=$(SCRAMBLE_CASE),twfl_tb --top reset_scramble,$(TB_DIR),$$log) ) > /dev/null || true; \
	        seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	        if grep -q -E 'BENCH FAIL|SCRAMBLE FAIL|^ERROR' $$log || ! grep -q '^BENCH PASS' $$log || \
	           ! grep -q '^SCRAMBLE PASS' $$log; then \
	            result=FAIL; failed="$$failed $${run}_$${mode}"; \
	            grep -E 'BENCH FAIL|SCRAMBLE FAIL|^ERROR' $$log | head -n 10 || true; \
	        else \
	            result=PASS; \
	        fi; \
	        printf "%-4s  %-10s %-6s %3d.%d s  %s\n" $$result $$run $$mode $$((seconds / 10)) $$((seconds % 10)) \
	            "$$(grep '^scramble ' $$log)"; \
	    done; \
	done
endef

.PHONY: check-reset-scramble check-reset-scramble-synth
check-reset-scramble: $(ECO_TREE_DEP)
	@mkdir -p $(SCRAMBLE_DIR)
	python3 scripts/no_reset_registers.py --rtl $(RTL_FILES) $(addprefix --define ,$(RTL_DEFINES)) \
	    --output $(SCRAMBLE_DIR)/$(notdir $(SCRAMBLE_LIST))
	@failed=""; \
	if ! cmp -s $(SCRAMBLE_DIR)/$(notdir $(SCRAMBLE_LIST)) $(SCRAMBLE_LIST); then \
	    echo "$(SCRAMBLE_LIST) differs from the RTL, see $(SCRAMBLE_DIR)/$(notdir $(SCRAMBLE_LIST))"; \
	    failed="$$failed list"; \
	fi; \
	$(call scramble_runs,$(SCRAMBLE_SOURCES),$(SCRAMBLE_DIR)); \
	if [ -n "$$failed" ]; then echo "Reset scramble failed:$$failed"; exit 1; fi

# The same runs on the synthesized netlist. Its flip-flops without reset are
# those whose clear pin is tied high, found in the netlist by a script that
# also matches them bit by bit to the RTL list through the register record of
# synthesis. A mismatch fails the check, and the runs still go on.
SCRAMBLE_SYNTH_DIR     := $(CHECKS_DIR)/scramble_synth
SCRAMBLE_NETLIST       ?= $(SYNTH_NETLIST)
SCRAMBLE_RECORD        ?= $(SYNTH_DIR)/registers.tsv
SCRAMBLE_SYNTH_SOURCES := -I $(SCRAMBLE_SYNTH_DIR) $(TB_DIR)/twfl_tb.sv $(TB_DIR)/checks/reset_scramble.sv $(SCRAMBLE_NETLIST)

check-reset-scramble-synth:
	@mkdir -p $(SCRAMBLE_SYNTH_DIR)
	rm -f $(SCRAMBLE_SYNTH_DIR)/$(notdir $(SCRAMBLE_LIST))
	@failed=""; \
	python3 scripts/no_reset_cells.py --netlist $(SCRAMBLE_NETLIST) --record $(SCRAMBLE_RECORD) \
	    --rtl $(RTL_FILES) $(addprefix --define ,$(RTL_DEFINES)) --output $(SCRAMBLE_SYNTH_DIR)/$(notdir $(SCRAMBLE_LIST)) \
	    --report $(SCRAMBLE_SYNTH_DIR)/registers.rpt || failed="$$failed list"; \
	test -f $(SCRAMBLE_SYNTH_DIR)/$(notdir $(SCRAMBLE_LIST)) || exit 1; \
	$(call scramble_runs,$(SCRAMBLE_SYNTH_SOURCES),$(SCRAMBLE_SYNTH_DIR)); \
	if [ -n "$$failed" ]; then echo "Reset scramble of the netlist failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Crossing counters
# ------------------------------------------------------------------------------

# Saturation of the three crossing counters, which needs 65,536 sample sets
# at 29 cycles, about 1.9 million cycles, more than a bench run can hold.
# The run prints its counts and the seconds it took.
CROSSINGS_DIR := $(CHECKS_DIR)/crossings

# A functional change has no clock tree stage of its own, so its reset arcs
# are checked on the routed layout with extracted parasitics only.
ifneq ($(ECO),)
CHECK_TARGETS := $(filter-out check-reset-arcs-tree,$(CHECK_TARGETS)) check-crossings-saturation
endif

.PHONY: check-crossings-saturation
check-crossings-saturation: $(ECO_TREE_MARK)
	@mkdir -p $(CROSSINGS_DIR)
	@status=0; start=$$(date +%s); \
	( $(call simulate_check,$(TB_DIR)/checks/crossings_saturation.sv $(RTL_FILES) +period_ns=$(CORE_PERIOD_MAX),crossings_saturation,$(TB_DIR),$(CROSSINGS_DIR)/saturation.log) ) > /dev/null || status=1; \
	grep -E '^mode ' $(CROSSINGS_DIR)/saturation.log || true; \
	echo "simulation $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CROSSINGS_DIR)/saturation.log)" != "CROSSINGS PASS" ]; then \
	    grep '^CROSSINGS FAIL' $(CROSSINGS_DIR)/saturation.log | head -n 10; \
	    echo "CROSSINGS FAIL"; exit 1; \
	fi; \
	echo "CROSSINGS PASS"
