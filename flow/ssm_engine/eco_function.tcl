# Functional ECO on the routed top

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] token_registers.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source $::env(ECO_CONES)
set clock_tree_built 1

# Open release 1.3's final database
puts "flow: $block functional ECO on $::env(ECO_START)"
read_libraries
read_db $::env(ECO_START).odb
read_constraints
set_layers
read_spef $::env(ECO_START).spef
set db_block [ord::get_db_block]
set db [ord::get_db]
report_stage eco_before

# Note each start cell's place and master, and the token port registers
set start_cells {}
foreach inst [$db_block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set token_registers {}
foreach name [dict keys [token_port_registers]] {
  dict set token_registers [[$db_block findInst $name] getName] 1
}

# Take the fill out and open the global routes for changes
remove_fillers
global_route -start_incremental

# Nets whose pins change, to be routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)[0-9a-z]+_ASAP7_75t_} [[$inst getMaster] getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the net at the head of a buffer chain: the one that a port or a
# cell other than a buffer drives
proc root_net {net} {
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Return every net that carries a root net's signal through buffers. A port's
# own net is left out where a buffer follows it, so that each port keeps its
# single buffer.
proc signal_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[llength [$root getBTerms]] && [llength $nets] > 1} {
    set nets [lrange $nets 1 end]
  }
  return $nets
}

# Return the function of a cell, its master less drive and flavour
proc cell_function {master_name} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

# New registers, as scan flip-flops under their synthesis names
set new_registers {}
foreach register $eco_cone_registers {
  lassign $register name master kind pins
  if {$kind eq "new"} {
    set twin [scan_twin $master]
    if {$twin eq ""} {
      error "eco: register $name has no scan twin of $master"
    }
    set inst [odb::dbInst_create $db_block [$db findMaster $twin] $name]
    set output [odb::dbNet_create $db_block "eco_[string map {\\ {} [ _ ] _ $ _} $name]_qn"]
    [$inst findITerm QN] connect $output
    lappend new_registers $inst
    puts "eco: register $name added as $twin"
  } elseif {[$db_block findInst $name] eq "NULL"} {
    error "eco: changed register $name is not in the start database"
  }
}

# Resolve a cone's reference to the root net of an existing signal, or to
# a gate of the cones that is not yet built
set gate_nets {}
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    port {
      set bterm [$::db_block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    pin {
      set inst [$::db_block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block "eco_[string map {\\ {} [ _ ] _ $ _ . _} $name]_$pin"]
        [$inst findITerm $pin] connect $net
      }
      return [root_net $net]
    }
    net {
      if {[dict exists $::gate_nets $name]} {
        return [dict get $::gate_nets $name]
      }
      return ""
    }
  }
  error "eco: unknown reference $reference"
}

# Find a start gate of the same function whose inputs carry the same signals
proc matching_gate {master_name inputs} {
  set function [cell_function $master_name]
  lassign [lindex $inputs 0] first_pin first_root
  foreach net [signal_nets $first_root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne $first_pin || [cell_function [[$inst getMaster] getName]] ne $function
          || ![dict exists $::start_cells [$inst getName]]} {
        continue
      }
      set same 1
      foreach input $inputs {
        lassign $input pin root
        set other [[$inst findITerm $pin] getNet]
        if {$other eq "NULL" || [root_net $other] ne $root} {
          set same 0
          break
        }
      }
      if {$same} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Build the cones gate by gate, inputs first, reusing each start gate that
# already computes the same signal
set pending $eco_cone_cells
set new_gates {}
set reused 0
while {[llength $pending]} {
  set waiting {}
  foreach cell $pending {
    lassign $cell name master pins
    set inputs {}
    set output_name ""
    set ready 1
    foreach {pin reference} $pins {
      set mterm [[$db findMaster $master] findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output_name [lindex $reference 1]
        set output_pin $pin
        continue
      }
      set root [resolve $reference]
      if {$root eq ""} {
        set ready 0
        break
      }
      lappend inputs [list $pin $root]
    }
    if {!$ready} {
      lappend waiting $cell
      continue
    }
    set existing ""
    if {[llength $inputs]} {
      set existing [matching_gate $master $inputs]
    }
    if {$existing ne ""} {
      dict set gate_nets $output_name [root_net $existing]
      incr reused
      continue
    }
    set inst [odb::dbInst_create $db_block [$db findMaster $master] $name]
    set output [odb::dbNet_create $db_block $output_name]
    [$inst findITerm $output_pin] connect $output
    foreach input $inputs {
      lassign $input pin root
      [$inst findITerm $pin] connect $root
      touch $root
    }
    dict set gate_nets $output_name $output
    lappend new_gates $inst
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco: [llength $waiting] cone gates wait on inputs that nothing builds"
  }
  set pending $waiting
}
puts "eco: [llength $new_gates] gates added, $reused taken from the start database"

# Connect the registers' inputs, and remove the old cone of each changed
# register wherever it loses its last load
set dead_roots {}
foreach register $eco_cone_registers {
  lassign $register name master kind pins
  set inst [$db_block findInst $name]
  foreach {pin reference} $pins {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend dead_roots $old
    }
    set net [resolve $reference]
    if {$net eq ""} {
      error "eco: input $pin of $name is not built"
    }
    connect $inst $pin $net
  }
}

proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue [lmap net $dead_roots { $net getName }]
while {[llength $queue]} {
  set net [$db_block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] gates removed without loads: [join $removed {, }]"

# Place each new cell at the mean of the start cells that it connects to,
# the new cells' places given by a few rounds of the same rule
set new_cells [concat $new_registers $new_gates]
proc cell_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc neighbour_points {inst points} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set ends [list [driver_iterm $net]]
    } else {
      set ends {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend ends $other
        }
      }
    }
    foreach other $ends {
      if {$other eq "NULL"} {
        continue
      }
      set neighbour [$other getInst]
      if {[dict exists $points [$neighbour getName]]} {
        lappend found [dict get $points [$neighbour getName]]
      } elseif {[$neighbour isPlaced]} {
        lappend found [cell_point $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $found
}

# The new registers go first, to the start cell of their own cone nearest
# the mean of that cone's start cells, so that each lands among the logic
# that it serves and does not drift toward the other register. The mean of
# the token registers alone lies over a macro (run E42).
proc cone_leaves {inst} {
  set leaves {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[dict exists $::start_cells [$source getName]]} {
        lappend leaves [cell_point $source]
      } elseif {![[$source getMaster] isSequential]} {
        lappend queue $source
      }
    }
  }
  return $leaves
}

