# Engine placement

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 2_floorplan

# Buffer every port, as the electrical check asks. The inputs take a plain
# buffer of the primary flavour rather than the fastest one: every input's
# least delay is 0 against the registers' mean clock arrival, and the
# stream's 960 inputs would otherwise each need hold buffers.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs

# Place for timing, leaving the netlist to the repairs below. Buffering
# during placement, before the chains and the tiles' pins are settled,
# left about a third more buffers in the spine.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Stitch the chains by location, through the tiles' own chains
stitch_engine_chains $scan_chains $scan_cfg_chain $tile_scan_chains $tile_scan_chain_length

# Repair slew, load and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placement; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
report_engine_figures 3_place
check_timed 3_place
check_supplies 3_place
