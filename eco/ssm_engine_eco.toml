# Engine sign-off of release 1.4, the functional ECO on release 1.3's top

include = "signoff/ssm_engine.limits.toml"
design = "eco/design.json"
patience = 3

# The ECO's layout, and the patched RTL's synthesis that it must equal
[files]
synth = "build/eco/ssm_engine/1_synth.v"
def = "build/eco/ssm_engine/6_final.def"
gds = "build/eco/ssm_engine/6_final.gds"

# Release 1.3's top, as make builds it, is the ECO's start. The new
# registers are new sinks of the clock tree: u_token_feeder.decay_high on a
# token branch leaf, u_register_file.decay_error on a register tree leaf.
# The two gates of read_hold[2]'s old multiplexer lost their loads to the new
# one and were removed.
[frozen]
start = "build/ssm_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_token_feeder.decay_high*", "u_register_file.decay_error*", "_38241_", "_38238_"]
reason = "the ECO adds two registers as new clock sinks and removes the two gates of read_hold[2]'s old read multiplexer that lost their loads"

# The estimate: the cones' 138 gates and 2 registers in the patched
# synthesis, before any gate is matched to a start gate, and one cell in ten
# of them for repair buffers
[[goal]]
figure = "cells_added"
max = 154

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ssm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_engine_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "ssm_tile"
lef = "build/ssm_tile/views/ssm_tile.lef"
gds = "build/ssm_tile/6_final.gds"
lib = { slow = "build/ssm_tile/views/ssm_tile_SS.lib", typical = "build/ssm_tile/views/ssm_tile_TT.lib", fast = "build/ssm_tile/views/ssm_tile_FF.lib" }

# The constraints give every mode the budgets of the other: the scan ports
# keep half their chain's period in function mode, where case analysis holds
# scan_en and test_mode, and the stream and register ports keep their
# function budgets in shift mode, so that the resets' bound still covers the
# paths that the reset gates.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tok_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement, from the tiles' chains that the RTL joins"

# Register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop sync_bit"

# Access held from the request's rise until its acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_addr", "u_register_port.access_wdata", "u_register_port.access_write"]
reason = "address, write data and direction are loaded before the request rises and held until the acknowledge returns; the compute side reads them once the synchronized request is seen"

# Read data held from the acknowledge until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_hold"]
reason = "read data is loaded before the acknowledge rises and held until the next access; the register port takes it once the synchronized acknowledge is seen"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
reason = "configuration reset, asserted asynchronously and released through two flops on cfg_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "u_cfg_compute_reset_sync.stage1", "u_cfg_compute_reset_sync.stage2"]
reason = "compute reset, released through two flops on clk, and on cfg_clk for the register port's view of it"

# Assertion through the synchronizers' clear
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "cfg_rst_n"]
reason = "a reset asserts through the clear of its synchronizer's last flop into registers with a synchronous reset; it is held at least 40 ns, so they settle before the release, which is synchronous"

# Scan shift takes the resets from the pins
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset from its pin; the pins are held inactive while a chain shifts"

