# Engine final database and hand-off files

source [file join [file dirname [info script]] .. common flow.tcl]
set clock_tree_built 1
open_stage $::env(ROUTED_STAGE)
read_spef [file join $block_dir $::env(ROUTED_STAGE).spef]

# Swap the cells of every path under the margin on the extracted wires to a
# faster flavour of the same footprint, which moves no cell and no wire. In
# run E53 sign-off read the chunk-data path capture_data[733] to
# chunk_data[733] 25 ps below the flow's extraction, and flat timing with
# cross-level coupling 9 ps lower still, at -5.2 ps. The margin is in ps.
set final_setup_margin 50
repair_timing -setup -sequence vt_swap -setup_margin $final_setup_margin -max_buffer_percent 0
check_placement

save_stage 6_final
write_verilog [file join $block_dir 6_final.v]
file copy -force [file join $block_dir $::env(ROUTED_STAGE).spef] [file join $block_dir 6_final.spef]
write_sdc [file join $block_dir 6_final.sdc]
report_stage 6_final
