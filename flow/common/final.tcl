# Final database and hand-off files

source [file join [file dirname [info script]] flow.tcl]
set clock_tree_built 1
# The routed stage: detailed routing, or the ECO on it where a block has one
set routed_stage $::env(ROUTED_STAGE)
open_stage $routed_stage
read_spef [file join $block_dir $routed_stage.spef]

# Check the finished layout
check_placement

save_stage 6_final
write_verilog [file join $block_dir 6_final.v]
file copy -force [file join $block_dir $routed_stage.spef] [file join $block_dir 6_final.spef]
write_sdc [file join $block_dir 6_final.sdc]
report_stage 6_final
