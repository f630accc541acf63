# ============================================================================
# twfl_compact.toml : sign-off configuration of the derivative
# ============================================================================
include = "signoff/twfl_compact.limits.toml"
design  = "designs/twfl_compact.json"
patience = 3

# aclk is divided 2:1 from the source of clk, rising edges aligned
related_clocks = [["aclk", "clk"]]

# The layout folder can name a stage's copy for a power estimate while the
# flow runs (make power-estimate PRODUCT=twfl_compact). Sign-off reads the
# final layout.
[vars]
layout = "build/twfl_compact/final"

[files]
synth = "build/twfl_compact/synth/twfl.v"
def   = "$layout/twfl.def"
gds   = "$layout/twfl.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional SDC of the derivative sources that of twfl and adds the
# two-cycle reads of the macros.
[[mode]]
name = "func"
sdc  = ["constraints/twfl_compact.sdc", "constraints/twfl_limits.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/twfl_shift.sdc", "constraints/twfl_limits.sdc"]

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the flip-flops directly, bypassing the synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets, each released through a two-stage synchronizer of its own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload,period_ns=7.69"

# The larger macros draw more for each access while the tree and the wires
# shrink with the die: release 2.1 (6.29 mW, run pnr-27) plus 5%
[[goal]]
figure = "power_mw"
max    = 6.60

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is always 0"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As for twfl, routine runs leave out the kit's extra rules, about an hour on
# one core, and make drc-extra PRODUCT=twfl_compact runs them alone.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The transition limits of every mode: 1.0 ns on data and 0.30 ns on clock nets
[timing]
max_slew_ns = 1.0

# ----------------------------------------------------------------------------
# Faults of the two-cycle read
# ----------------------------------------------------------------------------
# The read checkers must fail on a macro accessed at the edge after a read and
# on each bank loading at the first edge, the ring access run on a capture
# write dropped from the holding register, and the directed searches on the
# early stream read taken out (design review, D1, D2 and D5).
[[fault]]
name    = "read_in_closed_cycle"
patch   = "tests/cases/faults/read_in_closed_cycle.patch"
command = "make check-power-rules PRODUCT=twfl_compact POWER_RULE_RUNS=+test=upload,+period_ns=7.69"
says    = "macro accessed at the edge after a read"

[[fault]]
name    = "host_bank_at_first_edge"
patch   = "tests/cases/faults/host_bank_at_first_edge.patch"
command = "make check-power-rules PRODUCT=twfl_compact POWER_RULE_RUNS=+test=upload,+period_ns=7.69"
says    = "host bank load not at the second edge after its read"

[[fault]]
name    = "search_bank_at_first_edge"
patch   = "tests/cases/faults/search_bank_at_first_edge.patch"
command = "make check-power-rules PRODUCT=twfl_compact POWER_RULE_RUNS=+test=reset_axi,+period_ns=7.69"
says    = "search bank load not at the second edge after its read"

[[fault]]
name    = "capture_hold_dropped"
patch   = "tests/cases/faults/capture_hold_dropped.patch"
command = "make check-ring-access PRODUCT=twfl_compact"
says    = "ag_fault ring 0 word 314 half 0"

[[fault]]
name    = "early_stream_read_removed"
patch   = "tests/cases/faults/early_stream_read_removed.patch"
command = "make check-stream-cases PRODUCT=twfl_compact"
says    = "fault record of case directed/stream_t3 differs"

# ----------------------------------------------------------------------------
# Fault of the lane count check
# ----------------------------------------------------------------------------
# The check must fail when the score compare of the two multipliers, which
# builds above 12 lanes, loses its adder.
[[fault]]
name    = "peak_compare_removed"
patch   = "tests/cases/faults/peak_compare_removed.patch"
command = "make check-lanes PRODUCT=twfl_compact LANE_RUNS=+test=workload,+period_ns=7.69"
says    = "Bench runs failed with LANES set"
