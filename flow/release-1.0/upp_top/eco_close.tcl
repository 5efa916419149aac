# The top's closing ECO on eco_port's layout (variant eco_close; runs/top_r13_close.rst): it mends the
# timing misses that eco_port's new wiring left, with every wire kept but those of the new cells.
#
# In eco_port the rewired M7 runs moved beside some event inputs and away from others, and their
# coupling changed (runs/top_r12_port.rst). From the top alone on the sign-off views
# (tools/eco_endpoints.tcl on eco_port's layout, ECO_CLOSE_ENDPOINTS):
# * setup: a register's data pin under 0 ps of setup slack at SS (evt_data[107], -5.3 ps). Its path
#   runs from the port through a chain of single-input buffers; the first of them takes the port
#   net's slow edge (237 ps at SS, 74.9 ps of cell delay). That cell takes its SLVT twin (same
#   footprint and pins, so its wires stay): in a what-if session on eco_port's layout the swap gave
#   evt_data[107] +26.1 ps of setup at SS and cost it 13.6 ps of its 85.1 ps of hold at FF.
# * hold: a register's data pin under 0 ps of hold slack at FF in either mode (evt_data[97] -7.7 ps,
#   evt_data[122] -4.6 ps, in shift) gets delay buffers in front of it, as many as a margin of
#   ECO_HOLD_TARGET_PS asks for and its setup slack at SS allows. Twins on a slower threshold were
#   not enough: in the what-if session the RVT twins of both input buffers and of the register gave
#   evt_data[97] 4.3 ps and evt_data[122] 2.5 ps.
# The router keeps every other wire; the layout has no non-default rule left (eco_port took it off).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/upp_top/eco_lists.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/12_eco_close_in.$suffix
}
load_design 12_eco_close_in.odb 12_eco_close_in.sdc
source flow/upp_shard/eco_common.tcl
source flow/upp_top/eco_guides.tcl

# The endpoint lists: hold the worst of every list, setup the worst at the slow corner.
set hold_slack [dict create]
set setup_slack [dict create]
set lists 0
foreach file $::env(ECO_CLOSE_ENDPOINTS) {
  set channel [open $file]
  set corner ""
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields kind pin slack
    switch -- $kind {
      corner {
        set corner $pin
        incr lists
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
      clock - port - mean - stage {}
      default {
        utl::error FLW 941 "$file: unread line '$line'"
      }
    }
  }
  close $channel
}
if {$lists != 4 || ![dict size $hold_slack] || ![dict size $setup_slack]} {
  utl::error FLW 942 "ECO_CLOSE_ENDPOINTS: $lists lists read, four (two modes, two corners) expected"
}

# a register's data pin of the top's own, by its name in the lists; "" for a shard's pin, a port or
# a pin of another cell
proc register_pin {name} {
  if {[string match {u_shard[0-7]/*} $name] || [string first / $name] < 0} {
    return ""
  }
  set inst [find_eco_inst [ord::get_db_block] [file dirname $name]]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    return ""
  }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL"} {
    utl::error FLW 954 "$name: no such pin"
  }
  return $iterm
}
# the one input pin of a cell, or "" when it has more
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Setup: from the data pin back through buffers, each the only load of the one before, to the first
# cell after a port.
set swaps {}
dict for {name slack} $setup_slack {
  if {$slack >= 0} {
    continue
  }
  set pin [register_pin $name]
  if {$pin eq ""} {
    utl::warn FLW 943 "$name: setup $slack ps, not a register pin of the top's own; left"
    continue
  }
  set net [$pin getNet]
  set first ""
  while {1} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength [$net getBTerms]] == 1 && ![llength $drivers]} {
      break
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
      set first ""
      break
    }
    set cell [[lindex $drivers 0] getInst]
    set input [single_input $cell]
    if {$input eq "" || ![string match BUF* [[$cell getMaster] getName]]} {
      set first ""
      break
    }
    set first $cell
    set net [$input getNet]
  }
  if {$first eq ""} {
    utl::warn FLW 944 "$name: setup $slack ps, not at the end of a buffer chain from a port; left"
    continue
  }
  set master [[$first getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
  if {![regexp {_(L|R)$} $master] || $twin eq "NULL" || [$twin getWidth] != [[$first getMaster] getWidth]} {
    utl::warn FLW 945 "$name: setup $slack ps, [$first getName] ($master) has no SLVT twin; left"
    continue
  }
  lappend swaps $first $twin
  utl::info FLW 946 "$name: setup $slack ps, [$first getName] $master to [$twin getName]"
}

remove_fillers
set before [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Hold: delay buffers at the data pin, as in eco_port.tcl (a BUFx2 RVT adds about 10 ps of hold at FF
# and takes about 30 ps of setup at SS).
set hold_target $::env(ECO_HOLD_TARGET_PS)
set setup_target 8.0
set buffer_hold 10.0
set buffer_setup 30.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delays 0
dict for {name slack} $hold_slack {
  if {$slack >= 0} {
    continue
  }
  set data [register_pin $name]
  if {$data eq ""} {
    utl::warn FLW 947 "$name: hold $slack ps, not a register pin of the top's own; left"
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $buffer_hold))}]
  set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 300.0}]
  set room [expr {int(floor(($setup - $setup_target) / $buffer_setup))}]
  if {$room < $count} {
    utl::warn FLW 948 "$name: hold $slack ps needs $count buffers, setup allows $room"
    set count [expr {max($room, 0)}]
  }
  set box [$data getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set old [$data getNet]
    set buffer [odb::dbInst_create $block $delay_master eco_close_hold_$delays]
    set delayed [odb::dbNet_create $block eco_close_hold_net_$delays]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $delayed
    $data disconnect
    $data connect $delayed
    incr delays
  }
  utl::info FLW 949 "$name: hold $slack ps, setup [format %.1f $setup] ps, $count buffers"
}
utl::info FLW 950 "$delays delay buffers"

# New cells are legalized with all others held, and each old cell gets its status back (eco_port.tcl);
# every net on a new or moved cell gets local guides.
legalize_new $block $before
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
foreach net [dict values $touched] {
  local_guides $net
}
utl::info FLW 951 "[dict size $touched] nets of new or moved cells get local guides"

# The swaps come after legalization, which would take a cell of a new master for a new cell: the twin
# has the same footprint and pins, and its wires stay.
foreach {inst twin} $swaps {
  $inst swapMaster $twin
}
utl::info FLW 952 "[expr {[llength $swaps] / 2}] cells swapped to SLVT"

set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
if {$ruled} {
  utl::error FLW 953 "$ruled nets carry a non-default rule; eco_port's layout has none"
}

detailed_route -output_drc $::env(REPORTS_DIR)/12_eco_close_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
