# Engine floorplan

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]

open_netlist
set block [ord::get_db_block]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Return the one hard instance that the RTL names, flattened or not
proc hard_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set path [$inst getName]
    if {$path eq $name || [string match "$name.*" $path] || [string match "$name/*" $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] hard instances match $name"
  }
  return [lindex $found 0]
}

proc hard_size {name} {
  master_size [[[hard_instance $name] getMaster] getName]
}

# Macros sit on the M4 track pitch in y, so that their pins meet the tracks,
# and on the site and M5 pitches in x. Tiles sit on the M5 pitch in x for
# their pins.
set x_grid 0.432
set y_grid 0.048
set track_pitch 0.048
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size fakeram7_64x256] ram_width ram_height
lassign [hard_size [lindex $carry_pair 0]] carry_lo_width carry_lo_height
lassign [hard_size [lindex $carry_pair 1]] carry_hi_width carry_hi_height

# Raise the spine until the feed zone's two macro rows fit below the notch
set feed_rows [list [snap_up $core_margin $y_grid]]
lappend feed_rows [snap_up [expr {[lindex $feed_rows 0] + $ram_height + $macro_gap}] $y_grid]
set feed_top [expr {[lindex $feed_rows 1] + $ram_height}]
set lower_y $core_margin
while 1 {
  set upper_y [snap_up [expr {$lower_y + $tile_height + $spine_height}] $row_height]
  set die_height [expr {$upper_y + $tile_height + $core_margin}]
  set notch_y [snap_up [expr {(1.0 - $notch_fraction) * $die_height}] $row_height]
  if {$feed_top + $core_margin <= $notch_y} {
    break
  }
  set spine_height [expr {$spine_height + $row_height}]
}

# Stack the west column: the larger carry macro at the bottom and the
# partial store at the top, both with their pins facing the tiles. The
# partial store is turned half round, so that its clock pin, at the far end
# of its pin row, lies next to the rows below it. The gap
# between them and the rows beside the carry macro hold the result FIFO
# beside the result pins.
set west_x [snap_up $core_margin $x_grid]
set west_width [expr {max($carry_lo_width, $ram_width)}]
set carry_top [snap_up [expr {$core_margin + $carry_lo_height}] $y_grid]
set partial_y [expr {floor(($die_height - $core_margin - $ram_height) / $y_grid) * $y_grid}]

# Fit the strip between the east tiles and the notch to the smaller carry
# macro, with a plain channel on either side of it: widen its pin channel
# beside the tiles up to a plain channel first, since that adds no rows,
# and then the gaps between tile columns, which lengthen the spine's rows.
# The feed zone follows the tiles east, column by column.
set tiles_west [snap_up [expr {$west_x + $west_width + $partial_channel}] $track_pitch]
set tile_gap [snap_up $tile_gap_min $track_pitch]
while 1 {
  set tiles_east [expr {$tiles_west + 4 * $tile_width + 3 * $tile_gap}]
  set x [expr {$tiles_east + $keepout}]
  set feed_x {}
  set pin_strips {}
  foreach {kind orientation names} $feed_columns {
    switch $kind {
      channel { set x [expr {$x + $pair_channel - 2 * $keepout}] }
      strip {
        lappend pin_strips $x [expr {$x + $pin_strip}]
        set x [expr {$x + $pin_strip}]
      }
      mouth { set x [expr {$x + $mouth_width - 2 * $keepout}] }
      gap { set x [expr {$x + $macro_gap - 2 * $keepout}] }
      macros {
        set x [snap_up [expr {$x + $keepout}] $x_grid]
        lappend feed_x $x
        set x [expr {$x + $ram_width + $keepout}]
      }
    }
  }
  set die_width [snap_up [expr {$x + $core_margin}] $x_grid]
  set notch_x [snap_up [expr {(1.0 - $notch_fraction) * $die_width}] $site_width]
  set strip [expr {$notch_x - $tiles_east}]
  set carry_space [expr {max($carry_channel, $strip - $carry_hi_width - $plain_channel)}]
  if {$strip >= $carry_space + $carry_hi_width + $keepout && $carry_space <= $plain_channel} {
    break
  }
  set tile_gap [expr {$tile_gap + $track_pitch}]
}
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), spine %.2f um, tile gap %.3f um, carry channel %.3f um, mouth %.3f um" \
  $die_width $die_height $notch_x $notch_y $spine_height $tile_gap $carry_space [expr {[lindex $feed_x 0] - $tiles_east}]]

