# Engine top-level sign-off

include = "signoff/ssm_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ssm_engine/1_synth.v"
def = "build/ssm_engine/6_final.def"
gds = "build/ssm_engine/6_final.gds"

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
reason = "compute reset, released through two flops on clk, and on cfg_clk for the register port's acknowledge, which it drops at once"

# The register port's view of the compute reset
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_cfg_compute_reset_seen.stage1"]
reason = "the compute reset enters a two-flop synchronizer on cfg_clk as a level, so that the register port's handshake sees it change, in assertion as in release, only at cfg_clk edges"

# Assertion through the synchronizers' clear
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = [
  "u_register_file.u_request_sync.stage1", "u_register_file.u_request_sync.stage2", "u_register_file.ack_level",
  "u_register_file.enable", "u_register_file.clear_pending", "u_register_file.block_len", "u_register_file.chan_base",
  "u_register_file.chan_count", "u_register_file.config_error", "u_register_file.decay_error", "u_register_file.reload",
  "u_register_file.blocks", "u_register_file.blocks_open",
  "u_token_feeder.ready_q", "u_token_feeder.write_valid", "u_token_feeder.fill_pass", "u_token_feeder.fill_beat",
  "u_token_feeder.pass_last_beat", "u_token_feeder.pass_clear",
  "u_scan_sequencer.bank_full", "u_scan_sequencer.reader_active", "u_scan_sequencer.reader_pass",
  "u_scan_sequencer.reader_beat", "u_scan_sequencer.read_valid", "u_scan_sequencer.read_first",
  "u_scan_sequencer.credit_count", "u_scan_sequencer.carry_pending", "u_scan_sequencer.carry_read_valid",
  "u_scan_sequencer.stage_valid", "u_scan_sequencer.written",
  "u_chunk_reader.access_valid", "u_chunk_reader.capture_valid", "u_chunk_reader.chunk_valid",
  "u_lane_sum.stage_valid", "u_partial_store.beat", "u_partial_store.pending_valid", "u_partial_store.total_valid",
  "u_bf16_round.magnitude_valid", "u_bf16_round.round_valid",
  "u_result_fifo.count", "u_result_fifo.head_valid", "u_result_fifo.popped", "u_result_fifo.popped_last",
  "u_result_fifo.push_valid", "u_result_fifo.read_pointer", "u_result_fifo.return_valid", "u_result_fifo.write_pointer",
  "u_tile*.rst_n",
]
reason = "the compute reset asserts through the clear of its synchronizer's last flop into registers with a synchronous reset, the tiles' included; it is held at least 40 ns, so they settle before the release, which is synchronous"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_register_port.request", "u_register_port.done", "u_register_port.cfg_rdata"]
reason = "the configuration reset asserts through the clear of its synchronizer's last flop into the register port's registers, which have a synchronous reset; it is held at least four cfg_clk cycles, so they settle before the release, which is synchronous"

# Block settings loaded at a block start
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_token_feeder.pass_channel", "u_register_file.previous_channel"]
reason = "the compute reset gates tok_ready, which enables the load of these registers at a block start; they take no reset, and the first block after a reset loads each before it is read (it takes CHAN_BASE, so previous_channel is not read for it)"

# SRAM enables held off in reset
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_chunk_*.u_macro.ce_in", "u_chunk_*.u_macro.we_in", "u_chunk_*.u_macro.addr_in", "u_partial.u_macro.ce_in",
  "u_partial.u_macro.we_in", "u_carry_*.u_macro.ce_in", "u_carry_*.u_macro.we_in"]
reason = "the compute reset gates every SRAM enable off at once, since the flip-flops behind them are unknown until the reset has acted, and the chunk address follows the gated write enable; an access that the reset's first edge cuts short can leave one word corrupt, and no word written before a compute reset is read after it: the carry states read as zero until written again, the chunk buffers and the partial store are written before they are read"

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
