# ============================================================================
# twfl_crossings.toml : twfl with the counters and mends of 3.3
# ============================================================================
include = "signoff/twfl.limits.toml"
design  = "designs/twfl_crossings.json"
patience = 3

# aclk is divided 2:1 from the source of clk, rising edges aligned
related_clocks = [["aclk", "clk"]]

# The layout folder can name a stage's copy for a power estimate while the
# flow runs (make power-estimate). Sign-off reads the final layout.
[vars]
layout = "build/twfl_crossings/final"

[files]
synth = "build/twfl_crossings/synth/twfl.v"
def   = "$layout/twfl.def"
gds   = "$layout/twfl.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/twfl.sdc", "constraints/twfl_limits.sdc"]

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

# At most 0.05 mW above the start layout, twfl 2.1 at 6.29 mW (run pnr-30),
# on the same workload, corner and period
[[goal]]
figure = "power_mw"
max    = 6.34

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
# The kit's extra rules take about an hour on one core. Like a release of
# over 10,000 cells, routine runs leave them out, and make drc-extra runs them
# alone on the closed layout (clean in runs pnr-10 and pnr-16, 862 rules).
[decks]
extra_rules = false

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
start  = "build/twfl/final/twfl.def"
keep   = ["pins", "pin_order", "outline", "placement"]

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The period check must fail on the periods of release 1.2.
[[fault]]
name    = "periods_of_release_1_2"
patch   = "tests/cases/faults/periods_release_1_2.patch"
command = "make ECO=crossings check-periods"
says    = "settings longer than the periods of release 2.0"

# The power rule checkers must fail on a macro enabled without an access, on
# operands clocked outside a search and on every gate of release 2.1 held
# open. Each fault runs the shortest run that fails and expects the message of
# its assertion. The operand faults move a value only after the search that
# the core reset run cuts short, because every other search ends with the
# broadcast tree and the lanes at rest.
[[fault]]
name    = "macro_enabled_without_access"
patch   = "tests/cases/faults/sram_enable_without_access.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "macro enabled with no read or write"

[[fault]]
name    = "lane_shift_clocked_when_idle"
patch   = "tests/cases/faults/lane_shift_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=reset_core,+period_ns=7.69"
says    = "lane operand changed outside a search"

[[fault]]
name    = "broadcast_clocked_when_idle"
patch   = "tests/cases/faults/broadcast_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=reset_core,+period_ns=7.69"
says    = "template broadcast changed outside a search"

[[fault]]
name    = "sample_registers_clocked_without_valid"
patch   = "tests/cases/faults/sample_registers_clocked_without_valid.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "sample registers changed without smp_valid"

[[fault]]
name    = "index_clocked_without_arm_or_capture"
patch   = "tests/cases/faults/index_clocked_without_arm_or_capture.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "write index clock ran without arm or capture"

[[fault]]
name    = "detector_fit_clocked_when_idle"
patch   = "tests/cases/faults/detector_fit_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "detector fit clock ran with no arm, compare or fit"

[[fault]]
name    = "sequence_clocked_outside_search"
patch   = "tests/cases/faults/sequence_clocked_outside_search.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "search sequence clock ran outside a search"

[[fault]]
name    = "peak_group_clocked_when_idle"
patch   = "tests/cases/faults/peak_group_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "peak group clock ran with no search start, group or compare"

[[fault]]
name    = "distance_job_clocked_when_idle"
patch   = "tests/cases/faults/distance_job_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "distance job clock ran with no start or job"

[[fault]]
name    = "event_fifo_clocked_when_idle"
patch   = "tests/cases/faults/event_fifo_clocked_when_idle.patch"
command = "make ECO=crossings check-power-rules POWER_RULE_RUNS=+test=registers,+period_ns=7.69"
says    = "event FIFO clock ran without push or unload"

# The lane count check must fail when the score compare of the two
# multipliers, which builds above 12 lanes, loses its adder.
[[fault]]
name    = "peak_compare_removed"
patch   = "tests/cases/faults/peak_compare_removed.patch"
command = "make ECO=crossings check-lanes LANE_RUNS=+test=workload,+period_ns=7.69"
says    = "Bench runs failed with LANES set"

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The transition limits of every mode: 1.0 ns on data and 0.30 ns on clock nets
[timing]
max_slew_ns = 1.0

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
command = "make ECO=crossings check-crossings-saturation"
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