# Cut the L: the die less its north-east corner, the core inset by the margin
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set margin $core_margin
set core_outline [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $core_site -die_area $die_outline -core_area $core_outline
source [file join $platform_dir openRoad make_tracks.tcl]
set_layers

# Place the tiles: column k holds lane 2k above the spine, mirrored so that
# its pins face the spine, and lane 2k+1 below it
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane / 2}]
  set x [expr {$tiles_west + $column * ($tile_width + $tile_gap)}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [[hard_instance u_tile$lane] getName] -location [list $x $upper_y] -orientation MX
  } else {
    place_macro -macro_name [[hard_instance u_tile$lane] getName] -location [list $x $lower_y] -orientation R0
  }
}

# Place the west column, and the smaller carry macro in the strip above the
# spine's east end, its pins facing a channel along the east tiles
lassign $carry_pair carry_lo carry_hi
place_macro -macro_name [[hard_instance $carry_lo] getName] -location [list $west_x $core_margin] -orientation MY
place_macro -macro_name [[hard_instance $partial_macro] getName] -location [list $west_x $partial_y] -orientation R180
place_macro -macro_name [[hard_instance $carry_hi] getName] \
  -location [list [snap_up [expr {$tiles_east + $carry_space}] $x_grid] [snap_up [expr {$notch_y + $core_margin}] $y_grid]] \
  -orientation R0

# Place the feed zone's macro columns, two macros each, south then north
set index 0
foreach {kind orientation names} $feed_columns {
  if {$kind ne "macros"} {
    continue
  }
  foreach name $names y $feed_rows {
    place_macro -macro_name [[hard_instance $name] getName] -location [list [lindex $feed_x $index] $y] \
      -orientation $orientation
  }
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around every tile and macro, with the keep-out, and drop the
# pieces left in channels, which are too short to hold taps
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width $row_min_width

# Clear the rows that cross a box, keeping the pieces beside it that are
# long enough for taps
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set box_x0 [ord::microns_to_dbu $x0]
  set box_y0 [ord::microns_to_dbu $y0]
  set box_x1 [ord::microns_to_dbu $x1]
  set box_y1 [ord::microns_to_dbu $y1]
  set min_piece [ord::microns_to_dbu $::row_min_width]
  set cleared 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $box_y1 || [$box yMax] <= $box_y0 || [$box xMin] >= $box_x1 || [$box xMax] <= $box_x0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    incr cleared
    set west_count [expr {($box_x0 - $x) / $step}]
    if {$west_count * $step >= $min_piece} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_count $step
    }
    set skip [expr {($box_x1 - $x + $step - 1) / $step}]
    set east_count [expr {$count - $skip}]
    if {$east_count * $step >= $min_piece} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $step}] $y $orient $direction $east_count $step
    }
  }
  return $cleared
}

# Clear the plain strip along the spine's middle, across the tile columns
set spine_middle [expr {($lower_y + $tile_height + $upper_y) / 2}]
set strip_bottom [expr {$core_margin + round(($spine_middle - $spine_plain_strip / 2 - $core_margin) / $row_height) * $row_height}]
set strip_top [expr {$strip_bottom + $spine_plain_strip}]
set cleared [clear_rows $tiles_west $strip_bottom $tiles_east $strip_top]
puts [format "floorplan: plain strip from %.2f to %.2f um across the tiles, %d rows cleared" $strip_bottom $strip_top $cleared]

# Clear each pin strip beside the macros' pin edge in a channel, from the
# south margin to the notch. The strip carries the token wires down from the
# notch edge and the macro pins' escapes, which crowded that edge when cells
# stood beside it (run E12).
foreach {x0 x1} $pin_strips {
  set cleared [clear_rows $x0 0 $x1 $notch_y]
  puts [format "floorplan: plain pin strip from x %.2f to %.2f um, %d rows cleared" $x0 $x1 $cleared]
}

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width $row_min_width

