# Static supply drop of the flat engine

set root [file dirname [file dirname [file normalize [info script]]]]
set check_name flat_drop

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc say {message} {
  puts "$::check_name: $message"
  flush stdout
}

# Run a step of checks/flat_drop.py, which prints its own PASS or FAIL
proc run_python {args} {
  set command [concat [list python3 [file join $::root checks flat_drop.py]] $args]
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      stop "checks/flat_drop.py did not run: $message"
    }
    exit [expr {[lindex $code end] ? [lindex $code end] : 1}]
  }
}

proc read_table {file} {
  set channel [open $file]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  return $rows
}

# Session settings
set layout [env_or FLAT_DROP_LAYOUT flat]
if {$layout ni {flat top}} {
  stop "FLAT_DROP_LAYOUT must be flat or top, not $layout"
}
set out_dir [env_or FLAT_DROP_OUT [file join build flat drop]]
set engine_dir [env_or FLAT_DROP_ENGINE_DIR build/signoff/ssm_engine]
set tile_dir [env_or FLAT_DROP_TILE_DIR build/signoff/ssm_tile]
set top_def [env_or FLAT_DROP_TOP_DEF build/ssm_engine/6_final.def]
set edit_script [env_or FLAT_DROP_EDIT {}]
set limit_pct [env_or FLAT_DROP_LIMIT_PCT 3]
set share_limit_pct [env_or FLAT_DROP_SHARE_LIMIT_PCT 1]
set solve_timeout [env_or FLAT_DROP_SOLVE_TIMEOUT 900]

# Clear the results of an earlier run
file mkdir $out_dir
foreach pattern {*.vsrc *.sp *.sp.cir* *.voltage.csv *.faults.txt *.solver.log settings.tsv resistances.tsv
                 copies.tsv powers.tsv drop.tsv summary.txt} {
  file delete -force {*}[glob -nocomplain -directory $out_dir $pattern]
}

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source [file join $root flow common platform.tcl]
source [file join $root flow ssm_engine setup.tcl]
set tile_lef [file join [block_view_dir $tile_master] $tile_master.lef]

# Gather the feed points, resistances, copies and instance powers
say "layout $layout, results in $out_dir"
run_python inputs --out $out_dir --layout $layout --toml [file join $root signoff ssm_engine.toml] \
  --limits [file join $root signoff ssm_engine.limits.toml] \
  --liberty {*}[liberty_files TT $flavours] --tech-lef [lindex [lef_files {} {}] 0] \
  --rc-script [file join $platform_dir setRC.tcl] --rc-rules [file join $platform_dir rcx_patterns.rules] \
  --top-def $top_def --tile-lef $tile_lef --tile-master $tile_master \
  --top-power [file join $engine_dir power instances.tsv] --tile-power [file join $tile_dir power instances.tsv] \
  --macros {*}$macros --source-size $mesh_width

set settings [dict create {*}[concat {*}[read_table [file join $out_dir settings.tsv]]]]
set supply [dict get $settings supply]
set nets [env_or FLAT_DROP_NETS [dict get $settings nets]]
set copies [lrange [read_table [file join $out_dir copies.tsv]] 1 end]

# Problems that fail the check once every rail has been tried
set problems {}

