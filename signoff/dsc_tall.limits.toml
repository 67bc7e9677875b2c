# Die-shift compensator, portrait outline, limits from the specification

kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at the targets' corner, with each SRAM at its planned power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

# Source stream, west edge
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Run commands, north edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Pixel port, east edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# APB and status, south edge
[[timing.port]]
name = ["apb_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port during scan shift at 200 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput and fixed latency, from the testbench's own figures
[[goal]]
figure = "bench_pixels_per_cycle"
min = 32

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Portrait outline for a head slot 168 um wide and 252 um tall: 46% starting utilization at about 2:3 gives the die area of the base outline
[[goal]]
figure = "die_area_um2"
max = 41750
