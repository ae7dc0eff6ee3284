# Write the flat engine's database

proc stop {message} {
  puts "flat_layout: FAIL $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLAT_DEF)] || ![info exists ::env(FLAT_DB)]} {
  stop "FLAT_DEF and FLAT_DB must name the flat DEF and the database to write"
}
set def_file $::env(FLAT_DEF)
set db_file $::env(FLAT_DB)
if {![file exists $def_file]} {
  stop "no flat DEF $def_file"
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source [file join $root flow common platform.tcl]
source [file join $root flow ssm_engine setup.tcl]

if {[catch {
  # Read the kit's LEFs and the flat DEF
  foreach lef [lef_files $flavours $macros] {
    read_lef $lef
    puts "flat_layout: read $lef"
  }
  set start [clock milliseconds]
  read_def $def_file
  set block [ord::get_db_block]
  puts "flat_layout: read $def_file in [expr {([clock milliseconds] - $start) / 1000.0}] s,\
    [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  # Write the database beside a temporary name, then move it
  write_db $db_file.tmp
  file rename -force $db_file.tmp $db_file
  puts "flat_layout: wrote $db_file"
} message]} {
  stop "writing the flat database: $message"
}
