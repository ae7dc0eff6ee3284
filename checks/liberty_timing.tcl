# Port timing of a block's model in a scratch design

foreach file $::env(TIMING_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
set out [open $::env(TIMING_OUT) w]

if {$::env(TIMING_STEP) eq "reference"} {
  # Time the block's own netlist with sign-off's parasitics and constraints,
  # and write the early and late clock arrival at each reference pin
  read_spef $::env(TIMING_SPEF)
  source /opt/signoff/sdc.tcl
  set clock_tree_built 1
  source $::env(TIMING_SDC)
  foreach {clock name} $::env(TIMING_PINS) {
    set pin [get_pins $name]
    puts $out [join [list $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
} else {
  # Write the worst setup and hold path of every clocked port of the model
  source $::env(TIMING_SDC)
  foreach {ports side} [list [all_inputs] from [all_outputs] to] {
    foreach port $ports {
      foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -$side $port -path_delay $delay]
        if {[llength $path] == 0} {
          continue
        }
        puts $out [join [list [get_full_name $port] $side $kind [get_property $path slack] [get_property $path arrival]] "\t"]
      }
    }
  }
}
close $out
puts "liberty_timing: wrote $::env(TIMING_OUT)"