if {[catch {
  # Load the layout
  set start [clock milliseconds]
  if {$layout eq "flat"} {
    set flat_db [env_or FLAT_DB [file join $root build flat ssm_engine_flat.odb]]
    source [file join $root checks flat_load.tcl]
  } else {
    foreach lef [concat [lef_files $flavours $macros] [list $tile_lef]] {
      read_lef $lef
    }
    read_def $top_def
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDefUnits]
  say "layout loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s, [llength [$block getInsts]] instances"

  # Apply the bad case's edit, which sees $block, $copies and $nets
  if {$edit_script ne ""} {
    say "sourcing $edit_script"
    source $edit_script
  }

  # Set the kit's resistances
  foreach row [lrange [read_table [file join $out_dir resistances.tsv]] 1 end] {
    lassign $row name kind ohms source
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the layout has no layer $name"
    }
    $layer setResistance $ohms
    if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
      error "$name took [$layer getResistance] ohms, not $ohms"
    }
    set given($name) $source
  }

  # List the layers of each rail's shapes, and count the top's vias onto each copy's M6
  foreach net $nets {
    set supply_net [$block findNet $net]
    if {$supply_net eq "NULL" || [$supply_net getSigType] ni {POWER GROUND}} {
      error "the layout has no supply net $net"
    }
    set used {}
    foreach row $copies {
      set landed([lindex $row 0],$net) 0
    }
    # The flat layout keeps the top's own wiring in the net's first special wire
    set first_wire [lindex [$supply_net getSWires] 0]
    foreach swire [$supply_net getSWires] {
      set top_wire [expr {$layout eq "top" || $swire eq $first_wire}]
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict set used [[$sbox getTechLayer] getName] 1
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach part [$via getBoxes] {
          dict set used [[$part getTechLayer] getName] 1
        }
        if {!$top_wire || [[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach row $copies {
          lassign $row copy orient x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr landed($copy,$net)
          }
        }
      }
    }
    foreach name [dict keys $used] {
      if {![info exists given($name)]} {
        error "$net has shapes on $name, for which the kit gives no resistance"
      }
    }
    if {![dict exists $used M9] || [dict exists $used Pad]} {
      error "$net has no M9 mesh to feed, or shapes above it"
    }
  }
  foreach row $copies {
    set copy [lindex $row 0]
    set counts [lmap net $nets { format "%d %s" $landed($copy,$net) $net }]
    say "$copy: [join $counts { and }] vias of the top inside its footprint onto M6"
    foreach net $nets {
      if {!$landed($copy,$net)} {
        lappend problems "$copy: no $net via of the top comes down onto M6 inside its footprint, so its straps are not fed"
      }
    }
  }

  # Give each instance its power. Spacers and taps that the tables leave out draw nothing.
  foreach row [read_table [file join $out_dir powers.tsv]] {
    dict set power [lindex $row 0] [lindex $row 2]
  }
  set unpowered {}
  set spacers 0
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
      dict unset power $name
      incr matched
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0
      incr spacers
    } else {
      lappend unpowered $name
    }
  }
  say "powers set on $matched instances, $spacers spacers and taps outside the tables at 0"
  if {[llength $unpowered]} {
    error "[llength $unpowered] instances that draw current have no power, such as [lrange $unpowered 0 4]"
  }
  if {[dict size $power]} {
    error "[dict size $power] instances of the power tables are missing from the layout, such as [lrange [dict keys $power] 0 4]"
  }

  # Set the rails' voltages
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }
} message]} {
  stop $message
}

# Solve each rail from its feed points, and write its network for the inner nodes
foreach net $nets {
  set start [clock milliseconds]
  set sources [file join $out_dir $net.vsrc]
  utl::teeStringBegin
  set failed [catch {
    analyze_power_grid -net $net -vsrc $sources -voltage_file [file join $out_dir $net.voltage.csv] \
      -error_file [file join $out_dir $net.faults.txt]
    write_pg_spice -net $net -vsrc $sources [file join $out_dir $net.sp]
  } message]
  set text [utl::teeStringEnd]
  set channel [open [file join $out_dir $net.solver.log] w]
  puts $channel $text
  close $channel
  if {$failed} {
    set faults 0
    set faults_file [file join $out_dir $net.faults.txt]
    if {[file exists $faults_file]} {
      set channel [open $faults_file]
      set faults [regexp -all -line {^violation type: Unconnected} [read $channel]]
      close $channel
    }
    if {$faults} {
      lappend problems "$net: the solver found $faults unconnected shapes and stopped ($message), see $faults_file"
    } else {
      lappend problems "$net: the solver stopped: $message, see [file join $out_dir $net.solver.log]"
    }
    continue
  }
  say "$net solved in [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "$check_name: FAIL $problem"
  }
  exit 1
}

# Judge the results
run_python report --out $out_dir --layout $layout --nets {*}$nets --def-units $units \
  --limit-pct $limit_pct --share-limit-pct $share_limit_pct --timeout $solve_timeout \
  --signoff-reports [file join $engine_dir report.json] [file join $tile_dir report.json]
