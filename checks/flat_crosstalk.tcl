# Flat timing with cross-level coupling

set root [file dirname [file dirname [file normalize [info script]]]]
set check_name flat_crosstalk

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

proc say {message} {
  puts "$::check_name: $message"
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Session settings
set corner [env_or FLAT_CORNER SS]
set mode [env_or FLAT_MODE func]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  stop "FLAT_CORNER must be SS, TT or FF and FLAT_MODE func or shift, not $corner and $mode"
}
set tile_dir [env_or FLAT_TILE_DIR build/signoff/ssm_tile]
set engine_dir [env_or FLAT_ENGINE_DIR build/signoff/ssm_engine]
set flat_db [env_or FLAT_DB build/flat/ssm_engine_flat.odb]
set spef_dir [env_or FLAT_SPEF_DIR build/flat/extraction]
set reference_dir [env_or FLAT_REFERENCE [file join build flat_timing ${mode}_$corner]]
set out_dir [env_or FLAT_OUT [file join build flat crosstalk ${mode}_$corner]]
file mkdir $out_dir
set port_reference [env_or FLAT_PORT_REFERENCE [file join $out_dir reference ports.txt]]

# Return the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock {scene ""}} {
  set command [list report_arrival -digits 6 $pin]
  if {$scene ne ""} {
    set command [list report_arrival -scene $scene -digits 6 $pin]
  }
  with_output_to_variable text $command
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock's rising edge at [get_full_name $pin] [expr {$scene eq "" ? "" : "in the $scene scene"}]"
  }
  list $early $late
}

# Find flat timing's reference register of each clock's port budgets, and its
# arrival, in a session that loads the design as flat timing does. The
# constraints pick the register nearest the mean arrival over the session's
# scenes, so a session of three scenes would pick its own.
if {[env_or FLAT_STAGE timing] eq "reference"} {
  unset -nocomplain ::env(FLAT_EXTRA_SDC)
  set out_dir [file dirname $port_reference]
  file mkdir $out_dir
  set flat_load_only 1
  source [file join $root checks flat_timing.tcl]
  if {[llength $problems]} {
    stop "$mode $corner flat timing's session is not fit to time, [join $problems {, }]"
  }
  if {[catch {
    set channel [open [file join $out_dir constraints.sdc]]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set references {}
    foreach line [split $text \n] {
      if {![regexp {^set_(?:input|output)_delay .*-reference_pin } $line]} {
        continue
      }
      if {[string match "* -clock_fall *" $line]
          || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
          || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
        error "cannot read the reference register of '$line'"
      }
      dict set references $clock $name 1
    }
    if {![dict size $references]} {
      error "no port delay of flat timing's constraints counts from a register"
    }
    set lines [list "# Reference register of each clock's port budgets and its early and late arrival in ps,\
      in flat timing's session of mode $mode at $corner (checks/flat_timing.tcl, loaded by checks/flat_crosstalk.tcl)" \
      [list session $mode $corner]]
    dict for {clock names} $references {
      if {[dict size $names] != 1} {
        error "the port delays of $clock count from [dict size $names] registers, [dict keys $names]"
      }
      set name [lindex [dict keys $names] 0]
      set pin [get_pins $name]
      lassign [clock_arrival $pin $clock] early late
      lappend lines [list reference $clock $name $early $late]
      say [format "flat timing's %s ports count from %s, early %.2f ps, late %.2f ps" $clock $name $early $late]
    }
    write_lines $port_reference $lines
  } message]} {
    stop "$mode $corner $message"
  }
  say "references written to $port_reference"
  exit 0
}

# Each scene takes its name from its parasitics and has a mode of its own,
# so that each can hold its own port delays and capture bounds. Setup is timed
# in the setup scene, hold in the hold scene, and the nominal scene is the
# reference for what the cross-level coupling moves.
set scenes {setup hold nominal}
foreach scene $scenes {
  set spef($scene) [env_or FLAT_[string toupper $scene]_SPEF [file join $spef_dir flat_$scene.spef]]
}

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

# Return the drivers without full parasitics whose nets have loads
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

