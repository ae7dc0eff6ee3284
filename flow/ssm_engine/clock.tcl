# Engine clock tree

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] token_registers.tcl]
source /opt/signoff/sdc.tcl
open_stage 3_place
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock before the tree is built. The
# builder would otherwise put them on a macro tree of their own, clocked well
# before or after the registers that drive them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams $inst
    $pin disconnect
  }
}
puts "clock: took [llength $srams] SRAM clock pins off the clock"

# Take the token port's registers off too: the registers that tok_valid and
# tok_data reach, and those that drive tok_ready. On the register tree they
# lagged its mean, and with the input budget of 0 from the mean their hold
# need took about four thousand delay buffers on the token inputs. They get
# a branch of their own from the root, delayed until they lead the mean by a
# bounded amount. On the SRAMs' branch, as in release 1.0, they led the far
# SRAMs by 13 to 14 ps on the fourth outline, so that no step of the root
# delay gave the SRAMs their lead with the token registers inside the port
# register skew, and sign-off read 12.7 ps more lead than the flow (run E18).
estimate_parasitics -placement
set token_registers [lmap name [dict keys [token_port_registers]] { $block findInst $name }]
foreach inst $token_registers {
  [$inst findITerm CLK] disconnect
}
puts "clock: took [llength $token_registers] token port registers off the clock"

# Build the trees. The tiles' views give the insertion delay behind their
# clock pins (max_clock_tree_path), which the builder balances against the
# top's registers, so that flops on both sides of a tile's edge see the clock
# together. The router's own options bound the skew and the slew.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  {*}[tool_options clock_tree]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Return the mean of the late and early arrival at a pin, as the port
# budgets take it at the registers: the late arrival less its 5% derate
proc clock_arrival {pin} {
  expr {[get_property [get_pins [pin_name $pin]] arrival_max_rise] / 1.05}
}

# Hang the SRAMs on a branch of their own from the clock's root net, the
# earliest point of the tree, and build it balanced. Their clock pins then
# see the edge before the registers that drive them: the SRAMs need 50 ps of
# hold on every input, which the early clock gives them from those
# registers, and their read data leaves earlier too, so that few hold
# buffers are needed. The branch's root buffer stands by the tree's root.
set clock_tree_built 1
set root_net [[$block findBTerm clk] getNet]
set tree_root [$block findInst clkbuf_0_clk]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root] sram_clock_root]
set box [$tree_root getBBox]
$branch_root setLocation [$box xMin] [$box yMin]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect $root_net
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
foreach inst $srams {
  [$inst findITerm $sram_clock_pin] connect $branch_net
}
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers {*}[tool_options clock_tree]
detailed_placement
estimate_parasitics -placement

# Return the SRAMs' lead: the registers' mean arrival less the latest SRAM
# clock arrival
proc sram_lead {} {
  set latest 0.0
  foreach inst $::srams {
    set latest [expr {max($latest, [clock_arrival [$inst findITerm $::sram_clock_pin]])}]
  }
  expr {[mean_clock_arrival clk slow] - $latest}
}

# Return the lead of the earliest token port register on the branch
proc token_lead {} {
  set earliest {}
  foreach inst $::token_registers {
    set arrival [clock_arrival [$inst findITerm CLK]]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  expr {[mean_clock_arrival clk slow] - $earliest}
}

# Delay the register tree at its root until the SRAMs lead it by at least the
# least lead, since the SRAMs' own branch, which spans the die, cannot come
# much earlier
set delays 0
while {[sram_lead] < $sram_clock_lead && $delays < 4} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins clkbuf_0_clk/A] \
    -buffer_name clock_delay -net_name clock_delayed
  detailed_placement
  estimate_parasitics -placement
  incr delays
  puts [format "clock: %d delay buffers, the SRAMs lead by %.1f ps" $delays [sram_lead]]
}

# Hang the token port registers on a branch of their own from the root net,
# build it balanced, and delay it at its root until its earliest register
# leads the registers' mean by no more than the bound
set token_root [odb::dbInst_create $block [[ord::get_db] findMaster $token_clock_root] token_clock_root]
$token_root setLocation [$box xMin] [$box yMin]
$token_root setPlacementStatus PLACED
[$token_root findITerm A] connect $root_net
set token_net [odb::dbNet_create $block token_clock]
$token_net setSigType CLOCK
[$token_root findITerm Y] connect $token_net
foreach inst $token_registers {
  [$inst findITerm CLK] connect $token_net
}
clock_tree_synthesis -clk_nets token_clock -buf_list $token_clock_buffers {*}[tool_options clock_tree]
detailed_placement
estimate_parasitics -placement
set token_delays 0
puts [format "clock: the token branch leads the registers' mean by %.1f ps before its delay" [token_lead]]
while {[token_lead] > $token_clock_lead_max && $token_delays < $token_clock_delays_max} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins token_clock_root/A] \
    -buffer_name token_delay -net_name token_delayed
  detailed_placement
  estimate_parasitics -placement
  incr token_delays
}
puts [format "clock: %d delay buffers at the token branch's root, its earliest register leads by %.1f ps" \
  $token_delays [token_lead]]

