# Block views for the level above

source [file join [file dirname [info script]] flow.tcl]
set clock_tree_built 1
set corner $::env(VIEW_CORNER)
set view_dir [file join $block_dir views]
file mkdir $view_dir

# Read one corner alone, so that its view gets its own clock-to-output
foreach file [concat [liberty_files $corner $flavours] [macro_liberty_files $macros] [block_liberty_files $blocks $corner]] {
  read_liberty $file
}
read_db [file join $block_dir 6_final.odb]

# The views take no driving cell on the clock port, which write_timing_model
# would count into every arc. The wires are sign-off's extraction of this
# corner, so that the model times the ports as sign-off does.
set ::env(SDC_NO_DRIVERS) 1
read_constraints
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top}_$corner [file join $view_dir ${top}_$corner.lib]
puts "flow: wrote the $corner view"

# Write the abstract in the slow corner's session only
if {$corner ne "SS"} {
  exit
}
set lef_file [file join $view_dir $top.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# The writer closes a layer over the whole rectangle once anything lies on it,
# and it blocks the notch on every layer, so even Pad comes out closed. Every
# layer that the layout leaves to its supply pins is cut back to the notch.
proc via_layers {via} {
  global via_layer_names
  if {![info exists via_layer_names($via)]} {
    set via_layer_names($via) [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
  }
  return $via_layer_names($via)
}
set block [ord::get_db_block]
set drawn [dict create]

# Collect the masters' layers
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box isVia]} {
      foreach layer [via_layers [$box getTechVia]] {
        dict set drawn $layer 1
      }
    } else {
      dict set drawn [[$box getTechLayer] getName] 1
    }
  }
}

# Collect the routed wires' layers
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [via_layers $via] {
        dict set drawn $layer 1
      }
    } else {
      dict set drawn [[$shape getTechLayer] getName] 1
    }
  }
}

# Sort the pin shapes into supply and signal
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend supply_pins $layer [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        dict set drawn $layer 1
      }
    }
  }
}

# Count the special wires and vias that lie wholly on a supply pin as part of it
set special [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set pieces [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach piece $pieces {
        set layer [[$piece getTechLayer] getName]
        if {[dict exists $drawn $layer]} {
          continue
        }
        if {![dict exists $supply_pins $layer]} {
          dict set drawn $layer 1
          continue
        }
        dict lappend special $layer [odb::newSetFromRect [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      }
    }
  }
}
dict for {layer pieces} $special {
  if {[dict exists $drawn $layer]} {
    continue
  }
  set off_pin [odb::subtractSet [odb::orSets $pieces] [odb::orSets [dict get $supply_pins $layer]]]
  if {[llength [odb::getRectangles $off_pin]]} {
    dict set drawn $layer 1
  }
}

# Count the wells, diffusion, gate and implants as drawn wherever the block
# holds standard cells, since their layouts draw them although no LEF does
if {[llength [lsearch -all -inline -not [lmap inst [$block getInsts] {[[$inst getMaster] isBlock]}] 1]]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      dict set drawn [$layer getName] 1
    }
  }
}

# Find the notch as the rectangle less the die polygon. A slab between two of
# the polygon's x coordinates is inside between alternate edges that cross it.
set points [[$block getDieAreaPolygon] getPoints]
set edges [lmap first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {list {*}$first {*}$second}]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set inside {}
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
  set ys {}
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {$y1 == $y2 && min($x1, $x2) <= $left && max($x1, $x2) >= $right} {
      lappend ys $y1
    }
  }
  foreach {bottom top} [lsort -integer $ys] {
    lappend inside [odb::newSetFromRect $left $bottom $right $top]
  }
}
set die [$block getDieArea]
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notch [odb::getRectangles [odb::subtractSet $outline [odb::orSets $inside]]]

# Cut the other layers' obstructions back to the notch
set dbu [$block getDbUnitsPerMicron]
set notch_lines [lmap rect $notch {
  format "     RECT  %s ;" [join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    format %.10g [expr {double($value) / $dbu}]
  }]]
}]
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set kept {}
set opened {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {![dict exists $drawn $layer]} {
      lappend opened $layer
      if {[llength $notch_lines]} {
        lappend kept $line {*}$notch_lines
      }
      continue
    }
  } elseif {$in_obs && $layer in $opened} {
    continue
  }
  lappend kept $line
}
set file [open $lef_file w]
puts -nonewline $file [join $kept "\n"]
close $file
if {[llength $opened]} {
  puts "flow: abstract open outside the notch on [join $opened]"
} else {
  puts "flow: abstract keeps the obstruction of every layer"
}
