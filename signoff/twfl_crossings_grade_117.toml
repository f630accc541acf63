# ============================================================================
# twfl_crossings_grade_117.toml : the 130 MHz layout at the periods of release 1.2
# ============================================================================
# The layout of the 130 MHz grade serves the 117.5 MHz grade too. This run
# times it at 8.51 and 17.02 ns, in every mode at the slow and the fast
# corner, with the files and limits of the main configuration, and measures
# its power on the workload at 8.51 ns for the integration notes. Only its
# timing and power checks are run.
include = "signoff/twfl.limits.toml"
design  = "designs/twfl_crossings.json"
patience = 3

related_clocks = [["aclk", "clk"]]

[files]
synth = "build/twfl_crossings/synth/twfl.v"
def   = "build/twfl_crossings/final/twfl.def"
gds   = "build/twfl_crossings/final/twfl.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/twfl.sdc", "constraints/twfl_limits.sdc"]
vars = { GRADE_CORE_PERIOD = "8.51", GRADE_AXI_PERIOD = "17.02" }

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
# Power
# ----------------------------------------------------------------------------
[power]
workload = "+test=workload +period_ns=8.51"

[timing]
max_slew_ns = 1.0
