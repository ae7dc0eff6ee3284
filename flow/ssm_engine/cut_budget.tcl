# Engine cut budget

source [file join [file dirname [info script]] .. common flow.tcl]
set stage [expr {[info exists ::env(CUT_STAGE)] ? $::env(CUT_STAGE) : "3_place"}]
open_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Find the outline, the notch and the hard instances
set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { um $value } }]
set xs [lsort -unique -real [lmap point $points { lindex $point 0 }]]
set ys [lsort -unique -real [lmap point $points { lindex $point 1 }]]
set die_width [lindex $xs end]
set die_height [lindex $ys end]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set chunk_boxes {}
set tile_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [string match u_chunk_* [$inst getName]]} {
    lappend chunk_boxes [concat [$inst getName] [box_um [$inst getBBox]]]
  } elseif {$master eq $tile_master} {
    lappend tile_boxes [concat [$inst getName] [box_um [$inst getBBox]]]
  }
}
set tiles_east [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 3 }]]
set column_x [lsort -unique -real [lmap box $chunk_boxes { lindex $box 1 }]]
set macro_width [expr {[lindex [lindex $chunk_boxes 0] 3] - [lindex [lindex $chunk_boxes 0] 1]}]
set macro_top [tcl::mathfunc::max {*}[lmap box $chunk_boxes { lindex $box 4 }]]

# Cuts: name, direction of the line, fixed coordinate, span. Each vertical
# line runs from the die's south edge to the notch, so every signal between
# its sides must cross it below the notch.
set cuts {}
set index 0
foreach x $column_x {
  lappend cuts [list "macro column $index" vertical [expr {$x + $macro_width / 2}] 0 $notch_y]
  incr index
}
set row_y [lsort -unique -real [lmap box $chunk_boxes { lindex $box 2 }]]
set upper_bottom [lindex $row_y end]
set lower_top [expr {[lindex $row_y 0] + ([lindex [lindex $chunk_boxes 0] 4] - [lindex [lindex $chunk_boxes 0] 2])}]
foreach west [lrange $column_x 0 end-1] east [lrange $column_x 1 end] {
  set gap [expr {$east - $west - $macro_width}]
  if {$gap < 10.0} {
    continue
  }
  set from [expr {$west + $macro_width}]
  foreach {label y} [list "between the rows" [expr {($lower_top + $upper_bottom) / 2}] "above the upper read pins" [expr {$upper_bottom + 15.0}]] {
    lappend cuts [list [format "channel at x %.1f, %s, signals of the channel and its macros" $from $label] horizontal $y $from $east $macro_width]
  }
}

# The chunk data of the lower macro row climbs to the spine between the
# tiles and the first channel, over the macros on M5 and M7 or beside them
set first_channel_east [expr {[lindex $column_x 1]}]
lappend cuts [list "feed zone west of the second macro column, above the upper read pins" horizontal [expr {$upper_bottom + 15.0}] $tiles_east $first_channel_east]
set tile_columns [lsort -unique -real [lmap box $tile_boxes { lindex $box 1 }]]
foreach x [lrange $tile_columns 1 end] {
  lappend cuts [list [format "tile column west edge at %.1f" $x] vertical [expr {$x + 1.0}] 0 $die_height]
}
lappend cuts [list "spine entrance" vertical [expr {$tiles_east - 1.0}] 0 $die_height]
lappend cuts [list "notch margin" vertical [expr {$notch_x + 1.0}] $macro_top $notch_y]

# Group each signal by its ends, following buffers and inverters
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc signal_group {ends} {
  set names [join $ends " "]
  foreach {group pattern} {
    carry {u_carry_|/carry_in|/carry_out}
    token {PORT:tok_}
    result {PORT:res_}
    register {PORT:cfg_}
    "write data" {/wd_in}
    "read data" {/rd_out}
    bank {/addr_in|/we_in|/ce_in}
    "chunk data" {capture_data|u_chunk_reader\.chunk_data|/chunk_data}
    "lane products" {/prod_}
  } {
    if {[regexp $pattern $names]} {
      return $group
    }
  }
  return other
}

set seen [dict create]
set signals {}
foreach net [$block getNets] {
  if {[dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set queue [list $net]
  set ends {}
  set points {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getId]]} {
            lappend queue $other_net
          }
        }
        continue
      }
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list [um $x] [um $y]]
    }
    foreach bterm [$current getBTerms] {
      lappend ends "PORT:[$bterm getName]"
      set box [$bterm getBBox]
      lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $points] > 1} {
    lappend signals [list [signal_group $ends] $points]
  }
}
puts "budget: $stage, [llength $signals] signals with two or more ends"

