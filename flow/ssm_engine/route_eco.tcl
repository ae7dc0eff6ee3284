# Engine ECO on the routed database

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
if {[info exists ::env(PNR_ECO_HOOKS)] && $::env(PNR_ECO_HOOKS) ne ""} {
  source $::env(PNR_ECO_HOOKS)
}
set clock_tree_built 1
open_stage 5_route
read_spef [file join $block_dir 5_route.spef]
read_constraints
report_stage 5_2_route_eco_before

# Repair slew and hold on the extracted wires, in rounds that each route the
# changed nets and extract again. Nets that the global router led round the
# crowded spine came out up to 2.2 times their placement length, past what
# the repairs on the estimates and the global routes had buffered for (run
# E18: 170 pins over the limit at sign-off). Hold is repaired here alone:
# this extraction read hold within 4.9 ps of sign-off's at every endpoint of
# E27's layout without its hold buffers, where the placement's estimate was
# up to 17 ps off and the global routes' up to 34 ps.
# Twelve rounds: the eighth of run E39 still left one pin over the limit.
set eco_rounds 12
set slew_split_buffer BUFx4_ASAP7_75t_R

# Extract the wires and read them back, then the constraints, so that the
# port budgets count from the register nearest the mean on the extracted
# tree. Read before the extraction, they counted from a register 14 ps after
# the mean at the fast corner, and the token inputs' hold read 13 ps better
# than sign-off's (run E28).
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::block_dir 5_2_route_eco.spef]
  write_spef $spef
  read_spef $spef
  read_constraints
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
    if {$from == [llength $family] - 1} {
      lappend ::largest_driven $name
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

# Buffer halfway along the routed wire of each net over the slew limit whose
# driver is already the largest of its kind. The first macro column leaves
# such a net no M6 track across it: in run E39 one net, from a BUFx24 to a
# buffer 47 um west across the column, ran 233 um round the column's lower
# end, and it was the one pin over the limit that eight rounds left (0.350 ns
# against 0.32 at sign-off's slow corner). A buffer at the midpoint of its
# pins, over the column, was legalised 22.5 um away, and the next round's
# repair buffered the net again on its placement length (run E40). The new
# buffer therefore goes to the point of the wire farthest from both the
# driver and the farthest load, which lies halfway along a detour too.
set largest_driven {}
proc split_largest_driven {} {
  set block [ord::get_db_block]
  set split 0
  foreach name $::largest_driven {
    set net [$block findNet $name]
    set wire [$net getWire]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
      }
    }
    if {$driver eq "" || $wire eq "NULL"} {
      continue
    }
    set far {}
    set reach -1
    foreach iterm [$net getITerms] {
      set place [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $place 0] - [lindex $driver 0]) + abs([lindex $place 1] - [lindex $driver 1])}]
      if {![$iterm isOutputSignal] && $distance > $reach} {
        set reach $distance
        set far $place
      }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set best -1
    while {[$shapes next $shape]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set score [expr {min(abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]),
                           abs($x - [lindex $far 0]) + abs($y - [lindex $far 1]))}]
      if {$score > $best} {
        set best $score
        set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    set length [ord::dbu_to_microns [$wire getLength]]
    insert_buffer -buffer_cell $::slew_split_buffer -net [get_nets $name] -location $point \
      -buffer_name split_slew -net_name split_slew
    puts [format "eco: net %s, %.1f um of wire, buffered at (%.1f, %.1f) um" $name $length {*}$point]
    incr split
  }
  set ::largest_driven {}
  puts "eco: buffered $split nets halfway whose drivers were already the largest"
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

# Make the port buffer of each token data input that comes within the hold
# margin the smallest delay cell that clears it. These inputs' least delay is 0 from the registers'
# mean while the token branch leads it by only 10 to 22 ps at the fast
# corner, and sign-off read 565 of the 960 within the margin without hold
# buffers (run E28). HB4xp67 gives about 40 ps more than the buffer,
# where the hold repair took three or four buffers an input (run E32), and
# these inputs keep 480 ps of setup slack at the slow corner (E27).
proc delay_token_port_buffers {} {
  set changed 0
  foreach port [get_ports tok_data*] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] ne $::input_port_buffer} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[get_property $output slack_min] >= $::hold_margin} {
        continue
      }
      foreach delay_cell $::hold_cells {
        replace_cell $cell $delay_cell
        if {[get_property $output slack_min] >= $::hold_margin} {
          break
        }
      }
      incr changed
    }
  }
  puts "eco: $changed token data port buffers made delay cells"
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

  # Hold every cell that the edits left as it was, so that only new and
  # resized cells move to legal sites. Free, the legaliser moved their
  # neighbours aside too: the first round of run E38 added 225 cells and
  # resized about 820, and routed 2,862 nets again.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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

  set markers [file join $::report_dir 5_2_route_eco.drc.rpt]
  detailed_route -output_drc $markers \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
    -verbose 1

  # Where markers remain, route every signal net again from its guides, as
  # the routing stage did on the whole layout without a fault. Rounds of E29
  # to E38 that routed only the changed nets ended with 13 to 161 faults,
  # which the extraction refuses: the new wires found no tracks between the
  # wires kept in place, on M6 over the first macro column in E38, and a
  # second pass from those wires did not clear them (E37, E38).
  if {[file size $markers] > 0} {
    set nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
    puts "eco: round $round left faults, routing all $nets signal nets again"
    detailed_route -output_drc $markers \
      -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
      -verbose 1
    if {[file size $markers] > 0} {
      detailed_route -output_drc $markers \
        -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
        -verbose 1
    }
  }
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
  if {$slew_faults == 0 && $hold >= $::hold_floor} {
    break
  }
  edit_round $round {
    upsize_slew_drivers
    split_largest_driven
    repair_design -slew_margin $::route_slew_margin
    if {[worst_slack -min] < $::hold_floor} {
      unset_dont_use $::hold_cells
      delay_token_port_buffers
      repair_timing -hold -hold_margin $::hold_margin {*}[tool_options routed_hold_repair]
      set_dont_use $::hold_cells
    }
  }
}

# Save the repaired layout
extract_routes
save_stage 5_2_route_eco
puts [format "eco: %d pins over the slew limit and hold %.1f ps after the ECO" [sta::max_slew_violation_count] [worst_slack -min]]
report_stage 5_2_route_eco
report_engine_figures 5_2_route_eco
