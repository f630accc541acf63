# ==============================================================================
# twfl.sdc : constraints of the functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# aclk is divided 2:1 from the source of clk, with rising edges aligned. The two
# are timed together on purpose, because every path between them is a held
# four-phase transfer or an internal reset that must meet half the AXI period.
set core_period 7.69
set axi_period  15.38

# The timing run of this layout at the periods of release 1.2 sets both
# periods in its own sign-off configuration.
if {[info exists ::GRADE_CORE_PERIOD] && [info exists ::GRADE_AXI_PERIOD]} {
    set core_period $::GRADE_CORE_PERIOD
    set axi_period  $::GRADE_AXI_PERIOD
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period  [get_ports aclk]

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

# The reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# The flow may set ::scan_enable_free to 1, so that scan paths get hold repair
# in this mode too. Sign-off leaves it unset.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Scan muxes held on the functional inputs
    set_case_analysis 0 [get_ports scan_en]
}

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

# ------------------------------------------------------------------------------
# Acquisition and trip interface (clk)
# ------------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_ia[*] smp_ib[*] smp_ic[*]}]
set_input_delay {*}$core -max 3.40 $sample_inputs
set_input_delay {*}$core -min 0.00 $sample_inputs

set_input_delay {*}$core -max 4.25 [get_ports tod_ns[*]]
set_input_delay {*}$core -min 0.00 [get_ports tod_ns[*]]

set_output_delay {*}$core -max 3.80 [get_ports trig_flag[*]]
set_output_delay {*}$core -min 0.00 [get_ports trig_flag[*]]

# ------------------------------------------------------------------------------
# Event stream (clk)
# ------------------------------------------------------------------------------

set event_outputs [get_ports {evt_valid evt_last evt_data[*]}]
set_output_delay {*}$core -max 3.80 $event_outputs
set_output_delay {*}$core -min 0.00 $event_outputs

set_input_delay {*}$core -max 3.80 [get_ports evt_ready]
set_input_delay {*}$core -min 0.00 [get_ports evt_ready]

# ------------------------------------------------------------------------------
# AXI4-Lite slave (aclk)
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 9.40 $axi_inputs
set_input_delay  {*}$axi -min 0.00 $axi_inputs
set_output_delay {*}$axi -max 9.40 $axi_outputs
set_output_delay {*}$axi -min 0.00 $axi_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on aclk. Each gets a quarter of its
# period outside the block.
set core_quarter [expr {0.25 * $core_period}]
set axi_quarter  [expr {0.25 * $axi_period}]

set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $core_quarter $core_test_inputs
set_input_delay {*}$core -min 0.00          $core_test_inputs
set_input_delay {*}$axi  -max $axi_quarter  [get_ports scan_in[7]]
set_input_delay {*}$axi  -min 0.00          [get_ports scan_in[7]]

set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $core_quarter $core_test_outputs
set_output_delay {*}$core -min 0.00          $core_test_outputs
set_output_delay {*}$axi  -max $axi_quarter  [get_ports scan_out[7]]
set_output_delay {*}$axi  -min 0.00          [get_ports scan_out[7]]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and aresetn are asynchronous and reach only two-stage synchronizers
# here, rst_n at the first stage's data input and aresetn at the clear pins of
# both stages of the AXI port reset. The zero input delays only name a clock,
# so that those endpoints count as constrained.
set_input_delay 0.00 -clock clk  [get_ports rst_n]
set_input_delay 0.00 -clock aclk [get_ports aresetn]

# Asynchronous reset wire, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the reset edge at any time, so hold is not checked
set_false_path -hold -from [get_ports rst_n]

# Asynchronous reset wire to the clear pins, bounded to one AXI period in the
# recovery check
set_max_delay $axi_period -ignore_clock_latency -from [get_ports aresetn]
# The synchronizer takes the reset edge at any time, so removal is not checked
set_false_path -hold -from [get_ports aresetn]
