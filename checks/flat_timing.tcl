# Flat timing across the tiles

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists check_name]} {
  set check_name flat_timing
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

# Session settings
set corner [env_or FLAT_CORNER SS]
set mode [env_or FLAT_MODE func]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  stop "FLAT_CORNER must be SS, TT or FF and FLAT_MODE func or shift, not $corner and $mode"
}
set tile_dir [env_or FLAT_TILE_DIR build/signoff/ssm_tile]
set engine_dir [env_or FLAT_ENGINE_DIR build/signoff/ssm_engine]
if {![info exists out_dir]} {
  set out_dir [env_or FLAT_OUT [file join build flat_timing ${mode}_$corner]]
}
file mkdir $out_dir

# Problems that fail the check once the whole session has run
set problems {}

# Return the counts of drivers without parasitics and with them in part
proc annotation_counts {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  list $bare $partial
}

# Return the drivers without full parasitics whose nets have loads. A driver
# with nothing on its net (an SRAM output left open, a full adder's CON) needs none.
proc loaded_unannotated {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      lappend loaded $name
    }
  }
  return $loaded
}

if {[catch {
  source [file join $root flow common platform.tcl]
  source [file join $root flow common checks.tcl]

  # Gather the cell flavours and SRAMs of both levels
  set flavours {}
  set macros {}
  foreach block {ssm_tile ssm_engine} {
    set reader [interp create]
    $reader eval [list source [file join $root flow common platform.tcl]]
    $reader eval [list source [file join $root flow $block setup.tcl]]
    foreach name [$reader eval {set flavours}] {
      if {$name ni $flavours} {
        lappend flavours $name
      }
    }
    foreach name [$reader eval {set macros}] {
      if {$name ni $macros} {
        lappend macros $name
      }
    }
    interp delete $reader
  }

  # Read the corner's cells and SRAMs. The tile is timed by its netlist, so
  # its own Liberty view is not read.
  puts "$check_name: reading the $corner libraries of $flavours and $macros"
  foreach file [concat [liberty_files $corner $flavours] [macro_liberty_files $macros]] {
    read_liberty $file
  }

  # Read both netlists, tile first
  puts "$check_name: reading the netlists of $tile_dir and $engine_dir"
  read_verilog [file join $tile_dir layout final.v]
  read_verilog [file join $engine_dir layout final.v]
  link_design ssm_engine
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ssm_tile" *] { get_full_name $cell }]]
  if {![llength $tiles]} {
    error "the engine holds no instance of ssm_tile"
  }

  # Check the tiles found against the engine's netlist
  set channel [open [file join $engine_dir layout final.v]]
  set listed [lsort -dictionary [lmap {line name} [regexp -all -inline -line {^\s*ssm_tile\s+(\S+)} [read $channel]] { set name }]]
  close $channel
  if {$listed ne $tiles} {
    error "the design holds the tiles $tiles, but the netlist instantiates $listed"
  }
  puts "$check_name: [llength $tiles] tiles, $tiles"

  # Read the top's parasitics, then the tile's once for each copy
  read_spef [file join $engine_dir parasitics $corner.spef]
  lassign [annotation_counts] bare partial
  puts "$check_name: top parasitics read, $bare drivers bare and $partial in part"
  set open [expr {$bare + $partial}]
  foreach tile $tiles {
    read_spef -path $tile [file join $tile_dir parasitics $corner.spef]
    lassign [annotation_counts] bare partial
    set left [expr {$bare + $partial}]
    puts "$check_name: $tile parasitics read, $bare drivers bare and $partial in part"
    if {$left >= $open} {
      lappend problems "annotation, the tile parasitics of $tile annotated nothing"
    }
    set open $left
  }

  # Check that every loaded net has parasitics
  set missing [loaded_unannotated]
  if {[llength $missing]} {
    set file [file join $out_dir unannotated.txt]
    set channel [open $file w]
    puts $channel [join $missing \n]
    close $channel
    lappend problems "annotation, [llength $missing] loaded nets have no parasitics, see $file"
  } else {
    puts "$check_name: every loaded net has parasitics"
  }

  # Read the mode's constraints as the flow does behind the clock tree, but
  # with scan held by case analysis in function mode and with the drivers
  foreach name {SDC_SCAN_FREE SDC_NO_DRIVERS} {
    if {[info exists ::env($name)]} {
      puts "$check_name: $name is dropped from the environment"
      unset ::env($name)
    }
  }
  set ::clock_tree_built 1
  set sdc_files [concat [list [file join $root constraints ssm_engine_$mode.sdc]] [env_or FLAT_EXTRA_SDC {}]]
  foreach file $sdc_files {
    puts "$check_name: reading $file"
    read_sdc_strict $file
  }

  # Write back the constraints as they stand, and list the objects that each
  # exception names. No exception may name a tile or anything inside one.
  set constraints_file [file join $out_dir constraints.sdc]
  write_sdc $constraints_file
  set channel [open $constraints_file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set clocks_written [regexp -all -line {^create_clock } $text]
  if {$clocks_written != [llength [all_clocks]]} {
    error "the written constraints hold $clocks_written clocks, not [llength [all_clocks]]"
  }
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis}
  set exceptions 0
  set touching {}
  foreach line [split $text \n] {
    if {[lindex [split [string trim $line]] 0] ni $exception_commands} {
      continue
    }
    incr exceptions
    foreach {match braced bare} [regexp -all -inline {get_(?:pins|cells|nets)\s+(?:\{([^\}]*)\}|([^\s\]\}]+))} $line] {
      foreach name [concat [split $braced] $bare] {
        foreach tile $tiles {
          if {$name eq $tile || [string match $tile/* $name]} {
            lappend touching "[lindex [split [string trim $line]] 0] $name"
          }
        }
      }
    }
  }
  puts "$check_name: $exceptions exceptions in the constraints"
  if {[llength $touching]} {
    foreach item [lrange $touching 0 9] {
      puts "$check_name: exception on a tile, $item"
    }
    lappend problems "exception, [llength $touching] objects inside the tiles are named by exceptions, see $constraints_file"
  } else {
    puts "$check_name: no exception names a pin or instance of a tile"
  }
} message]} {
  stop "$mode $corner $message"
}

# Stop here when another check only needs the loaded design
if {[info exists flat_load_only] && $flat_load_only} {
  return
}

# Return up to three path ends, worst first, over the searches given
proc worst_ends {side searches} {
  set found {}
  foreach search $searches {
    foreach end [find_timing_paths {*}$search -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set key "[get_full_name $start] [get_full_name $finish]"
      if {![dict exists $found $key]} {
        dict set found $key [list [get_property $end slack] $start $finish]
      }
    }
  }
  lrange [lsort -real -index 0 [dict values $found]] 0 2
}

proc append_text {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

if {[catch {
  # Find the tile's carry state registers by name in its netlist
  set channel [open [file join $tile_dir layout final.v]]
  set carry_names [lsort -unique [regexp -all -inline {u_carry_unit\.state\[\d+\]\$\S*} [read $channel]]]
  close $channel
  if {![llength $carry_names]} {
    error "no carry state register u_carry_unit.state in the tile netlist"
  }

  # Group the tiles' registers and clock gates, and the carry state registers
  set carry_pattern {u_carry_unit.state[*]*}
  set tile_cells {}
  set carry_cells {}
  foreach tile $tiles {
    lappend tile_cells {*}[get_cells -filter "is_sequential == 1" $tile/*]
    set found [get_cells -quiet $tile/$carry_pattern]
    if {[llength $found] != [llength $carry_names]} {
      error "$tile holds [llength $found] carry state registers, not [llength $carry_names]"
    }
    lappend carry_cells {*}$found
  }
  puts "$check_name: [llength $tile_cells] registers in the tiles, [llength $carry_cells] of them carry state"

  set report [file join $out_dir paths.rpt]
  set channel [open $report w]
  puts $channel "Flat timing of ssm_engine, mode $mode, corner $corner"
  close $channel

  # Report each group's worst slack and three worst paths
  set groups [list \
    all "all paths" [list {}] \
    tile "paths that start or end in a tile" [list [list -from $tile_cells] [list -to $tile_cells]] \
    carry "paths that start or end at a carry state register" [list [list -from $carry_cells] [list -to $carry_cells]] \
    loop "the carry loop, from carry state to carry state" [list [list -from $carry_cells -to $carry_cells]]]
  foreach {group title searches} $groups {
    foreach {side check} {max setup min hold} {
      puts "$check_name: timing $check of $title"
      set ends [worst_ends $side $searches]
      if {![llength $ends]} {
        error "no timed $check path among $title"
      }
      set slack($group,$check) [lindex $ends 0 0]
      append_text $report "\n[string repeat = 72]\n[string totitle $check] of $title: worst slack [format %.1f $slack($group,$check)] ps\n"
      foreach end $ends {
        lassign $end value start finish
        report_checks -from $start -to $finish -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
      }
    }
  }

  # Check that the worst slack over all paths agrees with the search
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {abs($setup - $slack(all,setup)) > 0.05 || abs($hold - $slack(all,hold)) > 0.05} {
    error "the worst slacks [format %.1f $setup] and [format %.1f $hold] differ from those of the path search"
  }
} message]} {
  stop "$mode $corner $message"
}

# Judge the slack
if {$setup < 0} {
  lappend problems "setup [format %.1f $setup] ps"
}
if {$hold < 0} {
  lappend problems "hold [format %.1f $hold] ps"
}

foreach {group check} {all setup all hold tile setup tile hold carry setup carry hold loop setup loop hold} {
  puts [format "%s: %-6s %-5s worst slack %8.1f ps" $check_name $group $check $slack($group,$check)]
}

# Write the session's summary line
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set channel [open [file join $out_dir summary.txt] w]
puts $channel [join [concat $mode $corner [lmap key {all,setup all,hold tile,setup tile,hold carry,setup carry,hold loop,setup} {
  format %.1f $slack($key)
}] $verdict]]
close $channel

if {[llength $problems]} {
  foreach problem $problems {
    puts "$check_name: FAIL $mode $corner $problem"
  }
  exit 1
}
puts "$check_name: PASS $mode $corner setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
