# Clock insertion at the port registers

set check_name port_clocks
set corner SS
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
}
set out_dir [file join build port_clocks $corner]
if {[info exists ::env(FLAT_OUT)]} {
  set out_dir $::env(FLAT_OUT)
}

# Load the flat design in function mode
set ::env(FLAT_MODE) func
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
if {[llength $problems]} {
  stop "$corner the flat design is not fit to time, [join $problems {, }]"
}

# Return the clock pins of the registers that hold the pins, on one side of
# the tile edge and on one clock. Clock gates and SRAMs are left out.
proc clock_pins {pins side clock} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    set inside [expr {[lindex [split [get_full_name $cell] /] 0] in $::tiles}]
    if {$inside != ($side eq "tile")} {
      continue
    }
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]
        || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      if {$clock in [lmap item [get_property $clock_pin clocks] { get_name $item }]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

# Return the arrival midway between early and late, so that the derates cancel
proc arrival {object} {
  expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2.0}
}

if {[catch {
  # Gather the tile pins
  set tile_inputs {rst_n chunk_valid chunk_first chunk_last chunk_data[*] carry_in[*]}
  set tile_outputs {carry_valid carry_out[*] prod_valid prod_data[*]}
  set input_pins {}
  set output_pins {}
  foreach tile $tiles {
    foreach name $tile_inputs {
      lappend input_pins {*}[get_pins $tile/$name]
    }
    foreach name $tile_outputs {
      lappend output_pins {*}[get_pins $tile/$name]
    }
  }

  # Gather the register groups
  set token_inputs [get_ports -filter "direction == input" tok_*]
  set result_outputs [get_ports -filter "direction == output" res_*]
  set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
  set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
  set groups [list \
    token "token inputs" clk [clock_pins [get_fanout -from $token_inputs -endpoints_only] top clk] \
    result "result outputs" clk [clock_pins [get_fanin -to $result_outputs -startpoints_only] top clk] \
    cfg "register port" cfg_clk [concat \
      [clock_pins [get_fanout -from $cfg_inputs -endpoints_only] top cfg_clk] \
      [clock_pins [get_fanin -to $cfg_outputs -startpoints_only] top cfg_clk]] \
    tile_edge "tile edge, inside" clk [concat \
      [clock_pins [get_fanout -from $input_pins -endpoints_only] tile clk] \
      [clock_pins [get_fanin -to $output_pins -startpoints_only] tile clk]] \
    top_edge "tile edge, top side" clk [concat \
      [clock_pins [get_fanin -to $input_pins -startpoints_only] top clk] \
      [clock_pins [get_fanout -from $output_pins -endpoints_only] top clk]]]

  # Measure the insertion delay from the clock port
  set register_file [file join $out_dir registers.txt]
  set channel [open $register_file w]
  foreach {group title clock pins} $groups {
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
      error "no register found for the $title"
    }
    set source [arrival [get_ports $clock]]
    set times {}
    foreach pin $pins {
      set time [expr {[arrival $pin] - $source}]
      lappend times [list $time [get_full_name $pin]]
      puts $channel [format "%-10s %8.1f  %s" $group $time [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set values [lmap item $times { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set stats $group [list $title $clock [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] [lindex $times 0 1] [lindex $times end 1]]
    puts "$check_name: $corner [llength $values] registers of the $title"
  }
  close $channel
} message]} {
  stop "$corner $message"
}

# Judge the skew within each group, and the step across the tile edge
set limit [env_or PORT_SKEW_LIMIT_PS 50]
set report [file join $out_dir report.txt]
set channel [open $report w]
puts $channel "Clock insertion at the port registers of ssm_engine, function mode, corner $corner, limit $limit ps"
puts $channel ""
puts $channel [format "%-22s %-8s %6s %8s %8s %8s %8s  %s" group clock count min mean max skew verdict]
set failed 0
dict for {group values} $stats {
  lassign $values title clock count low mean high skew earliest latest
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $channel [format "%-22s %-8s %6d %8.1f %8.1f %8.1f %8.1f  %s" $title $clock $count $low $mean $high $skew $verdict]
  puts [format "%s: %s %s %-22s insertion %6.1f %6.1f %6.1f ps, skew %5.1f ps" \
    $check_name $verdict $corner $title $low $mean $high $skew]
  set extremes($group) "earliest $earliest, latest $latest"
}
set step [expr {[lindex [dict get $stats tile_edge] 4] - [lindex [dict get $stats top_edge] 4]}]
set verdict [expr {abs($step) <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts $channel ""
puts $channel [format "Mean insertion inside the tile edge less that of the top side: %.1f ps, %s" $step $verdict]
puts $channel ""
foreach group [dict keys $stats] {
  puts $channel "[lindex [dict get $stats $group] 0]: $extremes($group)"
}
close $channel
puts [format "%s: %s %s tile edge step of mean insertion %.1f ps" $check_name $verdict $corner $step]

if {$failed} {
  puts "$check_name: FAIL $corner $failed of [expr {[dict size $stats] + 1}] limits of $limit ps exceeded, see $report"
  exit 1
}
puts "$check_name: PASS $corner every group within $limit ps, see $report"
