# Scan tile limits

kind = "block"
kit = "asap7"

# Twice the estimate of 24,000 cells
cells = 48000

# Drop shared with the top level, 1% here and 2% there
[limits]
ir_drop_pct = 1.0

# Tile metal is M1 to M6, supply included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at 58% utilization, the die that the frozen RTL's placed cells
# fill to 58% at the core (2,659.4 um2)
[[goal]]
figure = "die_area_um2"
max = 2660
