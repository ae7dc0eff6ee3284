# Engine global routing

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
set clock_tree_built 1
open_stage 4_cts

# Route globally, keeping a share of each layer for the detailed router. M6
# keeps less: over the SRAMs, which block M1 to M4, it is the only layer
# that carries the chunk data west, and it has no cell pins to reach there.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
global_route -congestion_report_file [file join $report_dir 5_1_global_route.congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_global_route_first

# Repair timing on the global routes, setup only where it fails and by
# sizing and threshold swaps alone, which add and move no cell. Buffers and
# moves from a setup repair here landed in the first pair channel's upper
# end, and its incremental route overflowed (run E13).
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -sequence {size vt_swap}
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_global_route.repaired.rpt]
check_placement

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_stage 5_1_global_route
report_engine_figures 5_1_global_route
