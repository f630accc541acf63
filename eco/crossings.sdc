# ==============================================================================
# crossings.sdc : synthesis constraints of the crossing counters alone
# ==============================================================================

# The counters are synthesized as a block of their own and placed into the
# routed layouts by eco/crossings.tcl. The delays leave about half the period
# to the wires between the detectors and u_regs, which the block cannot see,
# so that the compares and the decode come out fast.

create_clock -name clk -period 7.69 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]

# ------------------------------------------------------------------------------
# Detector and threshold registers
# ------------------------------------------------------------------------------

set_input_delay -clock clk 3.50 [get_ports {level_valid[*] level_alpha[*] level_beta[*] level_zero[*]}]
set_input_delay -clock clk 3.50 [get_ports {threshold_alpha[*] threshold_beta[*] threshold_zero[*]}]

# ------------------------------------------------------------------------------
# Host request
# ------------------------------------------------------------------------------

# The request and its address, write and strobe bits come from the aclk side
# and are taken after the hold delay cells of the existing decode.
set_input_delay -clock clk 3.50 [get_ports {request write addr[*] strb[*]}]

# taken joins the D input of error_q and read_data those of rdata_q, each
# through one gate in front of the register.
set_output_delay -clock clk 3.00 [get_ports {taken read_data[*]}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
