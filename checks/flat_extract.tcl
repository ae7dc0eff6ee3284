# Flat extraction with coupling

set root [file dirname [file dirname [file normalize [info script]]]]
set check_name flat_extract

proc stop {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Return the peak resident memory of this process in MB
proc peak_memory_mb {} {
  set channel [open /proc/self/status]
  set text [read $channel]
  close $channel
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    error "no VmHWM line in /proc/self/status"
  }
  expr {$kilobytes / 1024}
}

# Session settings
set def_file [env_or FLAT_EXTRACT_DEF build/flat/ssm_engine_flat.def]
set spef_file [env_or FLAT_EXTRACT_SPEF build/flat/extraction/flat_full.spef]
set threshold [env_or FLAT_EXTRACT_THRESHOLD {}]
if {![string is double -strict $threshold] || $threshold < 0} {
  stop "FLAT_EXTRACT_THRESHOLD must be a coupling threshold in fF, not '$threshold'"
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set rules [file join $platform rcx_patterns.rules]
set rc_file [file join $platform setRC.tcl]
set started [clock milliseconds]

if {[catch {
  foreach file [list $rules $rc_file] {
    if {![file readable $file]} {
      error "cannot read the kit's $file"
    }
  }

  # Read the layout. The tile's abstract is read too, for a top alone.
  source [file join $root flow common platform.tcl]
  source [file join $root flow ssm_engine setup.tcl]
  set lefs [lef_files $flavours $macros $blocks]
  foreach file [concat $lefs [list $def_file]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "$check_name: reading [llength $lefs] LEF files and $def_file"
  foreach file $lefs {
    read_lef $file
  }
  read_def $def_file
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "$check_name: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $routed of them routed signals"
  if {!$routed} {
    error "$def_file holds no routed signal net"
  }

  # Set the cut layers' resistance as the kit states it in setRC.tcl. The file
  # gives kilohms, the unit of the kit's Liberty, and the layer takes ohms.
  set channel [open $rc_file]
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
  close $channel
  if {![llength $cuts]} {
    error "no via resistance in $rc_file"
  }
  set tech [ord::get_db_tech]
  set stated {}
  foreach {line name kilohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "$rc_file names $name, which is no cut layer of the technology"
    }
    set ohms [expr {$kilohms * 1000.0}]
    $layer setResistance $ohms
    lappend stated "$name [format %.1f $ohms]"
  }
  puts "$check_name: cut resistance in ohms from $rc_file: [join $stated {, }]"
  set unstated {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [lsearch -exact -index 0 $stated [$layer getName]] < 0} {
      lappend unstated "[$layer getName] [format %.1f [$layer getResistance]]"
    }
  }
  if {[llength $unstated]} {
    puts "$check_name: cut layers that the kit's file leaves out keep the LEF's resistance in ohms: [join $unstated {, }]"
  }

  # Extract with the kit's single process corner
  define_process_corner -ext_model_index 0 X
  puts "$check_name: extracting with $rules at a coupling threshold of $threshold fF"
  set extract_start [clock milliseconds]
  extract_parasitics -ext_model_file $rules -coupling_threshold $threshold
  puts [format "%s: extraction took %.1f s" $check_name [expr {([clock milliseconds] - $extract_start) / 1000.0}]]

  file mkdir [file dirname $spef_file]
  write_spef $spef_file.part
  file rename -force $spef_file.part $spef_file
} message]} {
  stop $message
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set size [file size $spef_file]
puts [format "%s: wrote %s, %.1f MB" $check_name $spef_file [expr {$size / 1e6}]]
puts [format "%s: %.1f s in all, peak memory %d MB" $check_name $seconds [peak_memory_mb]]
puts "$check_name: the rules hold one process corner, so this extraction serves SS, TT and FF alike, as sign-off's does"
puts "$check_name: PASS"
