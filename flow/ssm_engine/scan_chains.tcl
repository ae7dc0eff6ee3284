# Engine scan chains

# Return the instances whose CLK pin the port's clock reaches through buffers
proc clock_sink_instances {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set nets [list $net]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "CLK"} {
        dict set sinks [$inst getName] 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Return {inst x y} of each placed scan flop in the list of instances
proc placed_scan_flops {insts} {
  set flops {}
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Link a list of scan flops in order from a net; return the last flop's output
proc link_flops {net flops} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [flop_output_net $inst]
  }
  return $net
}

# Return the port that drives a net through buffers, or nothing
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Return the net on a tile's scan output, made if the netlist left it open
proc tile_scan_output_net {tile index} {
  set output [$tile findITerm "scan_out\[$index\]"]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tile getName]_scan_out_$index"]
    $output connect $net
  }
  return $net
}

# Move the first stages of synchronizers off the end of a chain, so that no
# chain's scan output is driven by a flop that may be metastable
proc end_off_synchronizer {flops} {
  if {[llength $flops] == 0} {
    return $flops
  }
  set last [lindex $flops end]
  if {![string match $::synchronizer_first_stage [[lindex $last 0] getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_first_stage [[lindex [lindex $flops $index] 0] getName]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  error "scan: every flop of a chain is a synchronizer's first stage"
}

# Stitch the engine's chains by location. The configuration clock's flops
# form a chain of their own on scan port $cfg_chain, so that no chain changes
# clock. Every other port starts with the tile chains that the RTL joins to
# it: chain k of a lower tile, then chain k of the upper tile in the same
# column, pair 8c + k on the pair's port, with the pair left over behind the
# last pair. The compute clock's scan flops are cut into as many strips as
# those ports, west to east, and each chain carries on from its upper tile up
# the west half of its strip and down the east half to its scan output.
# tile_chain_length is the flop count of one tile chain.
proc stitch_engine_chains {chains cfg_chain tile_chains tile_chain_length} {
  set block [ord::get_db_block]
  set cfg_sinks [clock_sink_instances cfg_clk]
  set compute {}
  set configuration {}
  foreach flop [placed_scan_flops [$block getInsts]] {
    if {[dict exists $cfg_sinks [[lindex $flop 0] getName]]} {
      lappend configuration $flop
    } else {
      lappend compute $flop
    }
  }
  set count [llength $compute]
  if {$count == 0 || [llength $configuration] == 0} {
    error "scan: [llength $compute] compute and [llength $configuration] configuration scan flops"
  }

  # Configuration chain, west to east
  set net [port_net "scan_in\[$cfg_chain\]"]
  set net [link_flops $net [end_off_synchronizer [lsort -integer -index 1 $configuration]]]
  scan_drive_output "scan_out\[$cfg_chain\]" $net
  set lengths [dict create $cfg_chain [llength $configuration]]

  # Find each compute port's end in the tiles, following the RTL's joins
  set ports {}
  for {set port 0} {$port < $chains} {incr port} {
    if {$port != $cfg_chain} {
      lappend ports $port
    }
  }
  set compute_chains [llength $ports]
  for {set pair 0} {$pair < 4 * $tile_chains} {incr pair} {
    set column [expr {$pair / $tile_chains}]
    set index [expr {$pair % $tile_chains}]
    set chain [expr {min($pair, $compute_chains - 1)}]
    set port [lindex $ports $chain]
    set upper [$block findInst u_tile[expr {2 * $column}]]
    set lower [$block findInst u_tile[expr {2 * $column + 1}]]
    set input [$lower findITerm "scan_in\[$index\]"]
    if {$pair < $compute_chains && [port_behind [$input getNet]] ne "scan_in\[$port\]"} {
      error "scan: [$lower getName]/scan_in\[$index\] is not on scan_in\[$port\] as the RTL joins it"
    }
    set tile_end($chain) [tile_scan_output_net $upper $index]
    dict incr tile_flops $chain [expr {2 * $tile_chain_length}]
  }

  # Share the top's flops so that the chains come out about equally long:
  # a chain that carries two tile pairs takes fewer of them, or none
  set total [expr {$count + [tcl::mathop::+ {*}[dict values $tile_flops]]}]
  set even [expr {double($total) / $compute_chains}]
  set wanted {}
  for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend wanted [expr {max(0.0, $even - [dict get $tile_flops $chain])}]
  }
  set scale [expr {$count / [tcl::mathop::+ {*}$wanted]}]
  set bounds [list 0]
  set sum 0.0
  foreach share $wanted {
    set sum [expr {$sum + $share * $scale}]
    lappend bounds [expr {min($count, int(round($sum)))}]
  }

  # Compute chains. In each strip the register tree's flops come first, up
  # the west half and down the east half, then the token port's registers in
  # the same way. The token registers' clock branch leads the register tree,
  # so that a link from a token register into a tree flop needs hold delay
  # for the whole lead, while a link the other way gains it: stitched by
  # location alone, 93 links ran from token registers into tree flops and
  # missed sign-off's hold by up to 39 ps without repair (run E27).
  set token {}
  foreach name [dict keys [token_port_registers]] {
    dict set token [[$block findInst $name] getName] 1
  }
  set by_x [lsort -integer -index 1 $compute]
  set crossings 0
  for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set first [lindex $bounds $chain]
    set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
    set strip [lrange $by_x $first $last]
    set order {}
    foreach on_branch {0 1} {
      set part [lmap flop $strip {
        expr {[dict exists $token [[lindex $flop 0] getName]] == $on_branch ? $flop : [continue]}
      }]
      set half [expr {[llength $part] / 2}]
      set up [lsort -integer -increasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
      lappend order {*}$up {*}$down
      if {$on_branch && [llength $part] && [llength $order] > [llength $part]} {
        incr crossings
      }
    }
    set port [lindex $ports $chain]

    set net [link_flops $tile_end($chain) [end_off_synchronizer $order]]
    scan_drive_output "scan_out\[$port\]" $net
    dict set lengths $port [llength $strip]
  }

  # Buffer each scan input that had no load when the ports were buffered
  for {set port 0} {$port < $chains} {incr port} {
    set loads [[$block findNet "scan_in\[$port\]"] getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::input_port_buffer} {
      continue
    }
    insert_buffer -buffer_cell $::input_port_buffer -net [get_nets "scan_in\[$port\]"] \
      -buffer_name scan_input -net_name scan_input
  }

  set summary [lmap port [lsort -integer [dict keys $lengths]] { dict get $lengths $port }]
  puts "scan: $crossings chains pass from the register tree to the token port's registers, each once"
  puts "scan: stitched [expr {$count + [llength $configuration]}] flops into $chains chains, [llength $configuration] of cfg_clk on port $cfg_chain; the top's own flops by port: [join $summary {, }]"
}
