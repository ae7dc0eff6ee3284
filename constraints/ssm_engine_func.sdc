# Selective-scan engine, function mode

set period 1250
set cfg_period 10000

# Compute clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, asynchronous to clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The layout flow sets SDC_SCAN_FREE and leaves both test inputs free, so that
# shift and capture paths are repaired at this period too.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # Hold scan off in function mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Loads and drivers
set_load 4 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Token stream from the abutting discretization block
set_input_delay {*}$outside -max 440 [get_ports {tok_valid tok_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tok_valid tok_data[*]}]
set_output_delay {*}$outside -max 440 [get_ports tok_ready]
set_output_delay {*}$outside -min 0 [get_ports tok_ready]

# Result stream
set_input_delay {*}$outside -max 625 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 625 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports, half the period of their chain's clock. The configuration
# clock's flops form chain 16 of their own, so that no chain changes clock.
set cfg_scan_chain 16
set scan_in_names {}
set scan_out_names {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain != $cfg_scan_chain} {
    lappend scan_in_names "scan_in\[$chain\]"
    lappend scan_out_names "scan_out\[$chain\]"
  }
}
set scan_inputs [get_ports [concat scan_en $scan_in_names]]
set scan_outputs [get_ports $scan_out_names]
set_input_delay {*}$outside -max 625 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 625 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$cfg_outside -max 5000 [get_ports "scan_in\[$cfg_scan_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_scan_chain\]"]
set_output_delay {*}$cfg_outside -max 5000 [get_ports "scan_out\[$cfg_scan_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_scan_chain\]"]

# test_mode and scan_en are static in function mode, and sign-off holds them
# by case analysis. The layout flow leaves them free, so that the reset
# bypasses and the scan enable's tree are repaired too, and times them from
# the clock edge itself, since a static input has no budget to share. The
# enable's own budget applies in shift mode.
if {[info exists ::env(SDC_SCAN_FREE)]} {
  set_input_delay {*}$outside 0 [get_ports {test_mode scan_en}]

  # test_mode drops cfg_ack through the configuration resets, a path that the
  # port's budget against cfg_clk cannot hold, as for the resets below
  set_false_path -setup -from [get_ports test_mode] -to [get_ports cfg_ack]

  # Timed from a clk edge, test_mode would reach the cfg_clk registers across
  # an asynchronous boundary at whatever phase the two clocks meet. Sign-off
  # holds it constant in both modes, so only setup across that boundary is
  # dropped here. Left in, it drew setup repair into the pair channels.
  set_false_path -setup -from [get_ports test_mode] -to [get_clocks cfg_clk]
}

# Both resets assert asynchronously. Bound every path from the reset pins,
# through the synchronizers' clears to the registers and ports that the reset
# gates, to one compute period without clock latency, and drop the hold
# check, which has no meaning there. The input delay names no clock, so that
# the pins count as driven and stay off both clocks.
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_input_delay 0 $reset_ports
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# A reset drops cfg_ack at once through the configuration side's reset
# synchronizers. The port's budget of 4.5 ns counts against cfg_clk and leaves
# nothing of one compute period, so that path keeps only the bound on the
# synchronizers' clears above.
set_false_path -setup -from $reset_ports -to [get_ports cfg_ack]

# Register port crossing from cfg_clk to clk. The request level enters a
# two-flop synchronizer, and the held address and write data are read only
# once the synchronized request is up, so each path is bounded to one compute
# period without clock latency and has no hold check.
set request_side [get_cells -hier {*register_port*request* *register_port*access_*}]
set_max_delay 1250 -ignore_clock_latency -from $request_side -to [get_clocks clk]
set_false_path -hold -from $request_side -to [get_clocks clk]

# Register port crossing from clk to cfg_clk. The acknowledge level enters a
# two-flop synchronizer, and the held read data is sampled only once the
# synchronized acknowledge is up, so these paths are bounded in the same way.
set acknowledge_side [get_cells -hier {*register_file*ack_level* *register_file*read_hold*}]
set_max_delay 1250 -ignore_clock_latency -from $acknowledge_side -to [get_clocks cfg_clk]
set_false_path -hold -from $acknowledge_side -to [get_clocks cfg_clk]
