# Engine global routing

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
source /opt/signoff/sdc.tcl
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

# Return the lead of the earliest token port register over the registers'
# mean at the slow corner: the registers on the token branch's leaves
proc token_branch_lead {} {
  set earliest {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match *token_clock [[$clock getNet] getName]]} {
      continue
    }
    set arrival [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] / 1.05}]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  expr {[mean_clock_arrival clk slow] - $earliest}
}

# Report the token branch's lead on the global routes. It is not bounded
# here: in run E20 this estimate gave 18.2 ps before the repair and 66.9 ps
# after it, where sign-off read 40.5 ps on the extracted tree.
puts [format "global route: the token branch leads the registers' mean by %.1f ps" [token_branch_lead]]

# Repair timing on the global routes, setup only where it fails and by
# sizing and threshold swaps alone, which add and move no cell. Buffers and
# moves from a setup repair here landed in the first pair channel's upper
# end, and its incremental route overflowed (run E13). Hold waits for the
# routed database: on E27's layout the global routes' estimate of hold lay
# from 34 ps below to 26 ps above sign-off's at an endpoint, and its repair
# here added 2,382 buffers, 387 of them at the tiles' outputs, where
# sign-off's timing needed none. The setup repair also mends hold misses
# that it finds unless its hold buffers are capped, and took 1,122 on these
# estimates (run E30).
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -sequence {size vt_swap} -max_buffer_percent 0
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_global_route.repaired.rpt]
check_placement
estimate_parasitics -global_routing
puts [format "global route: after the repair the token branch leads the registers' mean by %.1f ps" [token_branch_lead]]

# Slew on the routes that the incremental routing left is repaired on the
# routed database, in the rounds of the routed ECO. A second round here added
# 518 buffers and its incremental route overflowed (run E47).
estimate_parasitics -global_routing
save_stage 5_1_global_route
report_stage 5_1_global_route
report_engine_figures 5_1_global_route
