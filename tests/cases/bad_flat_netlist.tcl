# tclsh tests/cases/bad_flat_netlist.tcl NETLIST COPY: copies the top's netlist with every buffer
# turned into the kit's weakest hold buffer, for the own-checks-fails target. Net names stay, so the
# top's SPEF still applies, and flat timing must then report negative setup slack.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set count [regsub -all -line {^(\s*)BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)(\s)} $text {\1HB1xp67_ASAP7_75t_R\3} text]
if {$count == 0} {
  puts stderr "bad_flat_netlist: no buffer found in $source"
  exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "bad_flat_netlist: $count buffers of $source turned into HB1xp67_ASAP7_75t_R in $copy"
