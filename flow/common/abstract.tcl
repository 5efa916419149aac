# One corner per session: with several loaded, every view gets the slow clock-to-output. The
# constraints see the corner's role as in a sign-off session.
set corner $::env(ABSTRACT_CORNER)
set ::env(SIGNOFF_ROLE) $corner
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Views are timed in the flow's own mode, so that the scan arcs are kept, and without driving cells,
# which write_timing_model would count into every arc.
set stage [string index [file tail $::env(ABSTRACT_DB)] 0]
set ::clock_tree_built [expr {$stage >= 4}]
source $::env(ABSTRACT_SDC)
set spef [file rootname $::env(ABSTRACT_DB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  # Before routing, clock wires are estimated as the flow's tree stage estimates them (M5,
  # pre_cts.tcl), not at the platform's 51 ohm/um. The sign-off command's notes on closing report a
  # tree database's views 40 ps slower than the routed block's on another design.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The registers' mean clock arrival from the clock pin at the slow corner, for the top's tree, which
# sets its own registers that far after the shard pins. The view gives only the shortest and the
# longest clock path, whose midpoint lay 34 ps under the mean on r18's partition (359.5 against
# 393.5 ps), since most registers sit near the longest. Sinks as the own skew check counts them:
# register clock pins, without clock gates and SRAMs.
if {$corner eq "slow"} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell in $macros} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 880 "no register clock pin with a clock arrival"
  }
  set insertion [format %.1f [expr {$sum / $count}]]
  set file [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_insertion_slow.txt w]
  puts $file $insertion
  close $file
  utl::info FLW 881 "$count register clock pins, mean arrival $insertion ps"
}
if {$corner eq "slow"} {
  # LEF. write_abstract_lef gives the pins and the block's size; its obstructions and supply pins
  # are replaced here.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef $lef

  proc rect {box dbu} {
    return "        RECT [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]] ;"
  }

  # supply pins: the M6 straps, which the top joins from M7
  set supply_layer M6
  set supply_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set straps {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      set inside 0
      foreach other $boxes {
        lassign $other olx oly oux ouy
        if {$other ne $box && $olx <= $lx && $oly <= $ly && $oux >= $ux && $ouy >= $uy} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend straps $box
      }
    }
    if {![llength $straps]} {
      utl::error FLW 861 "supply pin [$bterm getName] has no $supply_layer shape"
    }
    dict set supply_ports [$bterm getName] [lsort -integer -index 1 $straps]
  }

  # Signal pins stand on one layer along one edge. Below it every layer is blocked over the whole
  # block; on that layer the edge band is cut open at each pin by the layer's spacing, so that the top
  # reaches the pins from outside. M6 gets no obstruction: the global router would take it as closing
  # M7 above as well, so the top blocks M6 between the straps itself (flow/upp_top/floorplan.tcl).
  set pin_layer ""
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$pin_layer eq ""} {
          set pin_layer $layer
        } elseif {$layer ne $pin_layer} {
          utl::error FLW 862 "signal pins on $pin_layer and $layer"
        }
        if {[$box yMin] != 0} {
          utl::error FLW 863 "signal pin [$bterm getName] is not on the south edge"
        }
        lappend pin_boxes [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The obstruction between two pins is a wide shape, so the top's wire on a pin keeps the layer's
  # wide spacing from it (72 nm on M5, not the 24 nm of two thin wires): top_r05_route's router
  # found 5,401 M5 spacing violations, about two at each of the 2,648 shard pins, with 24 nm cut-outs.
  set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
  set spacing [[$tech findLayer $pin_layer] getSpacing $width 0]
  set band 0
  foreach box $pin_boxes {
    set band [expr {max($band, [lindex $box 2] + $spacing)}]
  }

  # The cut-outs must hold no supply shape on the pin layer; the view stops if one does. Signal wires
  # of other nets are not checked here (OpenROAD's Tcl gives no access to a wire's shapes).
  set cutouts {}
  foreach box $pin_boxes {
    lappend cutouts [list [expr {[lindex $box 0] - $spacing}] [expr {[lindex $box 1] + $spacing}]]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $pin_layer || [$sbox yMin] >= $band} {
          continue
        }
        foreach cut $cutouts {
          if {[$sbox xMin] < [lindex $cut 1] && [$sbox xMax] > [lindex $cut 0]} {
            utl::error FLW 864 "supply shape of [$net getName] lies in a pin cut-out on $pin_layer"
          }
        }
      }
    }
  }

  set obstructions {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $pin_level} {
      continue
    }
    if {$level < $pin_level} {
      dict lappend obstructions [$layer getName] [list 0 0 $width $height]
      continue
    }
    dict lappend obstructions [$layer getName] [list 0 $band $width $height]
    set x 0
    foreach box [lsort -integer -index 0 $pin_boxes] {
      lassign $box pin_lx pin_ux
      set gap_ux [expr {$pin_lx - $spacing}]
      if {$gap_ux > $x} {
        dict lappend obstructions [$layer getName] [list $x 0 $gap_ux $band]
      }
      set x [expr {max($x, $pin_ux + $spacing)}]
    }
    if {$x < $width} {
      dict lappend obstructions [$layer getName] [list $x 0 $width $band]
    }
  }

  # rewrite: symmetry after the size, supply ports, obstructions
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set skip 0
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      lappend out $line
      continue
    }
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
      set skip 0
      set pin ""
      lappend out $line
      continue
    }
    if {$pin ne "" && [dict exists $supply_ports $pin]} {
      if {[string trim $line] eq "PORT"} {
        lappend out $line "      LAYER $supply_layer ;"
        foreach box [dict get $supply_ports $pin] {
          lappend out [rect $box $dbu]
        }
        lappend out "    END"
        set skip 1
        continue
      }
      if {$skip} {
        continue
      }
    }
    if {[string trim $line] eq "OBS"} {
      lappend out $line
      dict for {layer boxes} $obstructions {
        lappend out "    LAYER $layer ;"
        foreach box $boxes {
          lappend out [string range [rect $box $dbu] 2 end]
        }
      }
      set skip 2
      continue
    }
    if {$skip == 2} {
      if {[string trim $line] eq "END"} {
        set skip 0
        lappend out $line
      }
      continue
    }
    lappend out $line
    if {[regexp {^  SIZE } $line]} {
      lappend out "  SYMMETRY X Y ;"
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  utl::info FLW 860 "$lef: [dict size $supply_ports] supply pins on $supply_layer, signal pins on $pin_layer,\
    obstructions on [dict keys $obstructions]"
}
