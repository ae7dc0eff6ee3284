# Hand-off netlists and constraints

source [file join [file dirname [info script]] flow.tcl]
set clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_libraries
read_db [file join $block_dir 6_final.odb]

if {$mode eq "netlist"} {
  # Write the netlist without and with the supply connections
  write_verilog [file join $handoff_dir $top.v]
  write_verilog -include_pwr_gnd [file join $handoff_dir ${top}_pg.v]
  puts "flow: wrote the netlists of $top"
} else {
  # Read the mode's constraints as sign-off reads them, with the test inputs
  # under case analysis and the drivers in place. The parasitics, sign-off's
  # extraction, go in first, so that the port budgets take their reference
  # pin from the routed tree.
  read_spef $::env(HANDOFF_SPEF)
  read_sdc_strict $::env(HANDOFF_SDC)
  write_sdc [file join $handoff_dir ${top}_$mode.sdc]
  puts "flow: wrote the $mode constraints of $top"
}
