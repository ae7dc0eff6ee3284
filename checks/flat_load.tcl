# Load the flat engine

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set flat_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists flat_db]} {
  set flat_db [file join $flat_root build flat ssm_engine_flat.odb]
  if {[info exists ::env(FLAT_DB)]} {
    set flat_db $::env(FLAT_DB)
  }
}
source [file join $flat_root flow common platform.tcl]
source [file join $flat_root flow ssm_engine setup.tcl]

# Read the kit's LEFs, then the flat database
foreach lef [lef_files $flavours $macros] {
  if {![file exists $lef]} {
    error "flat_load: no LEF $lef"
  }
  read_lef $lef
  puts "flat_load: read $lef"
}
if {![file exists $flat_db]} {
  error "flat_load: no flat database $flat_db"
}
read_db $flat_db
set flat_block [ord::get_db_block]
puts "flat_load: read $flat_db, design [$flat_block getName],\
  [llength [$flat_block getInsts]] instances, [llength [$flat_block getNets]] nets"
