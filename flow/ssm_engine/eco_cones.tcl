# Functional ECO cones

# Read the patched RTL's synthesis and write, for each register that the ECO
# adds or changes, the cells of its fan-in cone with their connections. A
# cone ends at a register, a port, a macro or a tile. The ECO stage reads the
# file and rebuilds the cones in the routed database, where registers keep
# their names and gates do not.
source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set netlist $::env(ECO_NETLIST)
set cone_file $::env(ECO_CONES)

read_libraries
foreach file [lef_files $::flavours $::macros $::blocks] {
  read_lef $file
}
read_verilog $netlist
link_design $::top
set block [ord::get_db_block]

# Return the one register whose name starts with a prefix
proc find_register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $prefix matches [llength $found] cells of the patched netlist"
  }
  return [lindex $found 0]
}

# Tell a cone's end from a gate
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  return [$master isSequential]
}

# Name a new cell or net after its synthesis name
proc eco_name {name} {
  if {[string index $name 0] eq "_"} {
    return eco$name
  }
  return eco_$name
}

# Name a driver for the ECO stage: a port, a pin of a cell outside the cones,
# or a net inside them
proc driver_reference {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_boundary $inst]} {
        return [list pin [$inst getName] [[$iterm getMTerm] getName]]
      }
      return [list net [eco_name [$net getName]]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Walk each cone back from the register's inputs
set registers {}
set cells {}
set queue {}
foreach {prefix kind} $eco_registers {
  set register [find_register $prefix]
  set pins {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal] || $pin eq "CLK"} {
      continue
    }
    lappend pins $pin [driver_reference $net]
    lappend queue $net
  }
  lappend registers [list [$register getName] [[$register getMaster] getName] $kind $pins]
  puts "eco: register [$register getName] ($kind), [expr {[llength $pins] / 2}] input pins"
}

set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_boundary $inst] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set pins {}
    foreach pin_iterm [$inst getITerms] {
      set pin_net [$pin_iterm getNet]
      if {$pin_net eq "NULL" || [$pin_iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$pin_iterm getMTerm] getName]
      if {[$pin_iterm isOutputSignal]} {
        lappend pins $pin [list net [eco_name [$pin_net getName]]]
      } else {
        lappend pins $pin [driver_reference $pin_net]
        lappend queue $pin_net
      }
    }
    lappend cells [list [eco_name [$inst getName]] [[$inst getMaster] getName] $pins]
  }
}

# Write the cones
set channel [open $cone_file w]
puts $channel "# Fan-in cones of the ECO's registers, from $netlist"
puts $channel [list set eco_cone_registers $registers]
puts $channel [list set eco_cone_cells $cells]
close $channel
puts "eco: [llength $registers] registers and [llength $cells] gates in their cones, written to $cone_file"
