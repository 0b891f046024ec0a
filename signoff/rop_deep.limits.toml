# Laurelwood-ROP limits of the deep-queue derivative, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.125 GHz or faster
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Configuration ring clock, 250 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Quad input from the export crossbar
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Fill from the L2 slice
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Drain to the L2 slice
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Configuration ring, 40% of its period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained pixel-target blends a clock, from the bench's workload run
[[goal]]
figure = "bench_blends_per_clock"
min = 2.0

# Worst clocks from a color-cache read issue to the write of its blended word, from the bench
[[goal]]
figure = "bench_read_to_write_worst_clocks"
max = 14

# Quads accepted from an empty queue while none can issue, before quad_ready stays low, from the bench
[[goal]]
figure = "bench_queue_held_quads"
min = 256

# Outline at 54% starting utilization, 1.5:1 tall, with 11,906.16 um2 of macros: the die that a scan cell area
# of 12,270 to 12,610 um2 gives; the exact outline is fixed with the derivative's RTL
[[goal]]
figure = "die_area_um2"
min = 46650
max = 47330
