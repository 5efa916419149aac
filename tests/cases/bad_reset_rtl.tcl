# tclsh tests/cases/bad_reset_rtl.tcl RTL_DIR COPY_DIR: copies the RTL and takes reg_ack out of the
# ref_clk reset of the register port, for the own-checks-fails target. The four-state simulation must
# then see reg_ack unknown after reset.
lassign $argv source copy
file delete -force $copy
file copy $source $copy

set path [file join $copy top upp_regport.sv]
set file [open $path]
set lines [split [read $file] \n]
close $file

set in_reset 0
set removed -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match {*if (!ref_rst_n) begin*} $line]} {
    set in_reset 1
  } elseif {$in_reset && [string match {*end else*} $line]} {
    set in_reset 0
  } elseif {$in_reset && [string trim $line] eq "reg_ack <= 1'b0;"} {
    set removed $index
    break
  }
}
if {$removed < 0} {
  puts stderr "bad_reset_rtl: no reset of reg_ack found in $path"
  exit 1
}

set file [open $path w]
puts -nonewline $file [join [lreplace $lines $removed $removed] \n]
close $file
puts "bad_reset_rtl: removed line [expr {$removed + 1}] of $path: [string trim [lindex $lines $removed]]"
