# Flat timing views on the flat database

set root [file dirname [file dirname [file normalize [info script]]]]
set check_name flat_views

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

# Return the wire capacitance of a net in fF as report_net gives it
proc wire_capacitance {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "no single net $name in the database"
  }
  with_output_to_variable text { report_net -digits 5 $net }
  if {![regexp {Wire capacitance:\s+([-0-9.eE+]+)} $text -> value]} {
    error "cannot read the wire capacitance of $name from report_net"
  }
  return $value
}

# Read a SPEF, failing on any warning of the reader
proc read_view {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  with_output_to_variable text { read_spef $file }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if {[llength $warnings]} {
    foreach line [lrange $warnings 0 4] {
      puts "$::check_name: $line"
    }
    error "reading $file gave [llength $warnings] warnings, so some names are not those of the database"
  }
}

set database [env_or FLAT_VIEWS_DB build/flat/ssm_engine_flat.odb]
set view_dir [env_or FLAT_VIEWS_DIR build/flat/extraction]
set sample_count 3

if {[catch {
  source [file join $root flow common platform.tcl]
  source [file join $root flow ssm_engine setup.tcl]

  # Load the layout
  foreach file [concat [liberty_files FF $flavours] [macro_liberty_files $macros]] {
    read_liberty $file
  }
  if {![file readable $database]} {
    error "no layout database $database"
  }
  puts "$check_name: reading $database"
  read_db $database

  # Read the extraction at threshold 0 as written, then check that each loaded
  # driver has parasitics
  read_view [file join $view_dir flat_full.spef]
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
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
    # A driver left open gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "$check_name: flat_full.spef read, $bare drivers bare and $partial in part, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, for example [lrange $loaded 0 4]"
  }

  # Take the top nets and the tile copy nets with the most cross-level
  # coupling from the net table
  set channel [open [file join $view_dir nets.tsv]]
  set rows(top) {}
  set rows(tile) {}
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 8 && [string is double -strict [lindex $fields 4]] && [lindex $fields 4] > 0} {
      set level [expr {[lindex $fields 1] eq "top" ? "top" : "tile"}]
      lappend rows($level) [list [lindex $fields 0] [lindex $fields 4]]
    }
  }
  close $channel
  set samples {}
  foreach level {top tile} {
    if {[llength $rows($level)] < $sample_count} {
      error "nets.tsv holds fewer than $sample_count $level nets with cross-level coupling"
    }
    lappend samples {*}[lrange [lsort -real -decreasing -index 1 $rows($level)] 0 [expr {$sample_count - 1}]]
  }
  foreach sample $samples {
    lassign $sample name cross
    set wire($name,flat) [wire_capacitance $name]
  }

  # Compare each view's wire capacitance on those nets with the extraction's
  foreach {view factor} {nominal 1 setup 2 hold 0} {
    read_view [file join $view_dir flat_$view.spef]
    foreach sample $samples {
      lassign $sample name cross
      set value [wire_capacitance $name]
      set expected [expr {$wire($name,flat) + ($factor - 1) * $cross}]
      puts [format "%s: %-8s %s wire %.4f fF, expected %.4f fF" $check_name $view $name $value $expected]
      if {abs($value - $expected) > 0.002 + 1e-3 * $expected} {
        error "$view gives $name [format %.4f $value] fF of wire, not [format %.4f $expected] fF"
      }
    }
  }
} message]} {
  stop $message
}

puts "$check_name: read_spef grounds each coupling once by default, so flat_nominal.spef times as flat_full.spef does"
puts "$check_name: PASS every name of the views is found in $database"