[power]
workload = "test=workload"
# Feed points: the M9 straps under each 16 um bump of the die, the bumps on a
# 50 um grid for each rail, VSS at the engine's origin and VDD half a pitch
# away in both axes. A bump that overhangs the die's edge or the notch feeds
# the strap ends under it. The floorplan writes them to feed_points.toml for this
# outline, and they must be written again if the outline moves.
sources.VDD = [
  ["M9", 32.130, 25.000], ["M9", 26.730, 25.000], ["M9", 21.330, 25.000],
  ["M9", 32.130, 75.000], ["M9", 26.730, 75.000], ["M9", 21.330, 75.000],
  ["M9", 32.130, 125.000], ["M9", 26.730, 125.000], ["M9", 21.330, 125.000],
  ["M9", 80.730, 25.000], ["M9", 75.330, 25.000], ["M9", 69.930, 25.000],
  ["M9", 80.730, 75.000], ["M9", 75.330, 75.000], ["M9", 69.930, 75.000],
  ["M9", 80.730, 125.000], ["M9", 75.330, 125.000], ["M9", 69.930, 125.000],
  ["M9", 129.330, 25.000], ["M9", 123.930, 25.000], ["M9", 118.530, 25.000],
  ["M9", 129.330, 75.000], ["M9", 123.930, 75.000], ["M9", 118.530, 75.000],
  ["M9", 129.330, 125.000], ["M9", 123.930, 125.000], ["M9", 118.530, 125.000],
  ["M9", 177.930, 25.000], ["M9", 172.530, 25.000], ["M9", 167.130, 25.000],
  ["M9", 177.930, 75.000], ["M9", 172.530, 75.000], ["M9", 167.130, 75.000],
  ["M9", 177.930, 125.000], ["M9", 172.530, 125.000], ["M9", 167.130, 125.000],
  ["M9", 231.930, 25.000], ["M9", 226.530, 25.000], ["M9", 221.130, 25.000],
  ["M9", 231.930, 75.000], ["M9", 226.530, 75.000], ["M9", 221.130, 75.000],
  ["M9", 221.130, 125.000], ["M9", 280.530, 25.000], ["M9", 275.130, 25.000],
  ["M9", 269.730, 25.000], ["M9", 280.530, 75.000], ["M9", 275.130, 75.000],
  ["M9", 269.730, 75.000], ["M9", 329.130, 25.000], ["M9", 323.730, 25.000],
  ["M9", 318.330, 25.000], ["M9", 329.130, 75.000], ["M9", 323.730, 75.000],
  ["M9", 318.330, 75.000], ["M9", 377.730, 25.000], ["M9", 372.330, 25.000],
  ["M9", 377.730, 75.000], ["M9", 372.330, 75.000],
]
sources.VSS = [
  ["M9", 7.830, 1.071], ["M9", 2.430, 1.071], ["M9", 7.830, 50.000],
  ["M9", 2.430, 50.000], ["M9", 7.830, 100.000], ["M9", 2.430, 100.000],
  ["M9", 7.830, 150.000], ["M9", 2.430, 150.000], ["M9", 56.430, 1.071],
  ["M9", 51.030, 1.071], ["M9", 45.630, 1.071], ["M9", 56.430, 50.000],
  ["M9", 51.030, 50.000], ["M9", 45.630, 50.000], ["M9", 56.430, 100.000],
  ["M9", 51.030, 100.000], ["M9", 45.630, 100.000], ["M9", 56.430, 150.000],
  ["M9", 51.030, 150.000], ["M9", 45.630, 150.000], ["M9", 105.030, 1.071],
  ["M9", 99.630, 1.071], ["M9", 94.230, 1.071], ["M9", 105.030, 50.000],
  ["M9", 99.630, 50.000], ["M9", 94.230, 50.000], ["M9", 105.030, 100.000],
  ["M9", 99.630, 100.000], ["M9", 94.230, 100.000], ["M9", 105.030, 150.000],
  ["M9", 99.630, 150.000], ["M9", 94.230, 150.000], ["M9", 153.630, 1.071],
  ["M9", 148.230, 1.071], ["M9", 142.830, 1.071], ["M9", 153.630, 50.000],
  ["M9", 148.230, 50.000], ["M9", 142.830, 50.000], ["M9", 153.630, 100.000],
  ["M9", 148.230, 100.000], ["M9", 142.830, 100.000], ["M9", 153.630, 150.000],
  ["M9", 148.230, 150.000], ["M9", 142.830, 150.000], ["M9", 207.630, 1.071],
  ["M9", 202.230, 1.071], ["M9", 196.830, 1.071], ["M9", 207.630, 50.000],
  ["M9", 202.230, 50.000], ["M9", 196.830, 50.000], ["M9", 207.630, 100.000],
  ["M9", 202.230, 100.000], ["M9", 196.830, 100.000], ["M9", 207.630, 150.000],
  ["M9", 202.230, 150.000], ["M9", 196.830, 150.000], ["M9", 256.230, 1.071],
  ["M9", 250.830, 1.071], ["M9", 245.430, 1.071], ["M9", 256.230, 50.000],
  ["M9", 250.830, 50.000], ["M9", 245.430, 50.000], ["M9", 256.230, 95.930],
  ["M9", 250.830, 95.930], ["M9", 245.430, 95.930], ["M9", 304.830, 1.071],
  ["M9", 299.430, 1.071], ["M9", 294.030, 1.071], ["M9", 304.830, 50.000],
  ["M9", 299.430, 50.000], ["M9", 294.030, 50.000], ["M9", 304.830, 95.930],
  ["M9", 299.430, 95.930], ["M9", 294.030, 95.930], ["M9", 353.430, 1.071],
  ["M9", 348.030, 1.071], ["M9", 342.630, 1.071], ["M9", 353.430, 50.000],
  ["M9", 348.030, 50.000], ["M9", 342.630, 50.000], ["M9", 353.430, 95.930],
  ["M9", 348.030, 95.930], ["M9", 342.630, 95.930],
]
