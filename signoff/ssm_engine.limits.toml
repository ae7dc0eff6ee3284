# Engine top-level limits

kind = "block"
kit = "asap7"

# Twice the estimate of 14,000 cells of the top's own
cells = 28000

# Drop shared with the tiles, 2% here and 1% in a tile
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 1.25

# Each SRAM counts 2 mW for the drop
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0

# Compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Configuration clock, asynchronous
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Token stream from the abutting discretization block
[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Result stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register port on the configuration clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port and clock
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload after the first block's fill
[[goal]]
figure = "bench_updates_per_cycle"
min = 32

# Outline at RTL freeze: the L of 396.144 x 161.460 um less its notch of
# 158.436 x 64.530 um, whose height the SRAM rows under the notch set. The
# top's 52% utilization among the macros is the project's own figure.
[[goal]]
figure = "die_area_um2"
max = 63962