# Read constraints into one mode, holding back each port delay that counts
# from a register until flat timing's arrival there is known
proc read_sdc_held {file mode} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::plain_$command
    proc ::$command {args} [string map [list COMMAND $command MODE $mode] {
      if {"-reference_pin" in $args} {
        lappend ::held_delays [list MODE COMMAND $args]
        return
      }
      foreach port [lindex $args end] {
        if {[catch {get_full_name $port} name]} {
          set name $port
        }
        dict set ::direct_delays MODE $name 1
      }
      ::plain_COMMAND {*}$args
    }]
  }
  set failed [catch {read_sdc_strict $file} message]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::plain_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Return the capture bound of a clock pin for setup and for hold, rounded up
# to 0.01 ps, and the clocks that reach it. For setup it is how much earlier
# the clock's early arrival is in the hold scene than in the setup scene, for
# hold how much later its late arrival is in the setup scene than in the hold
# scene, the worst over every clock edge and transition at the pin.
proc capture_bound {pin} {
  foreach scene {setup hold} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set times($scene) {}
    foreach {match clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
      foreach transition {rise fall} {
        set early [set ${transition}_early]
        set late [set ${transition}_late]
        if {[string is double -strict $early] && [string is double -strict $late]} {
          dict set times($scene) [list $clock $edge $transition] [list $early $late]
        }
      }
    }
  }
  if {![dict size $times(setup)] || [lsort [dict keys $times(setup)]] ne [lsort [dict keys $times(hold)]]} {
    error "the clock arrivals at [get_full_name $pin] are missing or differ between the setup and hold scenes"
  }
  set setup 0.0
  set hold 0.0
  set clocks {}
  dict for {key values} $times(setup) {
    lassign $values setup_early setup_late
    lassign [dict get $times(hold) $key] hold_early hold_late
    set setup [expr {max($setup, $setup_early - $hold_early)}]
    set hold [expr {max($hold, $setup_late - $hold_late)}]
    lappend clocks [lindex $key 0]
  }
  list [expr {ceil($setup * 100.0) / 100.0}] [expr {ceil($hold * 100.0) / 100.0}] [lsort -unique $clocks]
}

# Return each endpoint's worst slack, its startpoint and the clock pin that
# captures it, in one scene. The clock pins are kept as objects.
proc endpoint_slacks {scene side} {
  set slacks {}
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set capture [get_property $end endpoint_clock_pin]
    set capture_name ""
    if {$capture ne "" && $capture ne "NULL"} {
      set capture_name [get_full_name $capture]
      dict set ::capture_objects $capture_name $capture
    }
    if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
      dict set slacks $pin [list $slack [get_full_name [get_property $end startpoint]] $capture_name]
    }
  }
  return $slacks
}

