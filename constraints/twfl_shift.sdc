# ==============================================================================
# twfl_shift.sdc : constraints of the scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports carry the 25 MHz shift clock from one source, so clk and
# aclk stay timed together.
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may bring clk and aclk to their pins up to 0.5 ns apart, either way.
# That skew is added to the uncertainty of every path between the two clocks,
# in both directions, because the crossings have no synchronizer and the
# block's timing views do not show these internal paths to the chip.
set pin_skew 0.50
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {0.25 + $pin_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold  [expr {0.05 + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan inputs selected and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Reset pins reach the flip-flops past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# Every port gets a quarter of the shift period outside the block.
set quarter [expr {0.25 * $shift_period}]

# ------------------------------------------------------------------------------
# Core domain ports (clk)
# ------------------------------------------------------------------------------

# rst_n reaches the core registers directly through the synchronizer bypass.
set core_inputs [get_ports {
    smp_valid smp_ia[*] smp_ib[*] smp_ic[*] tod_ns[*] rst_n evt_ready
    scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set_input_delay {*}$core -max $quarter $core_inputs
set_input_delay {*}$core -min 0.00     $core_inputs

set core_outputs [get_ports {
    trig_flag[*] evt_valid evt_last evt_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_output_delay {*}$core -max $quarter $core_outputs
set_output_delay {*}$core -min 0.00     $core_outputs

# ------------------------------------------------------------------------------
# AXI domain ports (aclk)
# ------------------------------------------------------------------------------

set axi_inputs [concat [get_ports {aresetn scan_in[7]}] [get_ports -filter "direction == input" s_axi_*]]
set_input_delay {*}$axi -max $quarter $axi_inputs
set_input_delay {*}$axi -min 0.00     $axi_inputs

set axi_outputs [concat [get_ports scan_out[7]] [get_ports -filter "direction == output" s_axi_*]]
set_output_delay {*}$axi -max $quarter $axi_outputs
set_output_delay {*}$axi -min 0.00     $axi_outputs
