# ==============================================================================
# twfl_limits.sdc : transition limits of every mode
# ==============================================================================

# Data transitions are held to 1.0 ns, about an eighth of the core period at
# the slow corner, so that a stage's delay depends on its cell more than on
# its wire. Clock nets are held to 0.30 ns, below the 0.38 ns that the SRAM
# clock pins allow at the slow corner.
set_max_transition 1.00 [current_design]
set_max_transition 0.30 -clock_path [all_clocks]
