# Engine settings

set top ssm_engine

# Cells
set flavours {RVT LVT SLVT}
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set tile_master ssm_tile
set blocks [list $tile_master]
set tap_cell TAPCELL_ASAP7_75t_R

# Free the flop with an asynchronous clear in its primary flavour alone. The
# three reset synchronizers are the only flops of the RTL that need it, and
# they stay off the scan chains.
set barred_cells [concat [lsearch -all -inline -not -exact $barred_cells DFFASRHQN*] \
  DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL]

# Outline: the L's notch, the spine's least height, and the margins and
# channels. The floorplan raises the spine until the feed zone's two macro
# rows fit below the notch. A plain strip along the spine's middle holds no
# rows, so that the spine's rows hold its logic, the tiles' feed registers
# among it, at about the tile's utilization.
set notch_fraction 0.4
set core_margin 1.08
set keepout 1.08
set spine_height 12.0
set spine_plain_strip 2.70
set tile_gap_min 1.08
set macro_gap 1.08
set plain_channel 12.0
set carry_channel 3.36
set partial_channel 4.5
set pair_channel 16.2
set pin_strip 4.32
set mouth_width 11.5
set row_min_width 14.0

# Carry macros: the larger one in the west column below the partial store,
# the smaller one beside the east tiles above the spine
set carry_pair {u_carry_lo u_carry_hi}
set partial_macro u_partial

# Feed zone, west to east: a plain mouth where the chunk data enters the
# spine, channels with rows, gaps, and columns of two macros (south, north)
# with their orientation. A bank pair's macros face one channel across it,
# and the pair's capture and feeder registers sit in that channel. The first
# channel is wider by a plain pin strip beside its west macros' pins, since
# every lane's chunk data leave over that edge, and the strip keeps room for
# their escapes and the token wires.
set feed_columns {
  mouth - {}
  macros MY {u_chunk_a1 u_chunk_a0}
  strip - {}
  channel - {}
  macros R0 {u_chunk_b1 u_chunk_b0}
  gap - {}
  macros MY {u_chunk_a3 u_chunk_a2}
  channel - {}
  macros R0 {u_chunk_b3 u_chunk_b2}
}

# Lanes whose token pins gather over each channel, west to east
set channel_lanes {4 4}

# Pins
set pin_depth 0.3
set notch_pin_inset 0.096
set pin_corner_space 1.0
set south_pin_space 0.48
set token_lane_span 5.0

# Power grid. The M7 straps and the M8 and M9 mesh at 5.4 um hold the static
# drop to about 1.5% with every tile at 36 mW, within the top's 2%. The die's
# bumps above the engine are taken on a 50 um grid for each rail, with 16 um
# pads, VSS at the engine's origin and VDD half a pitch away in both axes.
set tap_distance 25
set rail_strap_pitch 5.4
set core_m6_pitch 10.8
set m7_pitch 5.4
set m7_width 0.544
set mesh_pitch 5.4
set mesh_width 1.6
set macro_strap_pitch 4.32
set bump_pitch 50.0
set bump_size 16.0

# Routing
set top_routing_layer M7
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustment 0.25
set route_adjustment_m6 0.10

# Repair slew with a margin at placement and at global route: a long net
# that its global route left just under the limit came out 10% over once
# extracted
set route_slew_margin 10

# Scan: the configuration clock's flops on a chain of their own, whose port
# the constraints name too
set scan_chains 32
set scan_cfg_chain 16
set tile_scan_chains 8

# Flops in one of the tile's chains (1,613 in eight), to balance the chains
set tile_scan_chain_length 202
set scan_exclude {}
set synchronizer_first_stage *.stage1*

# Repairs: no buffers against crosstalk, which sign-off does not time. The
# chunk data's thousand long wires drew them by the thousand.
set noise_cures 0

# Placement
set place_density 0.60
# Where global placement starts the carry words' written flags, in um: the
# first pair channel's upper half, between its pin strips
set written_flag_box {244.0 60.0 254.0 94.0}
set input_port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60

# Hold is repaired once, on the routed database, against the flow's own
# extraction, with a margin from what was measured on E27's layout without
# its hold buffers: that extraction read an endpoint's hold at most 4.9 ps
# above sign-off's (5 ps), and flat timing with the tiles read the worst hold
# 3.1 ps below sign-off's (3 ps). The rounds stop once the worst hold is
# within 1 ps of the margin.
set hold_margin 8
set hold_floor 7

# The kit's delay cells, free to the routed hold repair alone. The cell bars
# take them out with every other cell under unit drive. At the fast corner
# HB4xp67 gives about 34 ps for the area of a BUFx4 (18 ps), and HB2xp67
# 18 ps for that of a BUFx2 (13 ps), with a quarter of their input load.
# Left to the other repairs, which buffer for slew and setup, their weak
# drive would serve worse than a buffer.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The SRAMs' least lead over the token branch's earliest register at the
# slow corner, on the placement's estimate. At the fast corner the leads are
# about half, and sign-off read the chunk SRAMs' write data from the token
# branch within 8 ps of their 50 ps hold need at 1,083 endpoints of E27,
# where the SRAMs led the token branch by 7.9 ps at this step. Twenty more
# keep those paths about 10 ps clear at the fast corner.
set sram_token_clock_lead 25

# SRAM clocks: a branch of their own from the clock's root, built after the
# register tree, with a strong root buffer for its long wires, and the least
# lead over the registers' mean arrival that delay at the register tree's
# root keeps
set sram_clock_pin clk
set sram_clock_root BUFx24_ASAP7_75t_L
set sram_clock_lead 40
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_delay_step 14

# Token branch: the token port's registers on a branch of their own from the
# root, delayed until its earliest register leads the registers' mean at the
# slow corner by at most the bound. Sign-off allows 62.5 ps (5% of the
# period), and read the token lead 12.7 ps above the flow's estimate in run
# E18, so the bound keeps about 20 ps for that. The least lead keeps hold
# buffers off the token inputs, whose least delay is 0 from the mean, and
# one delay step (about 14 ps) fits between the two. The branch takes strong
# buffers only, since a BUFx4 that the builder put on its first level, from
# the root in the spine to the feed zone, took 97 ps at the fast corner on
# the global routes. The reset synchronizers behind tok_ready stay on the
# register tree.
set token_clock_root BUFx24_ASAP7_75t_L
set token_clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set token_clock_lead_max 42
set token_clock_lead_min 20
set token_clock_delays_max 24
set synchronizer_stages {*sync*.stage*}

# Fill
set fill_cells [fill_cells $flavours]