# Swap in scan flops before the grid is made, and read the constraints again,
# whose exceptions named the flops that the swap replaced
scan_swap
read_constraints

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Spread pins evenly along one edge, each on a track of its layer, taking
# the layers in turn. Pins under the notch stand back from it, since the
# router takes the notch for an obstruction and holds line ends clear of it. M4 and M5 tracks start at 12 nm and repeat every 48 nm,
# M7 tracks start at 16 nm and repeat every 64 nm.
proc place_edge_pins {names layers edge from to fixed} {
  set count [llength $names]
  set pitch [expr {($to - $from) / max(1, $count - 1)}]
  set half [expr {$::pin_depth / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}} $layer] offset track width
    set along [expr {$from + $index * $pitch}]
    set along [expr {$offset + $track * round(($along - $offset) / $track)}]
    switch $edge {
      south { set location [list $along $half]; set size [list $width $::pin_depth] }
      notch { set location [list $along [expr {$fixed - $half - $::notch_pin_inset}]]; set size [list $width $::pin_depth] }
      west { set location [list $half $along]; set size [list $::pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Token pins in lane order along the notch's lower edge, each channel's
# lanes gathered over it on M5 and M7 in turn, with the handshake ahead of
# the data, so that the token wires drop straight into the channel
proc channel_centres {} {
  set centres {}
  set strip_width 0.0
  set x [expr {$::tiles_east + $::keepout}]
  set index 0
  foreach {kind orientation names} $::feed_columns {
    switch $kind {
      strip {
        set x [expr {$x + $::pin_strip}]
        set strip_width $::pin_strip
      }
      channel {
        lappend centres [expr {$x - $::keepout - $strip_width + ($::pair_channel + $strip_width) / 2}]
        set x [expr {$x + $::pair_channel - 2 * $::keepout}]
        set strip_width 0.0
      }
      mouth { set x [expr {$x + $::mouth_width - 2 * $::keepout}] }
      gap { set x [expr {$x + $::macro_gap - 2 * $::keepout}] }
      macros {
        set x [expr {[lindex $::feed_x $index] + $::ram_width + $::keepout}]
        incr index
      }
    }
  }
  return $centres
}
set token_data [ordered_ports {tok_data*}]
set lane_bits [expr {[llength $token_data] / 8}]
set from [expr {$notch_x + $pin_corner_space}]
set lane 0
foreach centre [channel_centres] lanes $channel_lanes {
  set names [lrange $token_data [expr {$lane * $lane_bits}] [expr {($lane + $lanes) * $lane_bits - 1}]]
  if {$lane == 0} {
    set names [concat {tok_valid tok_ready} $names]
  }
  set span [expr {$lanes * $token_lane_span}]
  set from [expr {max($from, $centre - $span / 2)}]
  set to [expr {min($die_width - $pin_corner_space, $from + $span)}]
  place_edge_pins $names {M5 M7} notch $from $to $notch_y
  set from [expr {$to + 1.0}]
  incr lane $lanes
}

# Result pins on the west edge beside the result FIFO, between the carry
# macros and the partial store
set result_pins [concat {res_valid res_ready} [ordered_ports {res_data*}]]
place_edge_pins $result_pins M4 west [expr {$carry_top + $keepout + 1.0}] [expr {$partial_y - $keepout - 1.0}] 0

# Clocks, resets, test controls and the register port in the middle of the
# south edge, under the spine's middle where the tree starts; scan data pins
# spread west and east of them in chain order. These pins lie under the
# lower tiles, which block M1 to M5 and carry their supply straps on M6, so
# they are on M7, which crosses the tiles to the spine.
set middle [expr {$tiles_west + 2 * $tile_width + 1.5 * $tile_gap}]
set control_pins [concat {cfg_clk cfg_rst_n rst_n clk scan_en test_mode} [ordered_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]]
set control_width [expr {([llength $control_pins] - 1) * $south_pin_space}]
set clock_offset [expr {[lsearch $control_pins clk] * $south_pin_space}]
set control_from [expr {$middle - $clock_offset}]
place_edge_pins $control_pins M7 south $control_from [expr {$control_from + $control_width}] 0
set scan_pins {}
foreach input [ordered_ports {scan_in*}] output [ordered_ports {scan_out*}] {
  lappend scan_pins $input $output
}
set half_count [expr {[llength $scan_pins] / 2}]
place_edge_pins [lrange $scan_pins 0 [expr {$half_count - 1}]] M7 south [expr {$west_x + $pin_corner_space}] \
  [expr {$control_from - 2.0}] 0
place_edge_pins [lrange $scan_pins $half_count end] M7 south [expr {$control_from + $control_width + 2.0}] \
  [expr {$tiles_east - $pin_corner_space}] 0

# Write the bumps' feed points for the drop analysis
write_feed_points [file join $block_dir feed_points]

save_stage 2_floorplan
report_stage 2_floorplan
report_engine_figures 2_floorplan
