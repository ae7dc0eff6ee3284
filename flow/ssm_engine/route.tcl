# Engine routing

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
set clock_tree_built 1
open_stage 5_1_global_route

# Route in detail. Where markers remain once the count stops falling, route
# again from those wires: the first call of run E12 left 49 shorts and
# spacing faults along the first channel's west macros, with every other
# wire in place.
detailed_route -output_drc [file join $report_dir 5_route.drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc [file join $report_dir 5_route.drc.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1
}

# Fill the rows
filler_placement $fill_cells
check_placement
report_engine_figures 5_route

# Extract the routed wires, and read them back for timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
save_stage 5_route
write_spef [file join $block_dir 5_route.spef]
read_spef [file join $block_dir 5_route.spef]
report_stage 5_route
