# twfl_compact: the fault locator with three 1024x64 ring macros, limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                     # 36 mV of 1.2 V on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51                    # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 17.02                   # 58.75 MHz, divided 2:1 from the same source
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Ports in functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]               # adjacent acquisition block

[[timing.port]]
name = ["tod_ns"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["trig_flag", "evt_valid", "evt_last", "evt_data"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["evt_ready"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.4]               # far fabric, of the 17.02 ns AXI period
output_ns = [0.0, 9.4]

# Scan ports in every mode, and all ports in scan shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency of the sustained testbench
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 9

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "search_overhead_cycles"
value = "bench_max_search_cycles - 98304 / bench_lanes"
max = 208

# Outline: the smaller strip of the derivative, 1.6:1, at most 2,940,000 um2
# (the 52% rule on the cells and three 1024x64 macros gives about 2.90 mm2)
[[goal]]
figure = "die_area_um2"
max = 2940000
