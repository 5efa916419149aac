source tools/handoff/supply_pins.tcl
read_db $::env(HANDOFF_DB)

# tap, filler and decap cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_NETLIST)

# every cell, with its supplies, for LVS
set merged [merge_supply_pins]
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
drop_merged_pins $::env(HANDOFF_PG_NETLIST) $merged

# The block may be placed mirrored in x or y, which write_abstract_lef leaves out of the LEF.
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef $::env(HANDOFF_LEF)
  write_abstract_lef $lef
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regsub -line {^(  SIZE .*)$} $text "\\1\n  SYMMETRY X Y ;" text]} {
    utl::error FLW 874 "$lef: no SIZE line"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
