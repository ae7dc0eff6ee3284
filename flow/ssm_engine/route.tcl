# Engine routing

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
set clock_tree_built 1
open_stage 4_cts

# Route globally, keeping a share of each layer for the detailed router. M6
# keeps less: over the SRAMs, which block M1 to M4, it is the only layer
# that carries the chunk data west, and it has no cell pins to reach there.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
global_route -congestion_report_file [file join $report_dir 5_route.congestion.rpt]

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Route in detail
detailed_route -output_drc [file join $report_dir 5_route.drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1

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
