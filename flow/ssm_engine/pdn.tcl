# Engine power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic rows: rails on M1 and M2, M5 and M6 straps down to the rails, M7
# straps, and the mesh on M8 and M9 that the bumps feed. The M9 straps are the
# engine's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch \
  -offset [expr {$core_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6 by cut pitch, since the default arrays break the
# via spacing rules of V6 and V7 and the GDS check of V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply stripes, and M6 straps that lift
# them to the M7 straps. The macro grids take no halo, so that the straps of
# the logic rows run up to each macro and the last rail keeps its vias.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch \
  -offset [expr {$core_m6_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# Tiles: their M6 supply straps meet the M7 straps
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Keep the core's M6 stripes off the tiles with obstructions that last for
# the grid alone. The M6 tracks between the tiles' straps then stay free for
# signals running east and west over the tiles.
set m6_layer [[ord::get_db_tech] findLayer M6]
set tile_obstructions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    lappend tile_obstructions [odb::dbObstruction_create [ord::get_db_block] $m6_layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

# Remove each supply via that lies wholly inside a larger one of the same
# net and layers. Where an SRAM grid's M6 stripe meets the core grid's at
# the macro's edge under an M7 strap, both grids drop a via there, and
# their cuts break the V6 spacing, which the router cannot mend (run E15,
# 40 faults along u_chunk_a2's east edge).
set removed 0
foreach net_name {VDD VSS} {
  set vias [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        regexp {^via\d+_\d+} [[$box getBlockVia] getName] layers
        dict lappend vias "$layers [$box yMin] [$box yMax]" $box
      }
    }
  }
  dict for {key boxes} $vias {
    set inside {}
    foreach inner $boxes {
      foreach outer $boxes {
        if {$inner ne $outer && [$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
            && [$inner xMax] - [$inner xMin] < [$outer xMax] - [$outer xMin]} {
          lappend inside $inner
          break
        }
      }
    }
    foreach box $inside {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "floorplan: removed $removed supply vias inside larger ones"

# Remove the tiles' obstructions
foreach obstruction $tile_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Write the feed points of each rail: every M9 strap of the rail under each
# of the rail's bumps. The bumps sit on a square grid of bump_pitch per rail,
# VSS at the origin and VDD offset by half a pitch both ways. A bump that
# overhangs the die's edge or the notch still lands on the strap ends under
# it, so it feeds them at the strap's end. The points feed the static drop
# analysis (one line per bump) and the sign-off settings (one point per
# strap).
proc write_feed_points {file_base} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half [expr {$::bump_size / 2}]
  set toml [open $file_base.toml w]
  foreach {net offset} [list VSS 0.0 VDD [expr {$::bump_pitch / 2}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    set vsrc [open $file_base.$net.vsrc w]
    set points {}
    for {set x $offset} {$x - $half < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $::bump_pitch}]} {
      for {set y $offset} {$y - $half < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $::bump_pitch}]} {
        set under {}
        foreach strap $straps {
          lassign $strap x0 x1 y0 y1
          set center [expr {($x0 + $x1) / 2}]
          if {abs($center - $x) <= $half && $y + $half >= $y0 && $y - $half <= $y1} {
            lappend under [format {["M9", %.3f, %.3f]} $center [expr {min(max($y, $y0), $y1)}]]
          }
        }
        if {[llength $under]} {
          puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $::bump_size [expr {$net eq "VDD" ? 0.7 : 0.0}]]
          lappend points {*}$under
        }
      }
    }
    close $vsrc
    puts $toml "sources.$net = \[[join $points {, }]\]"
    puts "floorplan: [llength $points] feed points on $net"
  }
  close $toml
}
