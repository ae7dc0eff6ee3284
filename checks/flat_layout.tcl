# Flat layout check in the database

proc stop {message} {
  puts "flat_layout: FAIL $message"
  exit 1
}

if {![info exists ::env(FLAT_DB)] || ![info exists ::env(FLAT_EXPECT)]} {
  stop "FLAT_DB and FLAT_EXPECT must name the flat database and the text check's expectations"
}
set flat_db $::env(FLAT_DB)
set expect_dir $::env(FLAT_EXPECT)
set problems {}

proc problem {message} {
  lappend ::problems $message
  if {[llength $::problems] <= 40} {
    puts "flat_layout: problem: $message"
  }
}

proc read_rows {name} {
  set path [file join $::expect_dir $name]
  if {![file exists $path]} {
    stop "no $path, which the text check writes"
  }
  set channel [open $path]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  if {![llength $rows]} {
    stop "$path is empty"
  }
  return $rows
}

# Return the part of a shape on a layer as a box list, or nothing
proc shape_box {shape layer} {
  if {![$shape isVia]} {
    if {[[$shape getTechLayer] getName] ne $layer} {
      return {}
    }
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set bbox [$via getBBox]
  set x [expr {[$shape xMin] - [$bbox xMin]}]
  set y [expr {[$shape yMin] - [$bbox yMin]}]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return {}
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}
}

# Return each shape of a net's wire as its box on the layer, or an empty list
proc wire_boxes {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    lappend boxes [expr {$layer eq "" ? {} : [shape_box $shape $layer]}]
  }
  return $boxes
}

# Load the database
set start [clock milliseconds]
if {[catch {source [file join [file dirname [file normalize [info script]]] flat_load.tcl]} message]} {
  stop "loading the flat database: $message"
}
set block [ord::get_db_block]
set copies [read_rows copies.tsv]
array set orient_name {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

if {[catch {
  # Check each copy's instances
  foreach row $copies {
    set copy [lindex $row 0]
    set found($copy,instances) 0
    set found($copy,nets) 0
    set found($copy,special) 0
    set found($copy,joins) 0
    set found($copy,open) 0
    set found($copy,straps) 0
  }
  set wrong 0
  foreach row [read_rows instances.tsv] {
    lassign $row name master x y orient
    set copy [lindex [split $name /] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr wrong
      if {$wrong <= 5} { problem "$copy: no instance $name" }
      continue
    }
    set location [$inst getLocation]
    if {[[$inst getMaster] getName] ne $master || [lindex $location 0] != $x || [lindex $location 1] != $y
        || [$inst getOrient] ne $orient_name($orient)} {
      incr wrong
      if {$wrong <= 5} {
        problem "$copy: $name is [[$inst getMaster] getName] at $location [$inst getOrient], not $master at $x $y $orient_name($orient)"
      }
      continue
    }
    incr found($copy,instances)
  }
  if {$wrong > 5} {
    problem "$wrong instances of the copies missing or placed wrong in all"
  }
  set prefixed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(u_tile\d+)/} [$inst getName] -> copy]} {
      incr prefixed
    }
  }
  set wanted 0
  foreach row $copies {
    incr wanted [lindex $row 6]
  }
  if {$prefixed != $wanted} {
    problem "the database holds $prefixed instances of the copies, the text $wanted"
  }
  # Report the top's cells over a copy, which the check allows
  foreach row $copies {
    lassign $row copy orient fx1 fy1 fx2 fy2
    set footprint($copy) [list $fx1 $fy1 $fx2 $fy2]
  }
  set covering {}
  foreach inst [$block getInsts] {
    if {[string match u_tile*/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach copy [array names footprint] {
      if {[overlaps $box $footprint($copy)]} {
        lappend covering "[$inst getName] over $copy"
      }
    }
  }
  puts "flat_layout: [llength $covering] of the top's instances overlap a copy's footprint[expr {[llength $covering] ? ", such as [join [lrange $covering 0 4] {, }]" : ""}]"
  puts "flat_layout: instances checked after [expr {([clock milliseconds] - $start) / 1000.0}] s"

  # Check the nets' shape counts
  set wrong 0
  foreach row [read_rows nets.tsv] {
    lassign $row name copy shapes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr wrong
      if {$wrong <= 5} { problem "no net $name" }
      continue
    }
    set count [llength [wire_boxes $net {}]]
    if {$copy eq "top"} {
      if {$count != $shapes} {
        problem "joined net $name holds $count shapes in the database, $shapes in the DEF"
      }
      continue
    }
    if {$count != $shapes} {
      incr wrong
      if {$wrong <= 5} { problem "$copy: net $name holds $count shapes, the tile's $shapes" }
      continue
    }
    incr found($copy,nets)
  }
  if {$wrong > 5} {
    problem "$wrong nets of the copies missing or wrong in all"
  }
  puts "flat_layout: net shapes checked after [expr {([clock milliseconds] - $start) / 1000.0}] s"

  # Join each pin: the top's shapes come first in the net's wire, the copies' after
  foreach row [read_rows joins.tsv] {
    lassign $row copy pin name layer x1 y1 x2 y2 top_shapes top_others tile_others
    set pin_box [list $x1 $y1 $x2 $y2]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      problem "$copy: no net $name on pin $pin"
      continue
    }
    set top_touch 0
    set copy_touch 0
    set index 0
    foreach box [wire_boxes $net $layer] {
      if {[llength $box] && [overlaps $box $pin_box]} {
        if {$index < $top_shapes} {
          incr top_touch
        } else {
          incr copy_touch
        }
      }
      incr index
    }
    incr found($copy,nets)
    # A side that connects nothing else to the pin has no wire to it
    if {!$top_others || !$tile_others} {
      if {($top_others && !$top_touch) || ($tile_others && !$copy_touch)} {
        problem "$copy: pin $pin of net $name on $layer ($pin_box) is touched by $top_touch of the top's shapes\
          and $copy_touch of the copy's"
      } else {
        incr found($copy,open)
      }
      continue
    }
    if {!$top_touch || !$copy_touch} {
      problem "$copy: pin $pin of net $name on $layer ($pin_box) is touched by $top_touch of the top's shapes\
        and $copy_touch of the copy's"
      continue
    }
    incr found($copy,joins)
  }
  puts "flat_layout: pin joins checked after [expr {([clock milliseconds] - $start) / 1000.0}] s"

  # Sort the supply wiring: the top's own first, then one part for each copy
  set supplies {}
  foreach net [$block getNets] {
    if {[llength [$net getSWires]]} {
      lappend supplies [$net getName]
    }
  }
  if {![llength $supplies]} {
    problem "no special wiring at all"
  }
  foreach supply $supplies {
    set net [$block findNet $supply]
    set swires [$net getSWires]
    set own($supply) [lindex $swires 0]
    foreach swire [lrange $swires 1 end] {
      set boxes [$swire getWires]
      set owner {}
      set first [lindex $boxes 0]
      set x [expr {([$first xMin] + [$first xMax]) / 2}]
      set y [expr {([$first yMin] + [$first yMax]) / 2}]
      foreach copy [array names footprint] {
        if {[inside [list $x $y $x $y] $footprint($copy)]} {
          set owner $copy
        }
      }
      if {$owner eq ""} {
        problem "$supply: a part of the supply wiring lies in no copy's footprint"
        continue
      }
      set straps($owner,$supply) {}
      foreach sbox $boxes {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![inside $box $footprint($owner)]} {
          problem "$owner: a $supply shape ($box) leaves the copy's footprint"
        }
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
          lappend straps($owner,$supply) $box
        }
        incr found($owner,special)
      }
    }
  }

  # Land each of the top's vias onto M6 inside a footprint on a strap of its net
  foreach supply $supplies {
    set others [lsearch -all -inline -not -exact $supplies $supply]
    foreach sbox [$own($supply) getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set bottom [$via getBottomLayer]
      if {[$bottom getName] ne "M6"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set box {}
      foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getName] eq "M6"} {
          set box [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
      set owner {}
      foreach copy [array names footprint] {
        if {[overlaps $box $footprint($copy)]} {
          set owner $copy
        }
      }
      if {$owner eq ""} {
        continue
      }
      set landed 0
      foreach strap [expr {[info exists straps($owner,$supply)] ? $straps($owner,$supply) : {}}] {
        if {[inside $box $strap]} {
          set landed 1
          break
        }
      }
      set shorted {}
      foreach other $others {
        foreach strap [expr {[info exists straps($owner,$other)] ? $straps($owner,$other) : {}}] {
          if {[overlaps $box $strap]} {
            set shorted $other
          }
        }
      }
      if {!$landed} {
        problem "$owner: the top's $supply via [$via getName] at $x $y lands on no $supply strap of the copy"
        continue
      }
      if {$shorted ne ""} {
        problem "$owner: the top's $supply via [$via getName] at $x $y touches a $shorted strap of the copy"
        continue
      }
      incr found($owner,straps)
    }
  }
  foreach row $copies {
    set copy [lindex $row 0]
    if {!$found($copy,straps)} {
      problem "$copy: no via of the top lands on its straps"
    }
  }
  puts "flat_layout: supply wiring checked after [expr {([clock milliseconds] - $start) / 1000.0}] s"
} message]} {
  stop "the database check stopped: $message"
}

