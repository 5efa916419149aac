# openroad -exit tools/check_floorplan.tcl, with CHECK_DB (a placed .odb) and CHECK_CONFIG (the
# level's config.mk). Holds the shard's placed database and flow settings to the floorplan and scan
# targets of the plan, and exits 1 on any miss.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] check_result.tcl]

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 56.0) <= 2.0}] utilization \
  "[format %.1f $utilization]% of [um [$core dx]] x [um [$core dy]] um, target 56 +- 2%"

# srams in one row flush with the north, west and east edges, in facing pairs (FN then N)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
result [expr {[llength $srams] == 8}] sram_count "[llength $srams] fakeram_256x128, 8 planned"
set srams [lmap item [lsort -integer -index 0 $srams] {lindex $item 1}]
set orientations [lmap sram $srams {$sram getOrient}]
set expected [lrepeat [expr {[llength $srams] / 2}] MY R0]
result [expr {$orientations eq $expected}] sram_orientation "west to east $orientations, expected $expected"
set tops [lsort -unique [lmap sram $srams {[$sram getBBox] yMax}]]
result [expr {$tops eq [list [$core yMax]]}] sram_row "tops at [lmap top $tops {um $top}] um, core top [um [$core yMax]] um"
if {[llength $srams]} {
  set west [[lindex $srams 0] getBBox]
  set east [[lindex $srams end] getBBox]
  result [expr {[$west xMin] == [$core xMin] && [$east xMax] == [$core xMax]}] sram_flush \
    "row from [um [$west xMin]] to [um [$east xMax]] um, core [um [$core xMin]] to [um [$core xMax]] um"
}
set channels {}
foreach {first second} $srams {
  lappend channels [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
}
result [expr {[llength $channels] && [tcl::mathfunc::min {*}$channels] >= 14.0}] sram_channels \
  "pin channels $channels um, at least 14"

# signal pins on the south (spine) edge: lookup, operation and return ports in the west half, the
# clock at the middle, scan at the east end
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set off_edge {}
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[regexp {^(lkp|op|ret|clear_done|core_rst_n)} $name] && $x >= $middle} {
        lappend misplaced $name
      }
      if {$name eq "core_clk" && abs($x - $middle) > 2 * $dbu} {
        lappend misplaced $name
      }
      if {[string match scan* $name] && $x < [$die xMax] - 0.1 * [$die dx]} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {![llength $off_edge]}] pin_edge "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
result [expr {![llength $misplaced]}] pin_order "[llength $misplaced] pins out of their group's place [lrange $misplaced 0 4]"

# no signal routing above M6
set top_level [[$tech findLayer M6] getRoutingLevel]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set max_level [expr {[$tech findLayer $max_layer] eq "NULL" ? 99 : [[$tech findLayer $max_layer] getRoutingLevel]}]
result [expr {$max_level <= $top_level}] routing_setting "MAX_ROUTING_LAYER = $max_layer, M6 at most"
set high {}
foreach layer [dict keys $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high $layer
  }
}
result [expr {![llength $high]}] pin_layers "[join [lsort [dict keys $pin_layers]]] for signal pins, M6 at most"

# Scan chains: from each scan input, through buffers, to an SI pin; from that flop's QN on to the next
# SI, until a scan output is reached.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set step [next_in_chain [$bterm getNet]]
  while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
    incr length
    set step [next_in_chain [[[lindex $step 1] findITerm QN] getNet]]
  }
  if {[lindex $step 0] eq "port" && $length > 0} {
    lappend chains "[$bterm getName] -> [[lindex $step 1] getName]: $length"
    incr chained $length
  }
}
result [expr {[llength $chains] == 2 && $chained == $scan_flops && $scan_flops > 0}] scan_chains \
  "[llength $chains] chains ([join $chains {, }]) hold $chained of $scan_flops scan flops, two planned"

set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] scan_flops "$plain_flops flops without scan"

# clock gates, each with its test enable on scan_en
set gates 0
set free {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set enable [[$inst findITerm SE] getNet]
    set source $enable
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
      set driver NULL
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set source NULL
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
      lappend free [$inst getName]
    }
  }
}
result [expr {$gates > 0 && ![llength $free]}] clock_gates "$gates clock gates, [llength $free] without scan_en on SE"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
