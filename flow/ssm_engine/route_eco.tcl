# Engine ECO on the routed database

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
set clock_tree_built 1
open_stage 5_route
read_spef [file join $block_dir 5_route.spef]
report_stage 5_2_route_eco_before

# Repair slew, and hold where it came too near, on the extracted wires, in
# rounds that each route the changed nets and extract again. Nets that the
# global router led round the crowded spine came out up to 2.2 times their
# placement length, past what the repairs on the estimates and the global
# routes had buffered for (run E18: 170 pins over the limit at sign-off).
# The routed wires also left 1.1 ps of hold at sign-off on a scan path in the
# lane sums (run E20), against the 10 ps that the earlier steps keep for flat
# timing with the tiles.
set eco_rounds 8
set hold_floor 5

# Extract the wires and read them back
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::block_dir 5_2_route_eco.spef]
  write_spef $spef
  read_spef $spef
}

# Upsize the buffer or inverter that drives each net still over the slew
# limit on its extracted wire, keeping the wire. The router leads some short
# nets far round the spine's crowded east end: in run E21 a BUFx2 that the
# repair had placed 30 um from its load drove 246 um of wire, and each round
# of repair buffered such a net for its placement length again.
proc upsize_slew_drivers {} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
    INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  # Read the violators and their limits from the timer's report
  set file [file join $::report_dir 5_2_route_eco.slew.txt]
  report_check_types -max_slew -violators > $file
  set nets {}
  set limits {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      dict set nets $net 1
      dict set limits $net [expr {$limit * (1.0 - $::route_slew_margin / 100.0)}]
    }
  }
  close $channel
  set upsized 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
      continue
    }
    set family [lsearch -all -inline $sizes $kind*]
    set from [lsearch $family $kind$size]
    if {$from < 0} {
      continue
    }
    foreach bigger [lrange $family [expr {$from + 1}] end] {
      replace_cell $cell ${bigger}_$flavour
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= [dict get $limits $name]} {
        break
      }
    }
    incr upsized
  }
  puts "eco: upsized $upsized drivers of [dict size $nets] nets over the slew limit"
}

# Upsize the buffer that drives each output port across a long wire. The
# timing model lumps that wire into the output pin, and the flow's
# extraction and sign-off's differ most where a weak driver meets a long
# wire. The register port's outputs came 10.0 ps above sign-off's hold slack
# at the slow corner in their models, and 6.9 ps with this (runs E23, E25).
proc upsize_output_buffers {} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
  set upsized 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < $::output_wire_reach} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]
          && [lsearch $sizes $size] >= 0 && $size ne [lindex $sizes end]} {
        replace_cell [get_cells [$inst getName]] [lindex $sizes end]_$flavour
        incr upsized
      }
    }
  }
  puts "eco: upsized $upsized output buffers"
}

# Run one round of edits on the routed database, then route the changed
# nets, fill the rows again and extract
proc edit_round {round edits} {
  set block [ord::get_db_block]

  # Note each cell's place and master
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  eval $edits
  detailed_placement
  check_placement

  # Remove the wires of every net on a new, moved or resized cell, whose
  # pins may now lie elsewhere, so that the router draws them again
  set touched {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $added cells added, [dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc [file join $::report_dir 5_2_route_eco.drc.rpt] \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
    -verbose 1
  filler_placement $::fill_cells
  check_placement
  extract_routes
}

# Upsize the output buffers first
set output_wire_reach 20.0
edit_round 0 upsize_output_buffers

# Repair slew and hold
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set slew_faults [sta::max_slew_violation_count]
  set hold [worst_slack -min]
  puts [format "eco: round %d, %d pins over the slew limit and hold %.1f ps on the extracted wires" $round $slew_faults $hold]
  if {$slew_faults == 0 && $hold >= $hold_floor} {
    break
  }
  edit_round $round {
    upsize_slew_drivers
    repair_design -slew_margin $::route_slew_margin
    if {[worst_slack -min] < $::hold_margin} {
      repair_timing -hold -hold_margin $::hold_margin
    }
  }
}

# Save the repaired layout
extract_routes
save_stage 5_2_route_eco
puts [format "eco: %d pins over the slew limit and hold %.1f ps after the ECO" [sta::max_slew_violation_count] [worst_slack -min]]
report_stage 5_2_route_eco
report_engine_figures 5_2_route_eco