# Compare with the text check and report
set table [list [format "%-8s %9s %7s %9s %8s %8s %7s %5s %6s" copy instances nets segments vias special joined open straps]]
foreach row $copies {
  lassign $row copy orient fx1 fy1 fx2 fy2 instances nets segments vias special
  foreach {key value} [list instances $instances nets $nets special $special] {
    if {$found($copy,$key) != $value} {
      problem "$copy: the database holds $found($copy,$key) $key, the text check counted $value"
    }
  }
  lappend table [format "%-8s %9d %7d %9d %8d %8d %7d %5d %6d" $copy $found($copy,instances) $found($copy,nets) $segments $vias \
    $found($copy,special) $found($copy,joins) $found($copy,open) $found($copy,straps)]
}
foreach row [read_rows joins.tsv] {
  incr pins([lindex $row 0])
}
foreach row $copies {
  set copy [lindex $row 0]
  if {$found($copy,joins) + $found($copy,open) != $pins($copy)} {
    problem "$copy: $found($copy,joins) of its $pins($copy) pins joined and $found($copy,open) open on one side"
  }
}

# Write the summary: segments and vias from the DEF, the rest from the database
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set channel [open [file join $expect_dir summary.txt] w]
puts $channel "Flat layout check of $flat_db, by checks/flat_layout.tcl after checks/flat_layout.py"
puts $channel [join $table \n]
puts $channel "open: pins with no connection on one side; straps: the top's vias onto M6 that land on a copy's strap"
puts $channel $verdict
close $channel
foreach line $table {
  puts "flat_layout: $line"
}

if {[llength $problems]} {
  puts "flat_layout: FAIL [llength $problems] problems, the first: [lindex $problems 0]"
  exit 1
}
puts "flat_layout: PASS [llength $copies] copies in $flat_db, checked in [expr {([clock milliseconds] - $start) / 1000.0}] s"
