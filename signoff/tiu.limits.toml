# tiu: the feeder top with its SRAMs and the row of tiles

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling of twice the 18,000-cell estimate
cells = 36000

[limits]
# 3% per rail, shared with the tile level
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeregfile_64x64 = 3.0

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode, both directions of each interface

[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# AXI4-Lite register access on cfg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Sustained workload: 32 rays against a 64-triangle strip
[[goal]]
figure = "bench_batch_cycles"
max = 272

# Outline at RTL freeze: ten tiles at 58% and the top region at 52% starting utilization,
# with their channels and the east strip, about 74,500 um2
[[goal]]
figure = "die_area_um2"
max = 78000
