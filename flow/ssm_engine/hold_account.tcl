# Engine hold buffer account

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] hold_groups.tcl]
set clock_tree_built 1
open_stage 6_final
set block [ord::get_db_block]

# Date each hold buffer by the first saved stage that holds it. The hold
# repair names its cells hold, then a number.
set steps {4_cts clock 5_1_global_route "global route" 5_2_route_eco "routed ECO"}

# Return the names of the hold buffers in a stage's DEF
proc hold_names {stage} {
  set names {}
  set channel [open [file join $::block_dir $stage.def]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}
set first {}
foreach {stage step} $steps {
  foreach name [dict keys [hold_names $stage]] {
    if {![dict exists $first $name]} {
      dict set first $name $step
    }
  }
}

set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $buffers] == 0} {
  error "hold account: no hold buffer in 6_final"
}

# Group each buffer by the worst hold path through its input, with the
# flow's constraints, which leave the scan enable free so that shift paths
# count too
set table {}
set output [open [file join $block_dir hold_account.tsv] w]
puts $output "# Written by flow/ssm_engine/hold_account.tcl from [file join $block_dir 6_final.odb]"
puts $output "buffer\tmaster\tstep\tgroup\tstart\tend"
foreach name $buffers {
  if {![dict exists $first $name]} {
    error "hold account: $name is in no saved stage"
  }
  set step [dict get $first $name]
  set path [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {$path eq ""} {
    error "hold account: no hold path through $name"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set group [hold_group $start $end]
  set master [[[$block findInst $name] getMaster] getName]
  puts $output "$name\t$master\t$step\t$group\t$start\t$end"
  dict incr table [list $group $step]
  dict incr table [list $group total]
  dict incr table [list total $step]
  dict incr table [list total total]
}
close $output

# Print a row a group, a column a step
set groups [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]]
set groups [concat [lsort -dictionary [lsearch -all -inline -not -exact $groups total]] total]
set columns [concat [dict values $steps] total]
puts [format "account: %-48s %s" group [join [lmap column $columns { format " %12s" $column }] ""]]
foreach group $groups {
  set cells [lmap column $columns {
    format " %12d" [expr {[dict exists $table [list $group $column]] ? [dict get $table [list $group $column]] : 0}]
  }]
  puts [format "account: %-48s %s" $group [join $cells ""]]
}
