# The top's bumps are block pins of their own (VDD_bump_0 and so on). For the chip, each supply net
# gets one pin of its own name instead, with every bump as one of its ports, so that the LEF, the
# timing model and the power-aware netlist name the supplies as the shard's views do. Returns the
# names of the pins that were merged.
proc merge_supply_pins {} {
  set block [ord::get_db_block]
  set merged {}
  foreach net [$block getNets] {
    set bterms [$net getBTerms]
    if {[$net getSigType] ni {POWER GROUND} || ![llength $bterms]} {
      continue
    }
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getName] eq [$net getName]} {
      continue
    }
    set ports {}
    foreach bterm $bterms {
      set io [$bterm getIoType]
      lappend merged [$bterm getName]
      foreach bpin [$bterm getBPins] {
        lappend ports [lmap box [$bpin getBoxes] {
          list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
      }
      odb::dbBTerm_destroy $bterm
    }
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType $io
    $bterm setSigType [$net getSigType]
    foreach boxes $ports {
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus FIRM
    }
    utl::info FLW 870 "supply pin [$net getName]: [llength $bterms] bump pins merged into [llength $ports] ports"
  }
  return $merged
}

# The timing graph keeps the ports of destroyed block pins, so write_verilog and write_timing_model
# still list the merged pins, unconnected. They are taken out of the written file here: in Verilog
# each one's line in the port list and its inout declaration, in Liberty each one's pin group,
# which holds no arc. Any other mention of one stops the script.
proc drop_merged_pins {path names} {
  set drop [dict create]
  foreach name $names {
    dict set drop $name 0
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set group ""
  foreach line $lines {
    if {$group ne ""} {
      if {[string trim $line] eq "\}"} {
        set group ""
      } elseif {![regexp {^\s*(direction|capacitance) : } $line]} {
        utl::error FLW 871 "$path: merged pin $group has more than a direction and a capacitance: $line"
      }
      continue
    }
    if {([regexp {^\s+(\w+),$} $line -> name] || [regexp {^ inout (\w+);$} $line -> name]
      || [regexp {^\s*pin\("(\w+)"\) \{$} $line -> name]) && [dict exists $drop $name]} {
      dict incr drop $name
      if {[string match *pin(* $line]} {
        set group $name
      }
      continue
    }
    lappend out $line
  }
  set text [join $out \n]
  dict for {name count} $drop {
    if {$count == 0 || [string first $name $text] >= 0} {
      utl::error FLW 872 "$path: merged pin $name taken out $count times, and still named after it"
    }
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 873 "$path: [dict size $drop] merged pins taken out"
}