# Free tracks across a line on each layer that crosses it. A track is
# taken where an obstruction, a pin or a supply shape of its layer covers
# the line, with the layer's spacing around it, and outside the die.
proc layer_blockages {layer direction coordinate} {
  set block [ord::get_db_block]
  set spans {}
  set name [$layer getName]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set shapes [concat $shapes [$mpin getGeometry]]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $name} {
        continue
      }
      set rect [$shape getBox]
      $transform apply $rect
      lappend spans [rect_span $rect $direction $coordinate]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $name} {
          continue
        }
        lappend spans [rect_span [$wire getBox] $direction $coordinate]
      }
    }
  }
  lsearch -all -inline -not -exact $spans {}
}

proc rect_span {rect direction coordinate} {
  set at [ord::microns_to_dbu $coordinate]
  if {$direction eq "vertical"} {
    if {[$rect xMin] <= $at && [$rect xMax] >= $at} {
      return [list [$rect yMin] [$rect yMax]]
    }
  } elseif {[$rect yMin] <= $at && [$rect yMax] >= $at} {
    return [list [$rect xMin] [$rect xMax]]
  }
  return {}
}

proc inside_die {direction coordinate along} {
  if {$direction eq "vertical"} {
    set x $coordinate
    set y $along
  } else {
    set x $along
    set y $coordinate
  }
  expr {$x >= 0 && $y >= 0 && $x <= $::die_width && $y <= $::die_height && !($x > $::notch_x && $y > $::notch_y)}
}

proc free_tracks {direction coordinate from to} {
  set block [ord::get_db_block]
  set counts {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      continue
    }
    set layer_direction [$layer getDirection]
    if {($direction eq "vertical" && $layer_direction ne "HORIZONTAL") || ($direction eq "horizontal" && $layer_direction ne "VERTICAL")} {
      continue
    }
    set tracks [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set halo [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blockages [layer_blockages $layer $direction $coordinate]
    set free 0
    set total 0
    foreach track $tracks {
      set along [um $track]
      if {$along < $from || $along > $to || ![inside_die $direction $coordinate $along]} {
        continue
      }
      incr total
      set taken 0
      foreach span $blockages {
        if {$track >= [lindex $span 0] - $halo && $track <= [lindex $span 1] + $halo} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
      }
    }
    lappend counts [$layer getName] $total $free
  }
  return $counts
}

# Report each cut
foreach cut $cuts {
  lassign $cut name direction coordinate from to reach
  set line [format "budget: %s, %s line at %.2f um from %.2f to %.2f um" $name $direction $coordinate $from $to]
  puts $line
  set free_sum 0.0
  set usable 0.0
  foreach {layer total free} [free_tracks $direction $coordinate $from $to] {
    set adjustment [expr {$layer eq "M6" ? $route_adjustment_m6 : $route_adjustment}]
    set free_sum [expr {$free_sum + $free}]
    set usable [expr {$usable + $free * (1.0 - $adjustment)}]
    puts [format "budget:   %s %d tracks, %d free" $layer $total $free]
  }
  set crossing [dict create]
  foreach signal $signals {
    lassign $signal group points
    set low 0
    set high 0
    foreach point $points {
      lassign $point x y
      set across [expr {$direction eq "vertical" ? $x : $y}]
      set along [expr {$direction eq "vertical" ? $y : $x}]
      if {$across < $coordinate} {
        set low 1
      } else {
        set high 1
      }
    }
    set alongs [lmap point $points { expr {$direction eq "vertical" ? [lindex $point 1] : [lindex $point 0]} }]
    if {$reach ne "" && ([tcl::mathfunc::min {*}$alongs] < $from - $reach || [tcl::mathfunc::max {*}$alongs] > $to + $reach)} {
      continue
    }
    if {$low && $high} {
      set alongs [lmap point $points { expr {$direction eq "vertical" ? [lindex $point 1] : [lindex $point 0]} }]
      if {[tcl::mathfunc::max {*}$alongs] >= $from && [tcl::mathfunc::min {*}$alongs] <= $to} {
        dict incr crossing $group
      }
    }
  }
  set total_signals 0
  foreach group [lsort [dict keys $crossing]] {
    puts [format "budget:   %-14s %5d signals" $group [dict get $crossing $group]]
    incr total_signals [dict get $crossing $group]
  }
  puts [format "budget:   %d signals against %.0f free tracks, %.0f after the router's reserve (%.0f%%)" \
    $total_signals $free_sum $usable [expr {$usable > 0 ? 100.0 * $total_signals / $usable : 0}]]
}
