# Block views read as the level above reads them

set block $::env(VIEW_BLOCK)
set top ${block}_scratch

if {$::env(VIEW_STEP) eq "place"} {
  # Read the abstract beside the technology, and one timing view to link
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIBERTY)
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    error "view_read: no master $block after reading $::env(VIEW_LEF)"
  }
  set layers {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  puts "view_read: master $block, [$master getType], [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  puts "view_read: [llength [$master getMTerms]] pins, shapes on $layers"
  puts "view_read: obstructions on [dict keys $obstructed]"

  # Place one instance in a scratch design twice its size
  read_verilog $::env(VIEW_WRAPPER)
  link_design $top
  set design [ord::get_db_block]
  $design setDieArea [odb::Rect 0 0 [expr {2 * [$master getWidth]}] [expr {2 * [$master getHeight]}]]
  set x [ord::dbu_to_microns [expr {[$master getWidth] / 2}]]
  set y [ord::dbu_to_microns [expr {[$master getHeight] / 2}]]
  place_inst -name u_block -location [list $x $y] -status FIRM
  set inst [$design findInst u_block]
  set box [$inst getBBox]
  set open 0
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      incr open
    }
  }
  puts "view_read: placed u_block at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]],\
    box to [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]], [$inst getPlacementStatus],\
    [llength [$inst getITerms]] pins, $open signal pins without a net"
  if {$open} {
    error "view_read: $open pins of u_block are on no net"
  }
} else {
  # Read one timing view alone
  read_liberty $::env(VIEW_LIBERTY)
  set cells [get_lib_cells -quiet */$block]
  if {[llength $cells] != 1} {
    error "view_read: [llength $cells] cells $block in $::env(VIEW_LIBERTY)"
  }
  set cell [lindex $cells 0]
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict incr directions [get_property $pin direction]
    puts "view_read: pin [get_name $pin] [get_property $pin direction]"
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  puts "view_read: cell [get_full_name $cell], pins $directions"
  puts "view_read: arcs $roles"
  report_lib_cell [get_full_name $cell] > $::env(VIEW_REPORT)
}
puts "view_read: done"