set points {}
set fixed_points {}
foreach inst $new_registers {
  set leaves [cone_leaves $inst]
  if {![llength $leaves]} {
    error "eco: the cone of [$inst getName] reads no start cell"
  }
  set x 0.0
  set y 0.0
  foreach point $leaves {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set mean [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
  set reach inf
  foreach point $leaves {
    set distance [expr {abs([lindex $point 0] - [lindex $mean 0]) + abs([lindex $point 1] - [lindex $mean 1])}]
    if {$distance < $reach} {
      set reach $distance
      dict set points [$inst getName] $point
    }
  }
  dict set fixed_points [$inst getName] 1
  puts [format "eco: %s placed at the start cell nearest the mean of %d start cells of its cone" [$inst getName] [llength $leaves]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $fixed_points [$inst getName]]} {
      continue
    }
    set found [neighbour_points $inst $points]
    if {[llength $found]} {
      set x 0.0
      set y 0.0
      foreach point $found {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set points [$inst getName] [list [expr {$x / [llength $found]}] [expr {$y / [llength $found]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $points [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $points [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Take each input of a new gate from the net of its signal whose driver lies
# nearest, so that a load on a buffered signal joins the branch beside it
proc nearest_net {root point} {
  set best $root
  set reach inf
  foreach net [signal_nets $root] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set place [list [$box xMin] [$box yMin]]
    } else {
      set place [cell_point [$driver getInst]]
    }
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$distance < $reach} {
      set reach $distance
      set best $net
    }
  }
  return $best
}

set moved_inputs 0
foreach inst [concat $new_cells [lmap register $eco_cone_registers { $db_block findInst [lindex $register 0] }]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set root [root_net $net]
    set best [nearest_net $root [cell_point $inst]]
    if {$best ne $net} {
      connect $inst [[$iterm getMTerm] getName] $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs inputs taken from a nearer branch of their signal"

# Clock and scan each new register from its nearest flip-flop of the same
# clock branch: decay_high among the token registers, the others among the
# register tree's. Each goes into the chain just ahead of that flip-flop, so
# no link runs from the token branch into the register tree.
foreach inst $new_registers {
  set on_token_branch [string match $eco_token_branch_registers [$inst getName]]
  set point [cell_point $inst]
  set nearest NULL
  set reach inf
  foreach other [$db_block getInsts] {
    set name [$other getName]
    if {![dict exists $start_cells $name] || ![string match SDFH* [[$other getMaster] getName]]
        || [string match $::synchronizer_stages $name] || [dict exists $token_registers $name] != $on_token_branch} {
      continue
    }
    set place [cell_point $other]
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$distance < $reach} {
      set reach $distance
      set nearest $other
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no flip-flop of its branch near [$inst getName]"
  }
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  connect $inst SE [[$nearest findITerm SE] getNet]
  connect $inst SI [[$nearest findITerm SI] getNet]
  connect $nearest SI [[$inst findITerm QN] getNet]
  puts [format "eco: %s clocked by %s and scanned ahead of %s, %.1f um away" [$inst getName] \
    [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [ord::dbu_to_microns [expr {int($reach)}]]]
}

# Legalize new cells with every start cell locked
proc legalize_new_cells {} {
  set held {}
  foreach inst [$::db_block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Buffer the new nets that need it, with every start cell and net held
set held_nets {}
foreach inst [$db_block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$db_block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $route_slew_margin
foreach inst [$db_block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new cells into free sites, every start cell locked
legalize_new_cells


# Route every net with a new, moved or removed pin again, then fill the
# rows and extract
set routed_cells {}
proc route_changes {round} {
  set added 0
  foreach inst [$::db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      continue
    }
    incr added
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::routed_cells $name] && [dict get $::routed_cells $name] eq $state} {
      continue
    }
    dict set ::routed_cells $name $state
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $added cells added in all, [dict size $::touched] nets to route again"
  set ::touched {}
  global_route -end_incremental

  set markers [file join $::report_dir eco_function.drc.rpt]
  detailed_route -output_drc $markers \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] -verbose 1
  if {[file size $markers] > 0} {
    detailed_route -output_drc $markers \
      -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] -verbose 1
  }
  if {[file size $markers] > 0} {
    error "eco: the router left faults, see $markers"
  }
  filler_placement $::fill_cells
  check_placement

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::block_dir eco_function.spef]
  write_spef $spef
  read_spef $spef
  read_constraints
}

# Return the nets over the slew limit, less the repair's margin, on the
# extracted wires
proc slew_nets {} {
  set file [file join $::report_dir eco_function.slew.txt]
  report_check_types -max_slew -violators > $file
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
  }
  close $channel
  return [dict keys $nets]
}

# Buffer a net at the point of its wire farthest from both its driver and
# its farthest load, which lies halfway along a detour too. The router leads
# some nets that it routes again far round the feed zone's macros, and their
# start drivers must not change.
proc split_net {name} {
  set net [$::db_block findNet $name]
  set wire [$net getWire]
  set driver [driver_iterm $net]
  if {$wire eq "NULL" || $driver eq "NULL"} {
    error "eco: net $name over the slew limit has no wire or no driver"
  }
  set origin [cell_point [$driver getInst]]
  set far $origin
  set reach -1
  foreach iterm [$net getITerms] {
    set place [cell_point [$iterm getInst]]
    set distance [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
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
    set score [expr {min(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]),
                         abs($x - [lindex $far 0]) + abs($y - [lindex $far 1]))}]
    if {$score > $best} {
      set best $score
      set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set length [ord::dbu_to_microns [$wire getLength]]
  insert_buffer -buffer_cell $::eco_split_buffer -net [get_nets $name] -location $point \
    -buffer_name eco_split -net_name eco_split
  puts [format "eco: net %s, %.1f um of wire, buffered at (%.1f, %.1f) um" $name $length {*}$point]
}

route_changes 1

# Repair the nets over the slew limit on their extracted wires: a new
# driver is made larger, and a start driver's net is buffered by a new cell
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
for {set round 2} {$round <= $eco_repair_rounds + 1} {incr round} {
  set nets [slew_nets]
  puts "eco: round $round, [llength $nets] nets over the slew limit on the extracted wires"
  if {![llength $nets]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach name $nets {
    set driver [driver_iterm [$db_block findNet $name]]
    set inst [$driver getInst]
    if {[dict exists $start_cells [$inst getName]]} {
      split_net $name
      continue
    }
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]
        || [lsearch $sizes $size] < 0 || $size eq [lindex $sizes end]} {
      split_net $name
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]_$flavour
    touch [$db_block findNet $name]
  }
  legalize_new_cells
  route_changes $round
}
if {[llength [slew_nets]]} {
  error "eco: nets over the slew limit remain after $eco_repair_rounds rounds"
}

# Save the ECO's final layout
file copy -force [file join $block_dir eco_function.spef] [file join $block_dir 6_final.spef]
save_stage 6_final
write_verilog [file join $block_dir 6_final.v]
write_sdc [file join $block_dir 6_final.sdc]

# Report the new logic's worst paths and the whole layout
foreach inst $new_registers {
  report_checks -to [get_pins [$inst getName]/D] -path_delay min_max -format full_clock_expanded -digits 1
  report_checks -from [get_pins [$inst getName]/CLK] -path_delay min_max -digits 1
}
report_stage 6_final
report_engine_figures 6_final
