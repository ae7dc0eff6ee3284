# Scan tile settings

set top ssm_tile

# Cells
set flavours {RVT LVT SLVT}
set macros {}
set blocks {}
set tap_cell TAPCELL_ASAP7_75t_R

# Outline
set utilization 0.58
set core_width 36.72
set core_margin {1.08 1.08 0.54 0.54}

# Pins on the north edge, west to east
set pin_layers {M5}
set pin_groups {
  feed {chunk_valid chunk_first chunk_last chunk_data* carry_in*}
  test {clk rst_n scan_en test_mode scan_in* scan_out*}
  lane {carry_valid carry_out* prod_valid prod_data*}
}

# Power grid. Straps this close hold the static drop to about 0.8% at 36 mW,
# the tile's power with every input toggling in one cycle of five, within the
# tile's 1% share. Signals stay on M5 and below, so the straps can be dense,
# and the engine routes its own signals on M6 between them.
set tap_distance 25
set m5_pitch 1.8
set m6_pitch 1.35

# Scan
set scan_chains 8
set scan_exclude {}

# Placement
set place_density 0.64

# Clock tree. Sign-off holds the edge registers within 30 ps of the mean
# arrival, and the clock slew at the registers to 60 ps at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set hold_margin 10

# Routing
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set route_adjustment 0.25
set fill_cells [fill_cells $flavours]
