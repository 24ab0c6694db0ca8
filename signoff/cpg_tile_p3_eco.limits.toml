# Petrel-CPG channel tile, three pairs, metal-only ECO rehearsal: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one tile

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% static drop budget

[routing]
top_layer = "Metal4"           # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"    # tile grid up to Metal5

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 6.667              # 150 MHz sample clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]
