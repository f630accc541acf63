# ============================================================================
# twfl_compact_crossings.toml : twfl_compact with the counters and mends of 3.3
# ============================================================================
include = "signoff/twfl_compact.limits.toml"
design  = "designs/twfl_compact_crossings.json"
patience = 3

# aclk is divided 2:1 from the source of clk, rising edges aligned
related_clocks = [["aclk", "clk"]]

# The layout folder can name a stage's copy for a power estimate while the
# flow runs (make power-estimate PRODUCT=twfl_compact). Sign-off reads the
# final layout.
[vars]
layout = "build/twfl_compact_crossings/final"

[files]
synth = "build/twfl_compact_crossings/synth/twfl.v"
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

# At most 0.05 mW above the start layout, twfl_compact 3.0 at 6.24 mW (run
# pnr-30), on the same workload, corner and period
[[goal]]
figure = "power_mw"
max    = 6.29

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
# Frozen against the start layout
# ----------------------------------------------------------------------------
# The counters go in as a functional change of the routed layout of the
# start release, which make rebuilds with its DEF checksum. Pins, their
# order, the outline and the place of every start cell stay. Plain fill is
# the only kind of cell that the change removes.
# The mends of release 3.2 take spare cells of that layout, which stay in
# place, and the held arrival of release 3.3 adds cells on plain fill only,
# so the table holds for both as it is.
[frozen]
start  = "build/twfl_compact/final/twfl.def"
keep   = ["pins", "pin_order", "outline", "placement"]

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
command = "make ECO=crossings PRODUCT=twfl_compact check-power-rules POWER_RULE_RUNS=+test=upload,+period_ns=7.69"
says    = "macro accessed at the edge after a read"

[[fault]]
name    = "host_bank_at_first_edge"
patch   = "tests/cases/faults/host_bank_at_first_edge.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-power-rules POWER_RULE_RUNS=+test=upload,+period_ns=7.69"
says    = "host bank load not at the second edge after its read"

[[fault]]
name    = "search_bank_at_first_edge"
patch   = "tests/cases/faults/search_bank_at_first_edge.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-power-rules POWER_RULE_RUNS=+test=reset_axi,+period_ns=7.69"
says    = "search bank load not at the second edge after its read"

[[fault]]
name    = "capture_hold_dropped"
patch   = "tests/cases/faults/capture_hold_dropped.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-ring-access"
says    = "ag_fault ring 0 word 314 half 0"

[[fault]]
name    = "early_stream_read_removed"
patch   = "tests/cases/faults/early_stream_read_removed.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-stream-cases"
says    = "fault record of case directed/stream_t3 differs"

# ----------------------------------------------------------------------------
# Fault of the lane count check
# ----------------------------------------------------------------------------
# The check must fail when the score compare of the two multipliers, which
# builds above 12 lanes, loses its adder.
[[fault]]
name    = "peak_compare_removed"
patch   = "tests/cases/faults/peak_compare_removed.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-lanes LANE_RUNS=+test=workload,+period_ns=7.69"
says    = "Bench runs failed with LANES set"

# ----------------------------------------------------------------------------
# Faults of the crossing counters
# ----------------------------------------------------------------------------
# Each patch goes on top of the patched copy. A clear that loses to a count
# at the same edge and a threshold that applies one compare late must fail
# the register run of the bench, and a count that wraps past 65,535 the own
# saturation run.
[[fault]]
name  = "crossings_clear_loses"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/crossings_clear_loses.patch"
fails = "bench"

[[fault]]
name  = "crossings_threshold_late"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/crossings_threshold_late.patch"
fails = "bench"

[[fault]]
name    = "crossings_wrap"
build   = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/crossings_wrap.patch"
command = "make ECO=crossings PRODUCT=twfl_compact check-crossings-saturation"
says    = "CROSSINGS FAIL"

# ----------------------------------------------------------------------------
# Faults of the mends of release 3.2
# ----------------------------------------------------------------------------
# Each patch goes on top of the patched copy and undoes one mend or a part
# of one, and the
# bench must fail on it.
[[fault]]
name  = "operand_writes_while_waiting"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/operand_writes_while_waiting.patch"
fails = "bench"

[[fault]]
name  = "operand_writes_at_job_start"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/operand_writes_at_job_start.patch"
fails = "bench"

[[fault]]
name  = "de_busy_without_record"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/de_busy_without_record.patch"
fails = "bench"

[[fault]]
name  = "double_ahead_of_fault"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/double_ahead_of_fault.patch"
fails = "bench"

[[fault]]
name  = "stale_write_issued"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/stale_write_issued.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Fault of the mend of release 3.3
# ----------------------------------------------------------------------------
# A computation that reads the arrival when it starts, as in release 3.2,
# must fail the bench.
[[fault]]
name  = "arrival_read_at_start"
build = "make ECO=crossings crossings-tree && patch -d build/crossings/tree -p1 < tests/cases/faults/arrival_read_at_start.patch"
fails = "bench"
