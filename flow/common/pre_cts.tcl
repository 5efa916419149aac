# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Instead each pair of SRAM clock pins that face one channel gets a buffer of its own between them,
# which the tree then reaches as one of its sinks, level with the flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

set pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    lappend pins [list $x $y $pin]
  }
}
set pins [lsort -integer -index 0 $pins]

set groups {}
set group {}
foreach item $pins {
  if {[llength $group] && [lindex $item 0] - [lindex $group end 0] > 20 * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $item
}
if {[llength $group]} {
  lappend groups $group
}

set index 0
foreach group $groups {
  set clock_net [[lindex $group 0 2] getNet]
  set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
  set y [expr {[lindex $group 0 1] - 2 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $group {
    set pin [lindex $item 2]
    $pin disconnect
    $pin connect $net
  }
  incr index
}
global_connect
utl::info FLW 830 "[llength $pins] SRAM clock pins behind $index buffers"

# clock wires mostly run on M5, not the platform's average layer
set_wire_rc -clock -layer M5
