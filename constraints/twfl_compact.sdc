# ==============================================================================
# twfl_compact.sdc : functional mode of the derivative
# ==============================================================================

# Clocks, ports and variation are those of twfl
source constraints/twfl.sdc

# ------------------------------------------------------------------------------
# SRAM reads (clk)
# ------------------------------------------------------------------------------

# The 1024x64 macro puts its read data out 7.64 to 7.81 ns after A_CLK at
# slow with the late derate, past one 7.69 ns cycle, so every read is a
# two-cycle path (specification, section 11.3). Two assertions in
# tb/twfl_read_rules.sv check the RTL in every bench run of check-power-rules:
# no_access_after_read, no macro access at the edge after a read, which keeps
# A_DOUT stable for the second cycle, and host_bank_at_second_edge with
# search_bank_at_second_edge, each read data register loading at the second
# edge after its macro's read and never at the first. A read data register is
# a flip-flop whose D pin is on an A_DOUT net. Hold stays at the launch edge,
# where the macro's fast clock to output of 2.64 ns is checked.
set read_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
foreach macro $read_macros {
    set macro_name [get_full_name $macro]
    set read_data [get_pins -of_objects [get_nets -of_objects [get_pins $macro_name/A_DOUT*]] \
        -filter "direction == input"]
    # Two-cycle read from the macro clock to its read data registers
    set_multicycle_path 2 -setup -from [get_pins $macro_name/A_CLK] -to $read_data
    # Hold of the two-cycle read at the launch edge
    set_multicycle_path 1 -hold -from [get_pins $macro_name/A_CLK] -to $read_data
}
