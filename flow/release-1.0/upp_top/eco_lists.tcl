# Reads the lists of tools/eco_misses.tcl for the top's last ECOs (eco_swap.tcl, eco_rewire.tcl).
# Returns two flat lists: net and slew (ps), the worst of each net over all files; pin and slack (ps).
proc read_eco_misses {files} {
  set slews [dict create]
  set pins [dict create]
  if {![llength $files]} {
    utl::error FLW 921 "no ECO miss lists"
  }
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] kind name value
      switch -- $kind {
        corner {}
        slew {
          if {![dict exists $slews $name] || $value > [dict get $slews $name]} {
            dict set slews $name $value
          }
        }
        setup {
          if {![dict exists $pins $name] || $value < [dict get $pins $name]} {
            dict set pins $name $value
          }
        }
        default { utl::error FLW 920 "$file: unknown line: $line" }
      }
    }
    close $channel
  }
  return [list $slews $pins]
}

# The database keeps the brackets of an instance's or net's name escaped.
proc find_eco_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 922 "$name: no such instance"
  }
  return $inst
}
proc find_eco_net {block name} {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 925 "$name: no such net"
  }
  return $net
}
