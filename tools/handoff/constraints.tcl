# One mode's constraints written out as plain SDC. All three corners are loaded, so that each port
# budget's reference pin is the register nearest the mean clock arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# One file serves every corner, so SIGNOFF_ROLE stays unset: the partition's SRAM then gets the flow's
# pair of scalings (1.45 late, 0.72 early) at each corner, where sign-off took one of them a corner.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  source $sdc
}
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp $out.written

# One line a command, each object list as one query, and the units stated. A library cell is named
# in every library that holds it, so one pattern stands for the three corners' copies.
set file [open $out.written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines {}
foreach line [split $text \n] {
  while {[regexp -indices {\[list((?:\s+\[get_\w+ \{[^{}]*\}\])+)\s*\]} $line whole items]} {
    set queries [regexp -all -inline {\[(get_\w+) \{([^{}]*)\}\]} [string range $line {*}$items]]
    set kinds [lsort -unique [lmap {all kind names} $queries {set kind}]]
    if {[llength $kinds] != 1} {
      puts "Error: handoff constraints: object kinds $kinds in one list: $line"
      exit 1
    }
    set names [join [lmap {all kind names} $queries {set names}]]
    set line [string replace $line {*}$whole "\[$kinds {$names}\]"]
  }
  regsub -all {\[get_lib_cells \{[^/{}]+/} $line "\[get_lib_cells \{*/" line
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line in $lines && ![string match #* $line]} {
    continue
  }
  lappend lines $line
  if {[string match "current_design *" $line]} {
    lappend lines "set_units -time ps -capacitance fF"
  }
}
set file [open $out w]
puts -nonewline $file [join $lines \n]
close $file
file delete $out.written

# the port budgets alone: every input and output delay
if {[info exists ::env(HANDOFF_BUDGETS_OUT)]} {
  set file [open $::env(HANDOFF_BUDGETS_OUT) w]
  puts $file "# port budgets of $::env(HANDOFF_NAME) in mode $::env(HANDOFF_MODE), against clocks of its own SDC"
  puts $file "set_units -time ps -capacitance fF"
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
      puts $file $line
    }
  }
  close $file
}