# Return the SRAMs' lead over the token branch: the earliest token port
# register's clock arrival less the latest SRAM's
proc sram_token_lead {} {
  set latest 0.0
  foreach inst $::srams {
    set latest [expr {max($latest, [clock_arrival [$inst findITerm $::sram_clock_pin]])}]
  }
  set earliest {}
  foreach inst $::token_registers {
    set arrival [clock_arrival [$inst findITerm CLK]]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  expr {$earliest - $latest}
}

# The token port's registers write the chunk SRAMs, which need 50 ps of hold
# on every input. Delay the register tree at its root, and the token branch
# after it, until the SRAMs lead the token branch by the least lead too.
puts [format "clock: the SRAMs lead the token branch by %.1f ps" [sram_token_lead]]
while {[sram_token_lead] < $sram_token_clock_lead && $delays < 4} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins clkbuf_0_clk/A] \
    -buffer_name clock_delay -net_name clock_delayed
  detailed_placement
  estimate_parasitics -placement
  incr delays
  while {[token_lead] > $token_clock_lead_max && $token_delays < $token_clock_delays_max} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins token_clock_root/A] \
      -buffer_name token_delay -net_name token_delayed
    detailed_placement
    estimate_parasitics -placement
    incr token_delays
  }
  puts [format "clock: %d delay buffers at the register tree's root and %d at the token branch's, the SRAMs lead the token branch by %.1f ps" \
    $delays $token_delays [sram_token_lead]]
}

set register_arrival [mean_clock_arrival clk slow]
foreach inst $srams {
  set pin [$inst findITerm $sram_clock_pin]
  set arrival [clock_arrival $pin]
  puts [format "clock: %s at %.1f ps, %.1f ps before the registers' mean of %.1f ps" [pin_name $pin] \
    $arrival [expr {$register_arrival - $arrival}] $register_arrival]
}
puts "clock: $delays delay buffers at the register tree's root"
puts [format "clock: the earliest token port register leads the registers' mean by %.1f ps at the slow corner, at most %.1f" \
  [token_lead] $token_clock_lead_max]

# Stop when the delays could not give both leads
if {[sram_lead] < $sram_clock_lead || [token_lead] > $token_clock_lead_max || [token_lead] < $token_clock_lead_min
    || [sram_token_lead] < $sram_token_clock_lead} {
  error [format "check: the SRAMs lead by %.1f ps (at least %.1f), the earliest token register by %.1f ps (from %.1f to %.1f), and the SRAMs lead the token branch by %.1f ps (at least %.1f)" \
    [sram_lead] $sram_clock_lead [token_lead] $token_clock_lead_min $token_clock_lead_max [sram_token_lead] $sram_token_clock_lead]
}

# Report the lead at the fast corner too, where the SRAMs' long wires keep
# more of their delay than the register tree's cells do
set fast_arrival [mean_clock_arrival clk fast]
set latest 0.0
foreach inst $srams {
  set early [get_property [get_pins [pin_name [$inst findITerm $sram_clock_pin]]] arrival_min_rise]
  set latest [expr {max($latest, $early / 0.95)}]
}
puts [format "clock: at the fast corner the SRAMs lead the registers' mean of %.1f ps by %.1f ps" \
  $fast_arrival [expr {$fast_arrival - $latest}]]

# Read the constraints again, so that port budgets follow the tree
read_constraints

# Repair setup where it fails. A setup repair with every path met still
# rebuffers and moves cells along the paths. Here it carried about 350 cells
# from the spine into the first pair channel, whose upper half then
# overflowed at global routing. Hold is repaired once, on the routed
# database: on E27's layout the placement's estimate of hold lay from 17 ps
# below to 15 ps above sign-off's at an endpoint, and its repair here with a
# 10 ps margin added 3,076 buffers where sign-off's timing needed a tenth of
# that.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -max_buffer_percent 0
}
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_engine_figures 4_cts
report_clock_skew > [file join $report_dir 4_cts.skew.txt]
