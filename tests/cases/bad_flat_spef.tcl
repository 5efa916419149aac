# tclsh tests/cases/bad_flat_spef.tcl SPEF COPY: copies the joined top SPEF (tools/join_spef.tcl)
# without the first net that has a pin inside a shard copy, for the own-checks-fails target. That net's
# driver then has no parasitics, and flat timing must fail on exactly one unannotated driver.
lassign $argv source copy
set in [open $source]
file mkdir [file dirname $copy]
set out [open $copy w]
set removed ""
set names {}
set net_lines {}
while {[gets $in line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set net_lines [list $line]
    continue
  }
  if {![llength $net_lines]} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    puts $out $line
    continue
  }
  lappend net_lines $line
  if {$line ne "*END"} {
    continue
  }
  if {$removed eq "" && [lsearch -glob $net_lines {\*I u_shard*}] >= 0} {
    set removed [lindex [regexp -all -inline {\S+} [lindex $net_lines 0]] 1]
    if {[dict exists $names $removed]} {
      set removed [dict get $names $removed]
    }
  } else {
    puts $out [join $net_lines \n]
  }
  set net_lines {}
}
close $in
close $out
if {$removed eq ""} {
  puts stderr "bad_flat_spef: no net with a pin inside a shard copy in $source"
  exit 1
}
puts "bad_flat_spef: net $removed of $source left out of $copy"
