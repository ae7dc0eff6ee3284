# Stage checks that stop the flow

# Read constraints in which every name or pattern of a query must match
# something. The queries are wrapped for the length of the file only.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {"-quiet" in $args} {
        return $found
      }
      if {"-of_objects" in $args || "-filter" in $args} {
        if {[llength $found] == 0} {
          error "constraints: QUERY $args matches nothing"
        }
        return $found
      }
      foreach pattern [lindex $args end] {
        if {[llength [::loose_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
          error "constraints: QUERY $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Stop on an untimed endpoint or port, or an unclocked register. An endpoint
# that no clock reaches counts as timed only where a set_max_delay bounds it,
# as for an asynchronous input into a synchronizer's first stage.
proc check_timed {stage} {
  set file [file join $::report_dir $stage.check_setup.txt]
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -loops > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  set endpoint_file [file join $::report_dir $stage.unconstrained.txt]
  check_setup -verbose -unconstrained_endpoints > $endpoint_file
  set channel [open $endpoint_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set bounded 0
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    if {![regexp {^  (\S+)$} $line -> pin] || [llength [get_pins -quiet $pin]] != 1} {
      append text "\n$line"
      continue
    }
    set by_max_delay 0
    foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay max] {
      if {[$path_end is_path_delay]} {
        set by_max_delay 1
      }
    }
    if {$by_max_delay} {
      incr bounded
    } else {
      append text "\nunconstrained endpoint $pin"
    }
  }
  set text [string trim $text]
  if {$text ne ""} {
    puts $text
    error "check: $stage has untimed paths, see $file and $endpoint_file"
  }
  puts "check: every endpoint and port is timed, $bounded endpoints by a set_max_delay alone"
}

# Stop on a supply pin off its net, or a grid that falls apart
proc check_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$pin getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "check: $stage has $open unconnected supply pins"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::report_dir $stage.grid_$net.rpt]
  }
  puts "check: every supply pin is on its net, and the grid is whole"
}
