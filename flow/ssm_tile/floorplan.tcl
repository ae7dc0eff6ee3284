# Scan tile floorplan

source [file join [file dirname [info script]] .. common flow.tcl]
open_netlist

# Size the core for the scan netlist at the target utilization, keeping the
# width so that four tiles stand side by side in the engine's west block.
# Round the rows down, since the utilization is a floor.
set scan_area [scan_cell_area]
set rows [expr {int(floor($scan_area / $utilization / $core_width / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x [expr {$sites * $site_width}]
set core_y [expr {$rows * $row_height}]
set die_x [expr {$core_x + $margin_left + $margin_right}]
set die_y [expr {$core_y + $margin_bottom + $margin_top}]
puts [format "floorplan: %.1f um2 of cells with scan, core %.2f x %.2f um in %d rows, die %.2f x %.2f um" \
  $scan_area $core_x $core_y $rows $die_x $die_y]
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_x}] [expr {$margin_bottom + $core_y}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_layers

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Swap in scan flops before the grid and pins are made
scan_swap

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails on M1 and M2, vertical M5 straps, horizontal M6 straps
# as the block's supply pins for the engine's grid to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Place the signal pins on the north edge in groups that follow the data:
# chunk stream and carry load, then clock, reset and scan, then the lane's
# outputs, each group in bit order
set group_ports {}
set total 0
foreach {group patterns} $pin_groups {
  set ports [ordered_ports $patterns]
  lappend group_ports $ports
  incr total [llength $ports]
}
set corner_space 1.0
set group_space 1.0
set span [expr {$die_x - 2 * $corner_space - ([llength $group_ports] - 1) * $group_space}]
set x $corner_space
foreach ports $group_ports {
  set width [expr {$span * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $x [expr {$x + $width}]] -group -order
  set x [expr {$x + $width + $group_space}]
}
place_pins -hor_layers M4 -ver_layers [join $pin_layers " "]

save_stage 2_floorplan
report_stage 2_floorplan 0
