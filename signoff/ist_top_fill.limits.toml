# Pitlochry-IST, flat top level with the block's own fill (release 2.2), 120 MHz grade: the specification's limits, with the kit's density rules
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 instances with 16 descriptors. This ceiling is
# twice that, since synthesis settings alone move the count by about half.
cells = 62000

[limits]
# 2% per rail at 1.25 times full-load power. Static drop is linear in current,
# so the bar at the workload's own power is 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
# Full load: streaming at full shift rate while the packet port loads the next
# pattern set. Power and drop are taken over that window of the run.
workload = "test=full_load"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[timing]
# Longest bound on a crossing or an asynchronous input: under the shortest
# destination period (clk_core, 8.333 ns).
max_delay_ns = 8.0

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Ports in functional and capture modes
[[timing.port]]
name = ["ch*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["core*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["pkt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["timebase_tick"]
modes = ["func", "capture"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Test ports and clocks in functional and capture modes
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, against the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one shift of all 128 channels per clock, sustained across bank
# boundaries, over a full-load window that crosses at least two of them.
[[goal]]
figure = "bench_shift_stall_cycles"
max = 0

[[goal]]
figure = "bench_stream_shifts"
min = 3072

# Outline fixed at RTL freeze: 2132.16 x 1651.86 um, where the scan-inserted
# cells take 56% of the area that the macros and their halos leave free.
[[goal]]
figure = "die_area_um2"
max = 3522030

# Tapeout view: the kit's density rules hold inside the block after its fill.
[decks]
density = true
