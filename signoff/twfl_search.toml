# ============================================================================
# twfl_search.toml : power and static drop during one search
# ============================================================================
# The product's own sign-off configuration, with the power window narrowed to
# the busy span of one search of the workload, the block's peak for the
# chip's grid. make power-search simulates the workload, writes that window
# and runs the power and drop checks alone. The figures therefore come from
# the same layout, files, modes and workload as the product's sign-off.
name    = "${product}_search"
include = ["signoff/${product}.toml", "$window"]

[vars]
product = "twfl"
window  = "build/twfl/search/window_1.toml"