if {[catch {
  source [file join $root flow common platform.tcl]
  source [file join $root flow common checks.tcl]

  # Check the inputs before the long reads
  foreach file [concat [list $flat_db [file join $root checks flat_load.tcl] $port_reference \
      [file join $tile_dir layout final.v] [file join $engine_dir layout final.v]] \
      [lmap scene $scenes { set spef($scene) }]] {
    if {![file readable $file] || [file size $file] == 0} {
      error "input $file is missing, empty or unreadable"
    }
  }

  # Gather the cell flavours and SRAMs of both levels. The loader sets the
  # top's own flavours and macros, so these keep names of their own.
  set cell_flavours {}
  set cell_macros {}
  foreach block {ssm_tile ssm_engine} {
    set reader [interp create]
    $reader eval [list source [file join $root flow common platform.tcl]]
    $reader eval [list source [file join $root flow $block setup.tcl]]
    foreach name [$reader eval {set flavours}] {
      if {$name ni $cell_flavours} {
        lappend cell_flavours $name
      }
    }
    foreach name [$reader eval {set macros}] {
      if {$name ni $cell_macros} {
        lappend cell_macros $name
      }
    }
    interp delete $reader
  }

  # Read the corner's cells and SRAMs. The tiles are timed by their cells.
  say "reading the $corner libraries of $cell_flavours and $cell_macros"
  set libraries [concat [liberty_files $corner $cell_flavours] [macro_liberty_files $cell_macros]]
  foreach file $libraries {
    read_liberty $file
  }

  # Load the flat layout
  say "loading $flat_db"
  source [file join $root checks flat_load.tcl]

  # Find the tile copies of the engine's netlist among the flat instances
  set channel [open [file join $engine_dir layout final.v]]
  set tiles [lsort -dictionary [lmap {line name} [regexp -all -inline -line {^\s*ssm_tile\s+(\S+)} [read $channel]] { set name }]]
  close $channel
  if {![llength $tiles]} {
    error "the engine netlist instantiates no ssm_tile"
  }
  if {[llength [get_cells -quiet -filter "ref_name == ssm_tile" *]]} {
    error "the layout still holds ssm_tile as a block"
  }
  set prefixes {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^(u_tile\d+)/} $name -> prefix]} {
      dict incr prefixes $prefix
    }
  }
  if {[lsort -dictionary [dict keys $prefixes]] ne $tiles} {
    error "the layout holds cells of [lsort -dictionary [dict keys $prefixes]], but the netlist instantiates $tiles"
  }
  set counts [lsort -unique [dict values $prefixes]]
  if {[llength $counts] != 1} {
    error "the tile copies hold different numbers of cells, $prefixes"
  }
  say "[llength $tiles] tiles of $counts cells each, $tiles"

  # Read the three extractions, each into a scene of its own
  foreach scene $scenes {
    say "reading $spef($scene) for the $scene scene"
    read_spef -name $scene $spef($scene)
  }
  foreach scene $scenes {
    set_mode $scene
    define_scene $scene -mode $scene -liberty $libraries -spef $scene
  }
  set_scene setup

  # Check that every loaded net has parasitics. The annotation report covers
  # the first scene only, so the other two are checked net by net against it.
  lassign [annotation_counts] bare partial
  say "setup scene, $bare drivers bare and $partial in part"
  set missing [loaded_unannotated]
  if {[llength $missing]} {
    set file [file join $out_dir unannotated_setup.txt]
    write_lines $file $missing
    lappend problems "annotation, [llength $missing] loaded nets have no parasitics in $spef(setup), see $file"
  }
  set nets [get_nets *]
  foreach scene $scenes {
    set scene_object($scene) [sta::find_scene $scene]
    set total($scene) 0.0
  }
  set wire {}
  foreach net $nets {
    set values [lmap scene $scenes { expr {[$net wire_capacitance $scene_object($scene) max] * 1e15} }]
    dict set wire [get_full_name $net] $values
    foreach scene $scenes value $values {
      set total($scene) [expr {$total($scene) + $value}]
    }
  }
  foreach scene {hold nominal} {
    set missing {}
    dict for {name values} $wire {
      lassign $values setup hold nominal
      if {$setup > 0 && [set $scene] == 0} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      set file [file join $out_dir unannotated_$scene.txt]
      write_lines $file $missing
      lappend problems "annotation, [llength $missing] nets with wires in $spef(setup) have none in $spef($scene), see $file"
    }
  }
  if {![llength $problems]} {
    say "every loaded net has parasitics in all three scenes"
  }
  say [format "wire capacitance of [llength $nets] nets, setup %.1f pF, nominal %.1f pF, hold %.1f pF" \
    [expr {$total(setup) / 1e3}] [expr {$total(nominal) / 1e3}] [expr {$total(hold) / 1e3}]]

  # Pick the nets that cross-level coupling moves most, among plain names
  set probe_setup ""
  set probe_hold ""
  set most_setup 0
  set most_hold 0
  dict for {name values} $wire {
    if {![regexp {^[A-Za-z0-9_/]+$} $name]} {
      continue
    }
    lassign $values setup hold nominal
    if {$setup - $nominal > $most_setup} {
      set most_setup [expr {$setup - $nominal}]
      set probe_setup $name
    }
    if {$nominal - $hold > $most_hold} {
      set most_hold [expr {$nominal - $hold}]
      set probe_hold $name
    }
  }
  if {$probe_setup eq "" || $probe_hold eq ""} {
    error "no net has more capacitance in $spef(setup) than in $spef(nominal), or more there than in $spef(hold), so the extractions hold no cross-level coupling"
  }

  # Read both nets back from the files and compare them with each scene
  set probes [lsort -unique [list $probe_setup $probe_hold]]
  set command [list python3 [file join $root checks spef_net_caps.py]]
  foreach name $probes {
    lappend command --net $name
  }
  if {[catch {exec {*}$command {*}[lmap scene $scenes { set spef($scene) }]} text]} {
    error "reading nets back from the SPEF files failed, $text"
  }
  set lines [split [string trim $text] \n]
  if {[llength $lines] != [llength $scenes] * [llength $probes]} {
    error "reading nets back from the SPEF files gave [llength $lines] lines, not [expr {[llength $scenes] * [llength $probes]}]"
  }
  set checked 0
  set read_back {}
  foreach line $lines {
    lassign $line file name header written
    set scene [lindex $scenes [expr {$checked / [llength $probes]}]]
    if {$file ne $spef($scene) || ![dict exists $wire $name] || ![string is double -strict $written]} {
      error "cannot read the line '$line' of the read-back"
    }
    set timed [lindex [dict get $wire $name] [lsearch -exact $scenes $scene]]
    lappend read_back [format "%s in the %s scene: %.4f fF timed, %.4f fF in %s" $name $scene $timed $written $file]
    say [lindex $read_back end]
    if {abs($timed - $written) > 0.001 + 0.002 * abs($written)} {
      lappend problems "parasitics, the $scene scene times $name with [format %.4f $timed] fF, but $file gives [format %.4f $written] fF"
    }
    incr checked
  }
  say "$checked capacitances read back, each scene times its own file"

  # Read the mode's constraints as the flow does behind the clock tree, but
  # with scan held by case analysis in function mode and with the drivers
  foreach name {SDC_SCAN_FREE SDC_NO_DRIVERS} {
    if {[info exists ::env($name)]} {
      say "$name is dropped from the environment"
      unset ::env($name)
    }
  }
  set ::clock_tree_built 1
  set sdc_files [concat [list [file join $root constraints ssm_engine_$mode.sdc]] [env_or FLAT_EXTRA_SDC {}]]
  set held_delays {}
  set direct_delays {}
  foreach scene $scenes {
    set_mode $scene
    foreach file $sdc_files {
      say "reading $file into the $scene scene's mode"
      read_sdc_held $file $scene
    }
  }

  # Read flat timing's reference registers
  set channel [open $port_reference]
  set lines [lmap line [split [string trim [read $channel]] \n] {
    if {[string match "#*" $line]} continue
    set line
  }]
  close $channel
  if {[lindex $lines 0] ne [list session $mode $corner]} {
    error "$port_reference holds the references of '[lindex $lines 0]', not of session $mode $corner"
  }
  set references {}
  foreach line [lrange $lines 1 end] {
    lassign $line kind clock name early late
    if {$kind ne "reference" || [llength $line] != 5 || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "cannot read the line '$line' of $port_reference"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "the reference register $name of $port_reference is not a pin of the flat layout"
    }
    dict set references $clock [list $pin $early $late]
  }

  # Set the held port delays in every mode, each from flat timing's reference
  # register for its clock and shifted so that the register's arrival in each
  # scene is flat timing's. An input delay adds the reference's late arrival
  # for -max and its early one for -min, an output delay the other way round.
  # An output's capture at the reference carries the register's own capture
  # bound (below), which its delay gives back.
  set capture_objects {}
  set set_delays 0
  foreach held $held_delays {
    lassign $held scene command arguments
    set clock ""
    set sides {}
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -exact -- $word {
        -clock {
          set clock [lindex $arguments [incr index]]
        }
        -reference_pin {
          incr index
        }
        -max - -min {
          lappend sides $word
        }
        -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {
          lappend flags $word
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "$command $word cannot count from flat timing's reference register"
          }
          lappend values $word
        }
      }
    }
    lassign $values delay ports
    if {[llength $values] != 2 || ![string is double -strict $delay] || $clock eq ""} {
      error "cannot read '$command $arguments'"
    }
    if {[llength [get_clocks -quiet $clock]] != 1} {
      error "cannot read the clock of '$command $arguments'"
    }
    set clock [get_name [get_clocks $clock]]
    if {![dict exists $references $clock]} {
      error "$port_reference gives no reference register for $clock"
    }
    lassign [dict get $references $clock] pin flat_early flat_late
    set key [get_full_name $pin]
    if {![info exists arrival($scene,$key)]} {
      set arrival($scene,$key) [clock_arrival $pin $clock $scene]
      dict set capture_objects $key $pin
      lassign [capture_bound $pin] bound_setup bound_hold
      set reference_bound(setup,$key) [list $bound_setup 0.0]
      set reference_bound(hold,$key) [list 0.0 $bound_hold]
      set reference_bound(nominal,$key) [list 0.0 0.0]
      say [format "%s's ports in the %s scene count from %s at %.2f ps early and %.2f ps late, flat timing's %.2f and %.2f" \
        $clock $scene $key {*}$arrival($scene,$key) $flat_early $flat_late]
    }
    lassign $arrival($scene,$key) early late
    lassign $reference_bound($scene,$key) extra_setup extra_hold
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "-max" ? $flat_late - $late : $flat_early - $early}]
      } else {
        set shift [expr {$side eq "-max" ? $early - $flat_early - $extra_setup : $late - $flat_late + $extra_hold}]
      }
      foreach port $ports {
        if {[dict exists $direct_delays $scene [get_full_name $port]]} {
          error "[get_full_name $port] has a delay from a register and one without, which cannot keep their order"
        }
      }
      set_mode $scene
      $command {*}$flags $side -clock $clock -reference_pin $pin [format %.6f [expr {$delay + $shift}]] $ports
      incr set_delays
    }
  }
  say "[llength $held_delays] port delays counted from flat timing's reference registers, $set_delays set in all"

  # Write back the nominal scene's constraints, and list the objects that each
  # exception names. No exception may name anything inside a tile.
  set_mode nominal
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
    set command [lindex [split [string trim $line]] 0]
    if {$command ni $exception_commands} {
      continue
    }
    incr exceptions
    foreach {match braced bare} [regexp -all -inline {get_(?:pins|cells|nets)\s+(?:\{([^\}]*)\}|([^\s\]\}]+))} $line] {
      foreach name [concat [split $braced] $bare] {
        set name [string map {\\ {}} $name]
        foreach tile $tiles {
          if {$name eq $tile || [string match $tile/* $name]} {
            lappend touching "$command $name"
          }
        }
      }
    }
  }
  say "$exceptions exceptions in the constraints"
  if {[llength $touching]} {
    foreach item [lrange $touching 0 9] {
      say "exception on a tile, $item"
    }
    lappend problems "exception, [llength $touching] objects inside the tiles are named by exceptions, see $constraints_file"
  } else {
    say "no exception names a pin, cell or net of a tile"
  }

  # Read each clock's uncertainty, to which the capture bounds are added
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set uncertainty($name,setup) 0.0
    set uncertainty($name,hold) 0.0
  }
  foreach line [split $text \n] {
    if {![string match "set_clock_uncertainty *" $line]} {
      continue
    }
    if {![regexp {^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?(\S+)\s+(?:\[get_clocks \{([^\}]+)\}\]|(\w+))\s*$} $line -> side value braced bare]
        || ![string is double -strict $value] || ![info exists uncertainty($braced$bare,setup)]} {
      error "cannot add the capture bounds to '$line'"
    }
    foreach side [expr {$side eq "" ? {setup hold} : $side}] {
      set uncertainty($braced$bare,$side) $value
    }
  }

  # Bound the capture clocks. Each scene gives every net one view of its
  # cross-level coupling, which slows a capture clock for setup and speeds it
  # up for hold, and so gives slack back. Each capture clock pin's uncertainty
  # in the setup and hold scenes therefore takes in how far its clock moves
  # between the two views. A pin's uncertainty replaces its clock's, so every
  # capture pin gets both values in both scenes.
  foreach {scene side} {setup max hold min} {
    say "finding the capture clock pins of the $scene scene's endpoints"
    endpoint_slacks $scene $side
  }
  set bound_lines [list "# Capture bound of each capture clock pin in ps, mode $mode, corner $corner,\
    by checks/flat_crosstalk.tcl from the clock arrivals of the setup and hold scenes" [join {pin clocks setup_ps hold_ps} \t]]
  set groups {}
  set bounded {}
  set largest(setup) {0.0 -}
  set largest(hold) {0.0 -}
  dict for {name pin} $capture_objects {
    lassign [capture_bound $pin] bound(setup) bound(hold) clocks
    foreach side {setup hold} {
      set values [lsort -unique [lmap clock $clocks {
        if {![info exists uncertainty($clock,$side)]} {
          error "$clock reaches $name but is no clock of the constraints"
        }
        set uncertainty($clock,$side)
      }]]
      if {[llength $values] != 1} {
        error "$name is reached by $clocks, whose $side uncertainties differ"
      }
      set clock_uncertainty($side) [lindex $values 0]
      if {$bound($side) > [lindex $largest($side) 0]} {
        set largest($side) [list $bound($side) $name]
      }
    }
    dict lappend groups [list setup -setup [format %.2f [expr {$clock_uncertainty(setup) + $bound(setup)}]]] $pin
    dict lappend groups [list setup -hold [format %.2f $clock_uncertainty(hold)]] $pin
    dict lappend groups [list hold -setup [format %.2f $clock_uncertainty(setup)]] $pin
    dict lappend groups [list hold -hold [format %.2f [expr {$clock_uncertainty(hold) + $bound(hold)}]]] $pin
    dict set bounded $name [list $bound(setup) $bound(hold)]
    lappend bound_lines [join [list $name [join $clocks ,] [format %.2f $bound(setup)] [format %.2f $bound(hold)]] \t]
  }
  dict for {key pins} $groups {
    lassign $key scene side value
    set_mode $scene
    set_clock_uncertainty $side $value $pins
  }
  set_mode nominal
  set bound_file [file join $out_dir capture_bounds.tsv]
  write_lines $bound_file $bound_lines
  say [format "capture bounds on %d clock pins in %s, largest for setup %.2f ps at %s, for hold %.2f ps at %s" \
    [dict size $bounded] $bound_file {*}$largest(setup) {*}$largest(hold)]
} message]} {
  stop "$mode $corner $message"
}

# Return up to three path ends of one scene, worst first, over the searches given
proc worst_ends {scene side searches} {
  set found {}
  foreach search $searches {
    foreach end [find_timing_paths {*}$search -scenes $scene -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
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

# Return the worst slack of each endpoint pin in a report of full paths
proc report_slacks {file side} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set slacks {}
  set type ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Path Type: (\S+)} $line -> type]} {
      set pin ""
    } elseif {[regexp { [\^v] (\S+) \(} $line -> name]} {
      set last $name
    } elseif {[string match "*data arrival time*" $line] && $pin eq ""} {
      set pin $last
    } elseif {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack] && $type eq $side && $pin ne ""} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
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
    set found [get_cells -quiet -filter "is_sequential == 1" $tile/*]
    if {![llength $found]} {
      error "$tile holds no registers"
    }
    lappend tile_cells {*}$found
    set found [get_cells -quiet $tile/$carry_pattern]
    if {[llength $found] != [llength $carry_names]} {
      error "$tile holds [llength $found] carry state registers, not [llength $carry_names]"
    }
    lappend carry_cells {*}$found
  }
  say "[llength $tile_cells] registers in the tiles, [llength $carry_cells] of them carry state"

  set report [file join $out_dir paths.rpt]
  set channel [open $report w]
  puts $channel "Flat timing of ssm_engine with cross-level coupling, mode $mode, corner $corner, by checks/flat_crosstalk.tcl"
  puts $channel "Setup is timed in the setup scene ($spef(setup)), hold in the hold scene ($spef(hold))."
  puts $channel "Each capture clock pin's uncertainty holds its capture bound from $bound_file."
  puts $channel "Port delays count from flat timing's reference registers at flat timing's arrival, from $port_reference."
  puts $channel "Wire capacitance as timed and as the files give it:"
  foreach line $read_back {
    puts $channel "  $line"
  }
  close $channel

  # Report each group's worst slack and three worst paths
  set groups [list \
    all "all paths" [list {}] \
    tile "paths that start or end in a tile" [list [list -from $tile_cells] [list -to $tile_cells]] \
    carry "paths that start or end at a carry state register" [list [list -from $carry_cells] [list -to $carry_cells]] \
    loop "the carry loop, from carry state to carry state" [list [list -from $carry_cells -to $carry_cells]]]
  foreach {group title searches} $groups {
    foreach {side check} {max setup min hold} {
      say "timing $check of $title in the $check scene"
      set ends [worst_ends $check $side $searches]
      if {![llength $ends]} {
        error "no timed $check path among $title"
      }
      set slack($group,$check) [lindex $ends 0 0]
      append_text $report "\n[string repeat = 72]\n[string totitle $check] of $title, $check scene from $spef($check): worst slack [format %.1f $slack($group,$check)] ps\n"
      foreach end $ends {
        lassign $end value start finish
        report_checks -from $start -to $finish -scenes $check -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
      }
    }
  }

  # Check that the worst slacks agree with the search
  set setup [worst_slack -max -scene setup]
  set hold [worst_slack -min -scene hold]
  if {abs($setup - $slack(all,setup)) > 0.05 || abs($hold - $slack(all,hold)) > 0.05} {
    error "the worst slacks [format %.1f $setup] and [format %.1f $hold] differ from those of the path search"
  }
  set nominal_setup [worst_slack -max -scene nominal]
  set nominal_hold [worst_slack -min -scene nominal]
  say [format "nominal scene from %s, worst setup %.1f ps, worst hold %.1f ps" $spef(nominal) $nominal_setup $nominal_hold]
  if {$nominal_hold < $hold - 0.05} {
    say [format "note, hold is %.1f ps worse with the nominal parasitics than with the hold parasitics" [expr {$hold - $nominal_hold}]]
  }
  if {$nominal_setup < $setup - 0.05} {
    say [format "note, setup is %.1f ps worse with the nominal parasitics than with the setup parasitics" [expr {$setup - $nominal_setup}]]
  }

  # Compare each endpoint's slack with and without cross-level coupling
  set moved_file [file join $out_dir moved.txt]
  set table_file [file join $out_dir endpoints.tsv]
  set table [list "# Slack of each endpoint with and without cross-level coupling, mode $mode, corner $corner, by checks/flat_crosstalk.tcl" \
    [join {check endpoint startpoint coupled_ps nominal_ps change_ps} \t]]
  set moved [list "Endpoints that cross-level coupling moves most, mode $mode, corner $corner, by checks/flat_crosstalk.tcl" \
    "Setup scene $spef(setup), hold scene $spef(hold), nominal scene $spef(nominal)"]
  foreach {side check} {max setup min hold} {
    say "comparing each endpoint's $check slack in the $check and nominal scenes"
    set coupled [endpoint_slacks $check $side]
    set reference [endpoint_slacks nominal $side]
    set unbounded [lsort -unique [lmap {pin entry} $coupled {
      set capture [lindex $entry 2]
      if {$capture eq "" || [dict exists $bounded $capture]} continue
      set capture
    }]]
    if {[llength $unbounded]} {
      set file [file join $out_dir unbounded_$check.txt]
      write_lines $file $unbounded
      lappend problems "capture bound, [llength $unbounded] clock pins capture $check endpoints without a bound, see $file"
    }
    if {[lsort [dict keys $coupled]] ne [lsort [dict keys $reference]]} {
      error "the $check and nominal scenes time different endpoints for $check, [dict size $coupled] and [dict size $reference]"
    }
    set changes {}
    dict for {pin entry} $coupled {
      lassign $entry value start
      lassign [dict get $reference $pin] base base_start
      set change [expr {$value - $base}]
      lappend changes [list $change $pin $start $value $base $base_start]
      lappend table [join [list $check $pin $start [format %.2f $value] [format %.2f $base] [format %.2f $change]] \t]
    }
    set changes [lsort -real -decreasing -index 0 [lmap item $changes { linsert $item 0 [expr {abs([lindex $item 0])}] }]]
    set loss($check) [tcl::mathfunc::min 0.0 {*}[lmap item $changes { lindex $item 1 }]]
    lappend moved "" "[string totitle $check]: [dict size $coupled] endpoints, $check scene against nominal scene, largest loss [format %.1f $loss($check)] ps" \
      [format "%-60s %-60s %9s %9s %8s" endpoint startpoint $check nominal change]
    say [format "%d %s endpoints, largest loss %.1f ps, the 10 moved most:" [dict size $coupled] $check $loss($check)]
    foreach item [lrange $changes 0 9] {
      lassign $item size change pin start value base base_start
      set line [format "%-60s %-60s %9.1f %9.1f %+8.1f" $pin $start $value $base $change]
      if {$base_start ne $start} {
        append line "  (nominal from $base_start)"
      }
      lappend moved $line
      say "  $line"
    }
    set worst_pin($check) [lindex [lsort -real -index 1 [lmap {pin entry} $coupled { list $pin [lindex $entry 0] }]] 0 0]
    set endpoint_slack($check) $coupled
  }
  write_lines $moved_file $moved
  write_lines $table_file $table
  say "moved endpoints in $moved_file, every endpoint in $table_file"

  # Compare the worst setup and hold endpoints with the existing flat timing
  set reference_report [file join $reference_dir paths.rpt]
  set reference_summary [file join $reference_dir summary.txt]
  if {![file readable $reference_report] || ![file readable $reference_summary]} {
    say "$reference_dir has no flat timing results, so the worst endpoints are not compared with it"
  } else {
    set channel [open $reference_summary]
    set fields [split [string trim [read $channel]]]
    close $channel
    if {[llength $fields] < 4 || [lrange $fields 0 1] ne [list $mode $corner] || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      error "cannot read $reference_summary"
    }
    foreach {side check column} {max setup 2 min hold 3} {
      set pin $worst_pin($check)
      set here [lindex [dict get $endpoint_slack($check) $pin] 0]
      set listed [report_slacks $reference_report $side]
      if {![dict size $listed]} {
        error "cannot read the paths of $reference_report"
      }
      set before [lindex $fields $column]
      if {[dict exists $listed $pin]} {
        set earlier [dict get $listed $pin]
        say [format "worst %s endpoint %s, %.1f ps here, %.1f ps in the flat timing of %s, change %+.1f ps" \
          $check $pin $here $earlier $reference_dir [expr {$here - $earlier}]]
      } else {
        say [format "worst %s endpoint %s, %.1f ps here, not among the paths of %s" $check $pin $here $reference_report]
      }
      say [format "worst %s %.1f ps here, %.1f ps in the flat timing of %s, change %+.1f ps" \
        $check $here $before $reference_dir [expr {$here - $before}]]
    }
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
foreach check {setup hold} {
  if {$slack(loop,$check) < 0} {
    lappend problems "carry loop $check [format %.1f $slack(loop,$check)] ps"
  }
}

foreach {group check} {all setup all hold tile setup tile hold carry setup carry hold loop setup loop hold} {
  say [format "%-6s %-5s worst slack %8.1f ps" $group $check $slack($group,$check)]
}

# Write the session's summary line
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set channel [open [file join $out_dir summary.txt] w]
puts $channel [join [concat $mode $corner [lmap key {all,setup all,hold tile,setup tile,hold carry,setup carry,hold loop,setup loop,hold} {
  format %.1f $slack($key)
}] [format %.1f $loss(setup)] [format %.1f $loss(hold)] \
  [format %.2f [lindex $largest(setup) 0]] [format %.2f [lindex $largest(hold) 0]] $verdict]]
close $channel

if {[llength $problems]} {
  foreach problem $problems {
    say "FAIL $mode $corner $problem"
  }
  exit 1
}
say "PASS $mode $corner setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
