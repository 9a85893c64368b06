# tiu_tile: the intersection tile, hardened once and placed in one row at the top

kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the 25,000-cell estimate
cells = 50000

[limits]
# 3% per rail, shared with the top level
ir_drop_pct = 1.5

[routing]
# M7 belongs to the top, M8 and M9 to the top's power grid
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 58% starting utilization with the clock corridor, about 5,250 um2
[[goal]]
figure = "die_area_um2"
max = 5500
