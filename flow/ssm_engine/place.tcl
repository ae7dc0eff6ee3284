# Engine placement

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] token_registers.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 2_floorplan
set block [ord::get_db_block]

# Buffer every port, as the electrical check asks. The inputs take a plain
# buffer of the primary flavour rather than the fastest one: every input's
# least delay is 0 against the registers' mean clock arrival, and the
# stream's 960 inputs would otherwise each need hold buffers.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs

# Return the register and the inverters or buffers that drive a tile pin
# alone, or nothing where the register drives more than this pin
proc tile_pin_drivers {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return {}
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $cells
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Fix each tile's feed registers beside the tile pins they drive, in the
# spine, for global placement. Left free, the placer kept the 960 chunk
# data registers beside the capture registers in the pair channels, and
# every chunk bit then climbed to the first channel's upper end and ran
# west along the notch, which overflowed there at global routing (run E11).
set feed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set orient [$inst getOrient]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(chunk_data|carry_in)} $name]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$orient eq "MX"} {
      set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$keepout + 0.5}]]}]
    } else {
      set y [expr {[$box yMax] + [ord::microns_to_dbu [expr {$keepout + 0.5}]]}]
    }
    foreach cell [tile_pin_drivers $iterm] {
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend feed_cells $cell
    }
  }
}
puts "place: fixed [llength $feed_cells] feed registers and their inverters beside the tile pins"

# Fix the carry words' written flags in the first pair channel's upper half,
# beside the sequencer, for global placement. Left free, the placer drew the
# 256 flags and their read multiplexer into the corner beside the notch, by
# the upper carry macro, and the global routes overflowed at the spine's east
# end and the channel's mouth, which their neighbours cross (run E51).
set flags [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match {u_scan_sequencer.written*} [$inst getName]] ? $inst : [continue]}
}]]
set flag_columns 8
set flag_rows [expr {([llength $flags] + $flag_columns - 1) / $flag_columns}]
lassign $written_flag_box flag_x0 flag_y0 flag_x1 flag_y1
set index 0
foreach flag $flags {
  set column [expr {$index % $flag_columns}]
  set row [expr {$index / $flag_columns}]
  set x [expr {$flag_x0 + ($flag_x1 - $flag_x0) * ($column + 0.5) / $flag_columns}]
  set y [expr {$flag_y0 + ($flag_y1 - $flag_y0) * ($row + 0.5) / $flag_rows}]
  $flag setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $flag setPlacementStatus FIRM
  lappend feed_cells $flag
  incr index
}
puts "place: fixed [llength $flags] written flags in the first pair channel"

# Place for timing, leaving the netlist to the repairs below. Buffering
# during placement, before the chains and the tiles' pins are settled,
# left about a third more buffers in the spine.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Free the feed registers for legalization
foreach cell $feed_cells {
  $cell setPlacementStatus PLACED
}

# Stitch the chains by location, through the tiles' own chains
stitch_engine_chains $scan_chains $scan_cfg_chain $tile_scan_chains $tile_scan_chain_length

# Repair slew, load and fanout, the scan enable's tree among them. Nets
# within the routes' slew margin are buffered here too, where placement
# makes room for the buffers: added on the global routes, 676 buffers tipped
# the incremental route into a full one that overflowed (run E43).
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin
detailed_placement

# Repair setup on the placement; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
report_engine_figures 3_place
check_timed 3_place
check_supplies 3_place
