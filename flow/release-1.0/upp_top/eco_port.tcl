# Port nets with slow edges routed again on M7 and M6, with every other wire kept (variant eco_port,
# from the sign-off layout eco_swap; runs/top_r12_port.rst).
#
# top_r11_rewire (eco_rewire.tcl) gave the same nets the same guides and routed every signal wire
# again: the listed nets came out at 86 to 260 ps, but the new route of the other nets put four
# other port nets over the limit and moved an event input's setup to -2.8 ps, and three rewired
# inputs lost 62 to 76 ps of hold slack at FF, the part of their delay that the slow edge had been.
# So here:
# * only the listed nets and the nets of the new cells are routed again; the router keeps every other
#   wire. With the clock tree's non-default rule in place, the router in such a session found 905
#   spacing markers in the sign-off layout's own finished wires, 882 of them on clock nets
#   (tools/drt_eco_probe.tcl); with the rule taken off every net, it found none (runs/top_r11_rewire.rst).
#   The rule is taken off in this session: the clock wires stay as they were routed, with its double
#   spacing, and the new wires keep the LEF's spacing from them.
# * each register or macro pin that a listed input reaches gets delay buffers in front of it, as many
#   as its hold slack at FF on top_r11_rewire's layout asks for a margin of ECO_HOLD_TARGET_PS, and as
#   its setup slack at SS there allows (ECO_PORT_ENDPOINTS: tools/eco_endpoints.tcl on that layout).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/upp_top/eco_lists.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/11_eco_port_in.$suffix
}
load_design 11_eco_port_in.odb 11_eco_port_in.sdc
source flow/upp_shard/eco_common.tcl
source flow/upp_top/eco_guides.tcl
lassign [read_eco_misses $::env(ECO_MISSES)] slews

# slack on the rewired layout: hold the worst of every list, setup the worst at the slow corner
set hold_slack [dict create]
set setup_slack [dict create]
foreach file $::env(ECO_PORT_ENDPOINTS) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind pin slack
    switch -- $kind {
      corner {
        set corner $pin
      }
      hold {
        if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
          dict set hold_slack $pin $slack
        }
      }
      setup {
        if {$corner eq "slow" && (![dict exists $setup_slack $pin] || $slack < [dict get $setup_slack $pin])} {
          dict set setup_slack $pin $slack
        }
      }
    }
  }
  close $channel
}
if {![dict size $hold_slack]} {
  utl::error FLW 937 "no hold slack in ECO_PORT_ENDPOINTS"
}

# the listed nets: two-pin port nets over ECO_SLEW_PS at SS
set listed {}
foreach {name slew} $slews {
  if {$slew <= $::env(ECO_SLEW_PS)} {
    continue
  }
  set net [find_eco_net $block $name]
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1 && [$net getSigType] ni {POWER GROUND}} {
    lappend listed $net
  } else {
    utl::warn FLW 926 "$name: not a two-pin port net, left as routed"
  }
}

# The pins with hold slack that a listed input reaches through its buffers and gates, each pin once.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc reached_ends {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ {}} [pin_name $iterm]]
    if {[dict exists $::hold_slack $name]} {
      lappend ends [list $name $iterm]
      continue
    }
    # not through macros or registers
    set master [[$iterm getInst] getMaster]
    if {$depth == 0 || [$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend ends {*}[reached_ends [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $ends
}

remove_fillers
set before [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Delay buffers, as in the ECO's hold repair (eco_timing.tcl): a BUFx2 RVT adds about 10 ps of hold
# at FF and takes about 30 ps of setup at SS.
set hold_target $::env(ECO_HOLD_TARGET_PS)
set setup_target 8.0
set buffer_hold 10.0
set buffer_setup 30.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delays 0
set done [dict create]
set inputs 0
foreach net $listed {
  set bterm [lindex [$net getBTerms] 0]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  incr inputs
  foreach end [reached_ends $net 12] {
    lassign $end pin data
    if {[dict exists $done $pin]} {
      continue
    }
    dict set done $pin 1
    set slack [dict get $hold_slack $pin]
    if {$slack >= $hold_target} {
      continue
    }
    set count [expr {int(ceil(($hold_target - $slack) / $buffer_hold))}]
    set setup [expr {[dict exists $setup_slack $pin] ? [dict get $setup_slack $pin] : 300.0}]
    set room [expr {int(floor(($setup - $setup_target) / $buffer_setup))}]
    if {$room < $count} {
      utl::warn FLW 892 "$pin: hold [format %.1f $slack] ps needs $count buffers, setup allows $room"
      set count [expr {max($room, 0)}]
    }
    # at the pin, which for a shard lies on its edge
    set box [$data getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set old [$data getNet]
      set buffer [odb::dbInst_create $block $delay_master eco_port_hold_$delays]
      set delayed [odb::dbNet_create $block eco_port_hold_net_$delays]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $delayed
      $data disconnect
      $data connect $delayed
      incr delays
    }
    utl::info FLW 938 "[[$bterm getNet] getName] -> $pin: hold [format %.1f $slack] ps,\
      setup [format %.1f $setup] ps, $count buffers"
  }
}
utl::info FLW 939 "$delays delay buffers on the ends of $inputs listed inputs"

# New cells are legalized with all others held; every net on a new or moved cell gets local guides.
legalize_new $block $before
# legalize_new leaves every cell that it held LOCKED as PLACED (the macros and tap cells among them,
# whose padding sign-off's placement check then refuses): each old cell gets its status back
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ([dict exists $before $name]
    && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
foreach net $listed {
  if {[dict exists $touched [$net getName]]} {
    # a listed net whose far cell moved keeps its new guides below
    dict unset touched [$net getName]
  }
  lassign [rewire_port_net $net] near far
  utl::info FLW 927 "[$net getName]: rewired from ([format %.1f [expr {[lindex $near 0] / 1000.0}]],\
    [format %.1f [expr {[lindex $near 1] / 1000.0}]]) to ([format %.1f [expr {[lindex $far 0] / 1000.0}]],\
    [format %.1f [expr {[lindex $far 1] / 1000.0}]])"
  incr rewired
}
foreach net [dict values $touched] {
  local_guides $net
}
utl::info FLW 928 "$rewired nets rewired on M6 and M7, [dict size $touched] nets of new or moved cells"

# the clock tree's rule off, for the router (above)
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "non-default rule taken off $cleared nets"

detailed_route -output_drc $::env(REPORTS_DIR)/11_eco_port_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
