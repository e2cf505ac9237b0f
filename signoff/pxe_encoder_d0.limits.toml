# Revision D0: the derivative for 2560x1600 display heads, with four 1024x64 tile-state banks
# in its own outline. It keeps every clock, port budget and bar of the first revision, the
# refinement rates of revision B0 and the power goal of revision C0. It does not include the
# first revision's limits file, whose outline goal is the smaller die of five 512x64 banks.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "clk_net"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "budget_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_detect_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_plane_cycles"
max = 48

[[goal]]
figure = "bench_decision_cycles"
max = 7

# RATE OF REVISION B0, kept by D0
[[goal]]
figure = "bench_refine1_subblock_cycles"
max = 72

[[goal]]
figure = "bench_refine2_subblock_cycles"
max = 96

[[goal]]
figure = "bench_sweep_refine_subblock_cycles"
max = 96

[[goal]]
figure = "bench_sweep_detect_pixels_per_cycle"
min = 1.172

[[goal]]
figure = "bench_refine1_tile_cycles"
max = 320

# RATE ON THE LARGE DISPLAY
# One-plane refinement passes, start to start, on a 2560x1600 display (80 x 50 tiles) whose
# changed tiles all lie in its first 12 tile rows: at most B0's bound on its own display. The
# figure is the slowest window of 96 passes over at least the first 1,920 passes after the
# region's bases (every tile refined twice), with a budget event every 200 clk_net cycles, so
# that it takes in the steady state.
[[goal]]
figure = "bench_large_refine1_tile_cycles"
max = 320

# POWER
# Total power at the typical corner on the bench's workload run, as for revision C0 (70.50 mW).
[[goal]]
figure = "power_mw"
max = 90.0

# OUTLINE
# At most the die that 3:2 and 53% starting utilization give with D0's seven macros
# (1,293,751 um2) and revision C0's synthesized cell area plus 5% (1,186,700 um2), with the
# first revision's core margins: about 2,690 x 1,812 um. The outline from D0's own first
# synthesis lies at or below it.
[[goal]]
figure = "die_area_um2"
max = 4875000
