# ==============================================================================
# synth.tcl : gatesyn script, RTL to flat SG13G2 netlist
# ==============================================================================

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first Liberty sets the units.
read_liberty $::env(STD_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STD_LEF) $::env(SRAM_LEF)

# Cells kept out of the logic. Clock gates appear only where the RTL places
# them, scan flops and delay cells are added by the flow, and the rest are
# physical cells.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlygate4sd*
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the netlist pairs with
# the RTL register by register in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Defines of the design file, such as the derivative's TWFL_COMPACT
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$rtl_files

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates that the RTL places stay, also where their enable is constant.
# They are found by their GCLK pins, since a ref_name query warns before
# registers have cells.
set gate_outputs [get_pins -quiet -hierarchical */GCLK]
if {[llength $gate_outputs]} {
    set_dont_touch [get_cells -of_objects $gate_outputs]
}

# Inferred gates get their SCE pin tied low. The scan step must move it to
# scan_en, or registers behind them will not shift.
if {$::env(SYNTH_CLOCK_GATING)} {
    set_dont_use -unless_named sg13g2_slgcp_1
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist         -flat $out/$top.v
write_register_record -flat $out/registers.tsv
write_cell_counts     -netlist $out/$top.v -top $top $out/cell_counts.rpt

report_results                        > $out/results.rpt
report_estimate -path_count 4         > $out/estimate.rpt
report_checks -group_path_count 20    > $out/checks.rpt
report_check_types -violators         > $out/check_types.rpt
report_cell_usage -flat               > $out/cell_usage.rpt
report_self_check                     > $out/self_check.rpt

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

# Logic cells leave out buffers and ties, which placement removes and rebuilds.
set counts [dict create total 0 macros 0 registers 0 clock_gates 0 buffers 0 ties 0]
set cell_area 0.0
set report [open $out/cell_counts.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] || $cell eq "cells"} {
        continue
    }
    dict incr counts total $count
    switch -glob $cell {
        RM_*           { dict incr counts macros $count; continue }
        sg13g2_*df*    { dict incr counts registers $count }
        sg13g2_*lgcp*  { dict incr counts clock_gates $count }
        sg13g2_buf_*   { dict incr counts buffers $count }
        sg13g2_tie*    { dict incr counts ties $count }
    }
    set cell_area [expr {$cell_area + $area}]
}
close $report

set logic [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/cells.rpt w]
puts $summary [format "%-16s %10s" "netlist" $out/$top.v]
puts $summary [format "%-16s %10d" "total cells" [dict get $counts total]]
puts $summary [format "%-16s %10d" "logic cells" $logic]
puts $summary [format "%-16s %10d" "registers" [dict get $counts registers]]
puts $summary [format "%-16s %10d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-16s %10d" "buffers" [dict get $counts buffers]]
puts $summary [format "%-16s %10d" "ties" [dict get $counts ties]]
puts $summary [format "%-16s %10d" "macros" [dict get $counts macros]]
puts $summary [format "%-16s %10.1f" "cell area um2" $cell_area]
close $summary
