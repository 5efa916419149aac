# The top's last ECO with no new wiring, on its threshold-swap layout (variant eco_vt): writes
# 6_1_fill.odb and .sdc of the variant eco_swap, the top's sign-off layout, from which the flow's final
# report and GDS steps run. Cells take their SLVT twins, which have the same footprint and pins, so
# every wire stays as routed:
#
# - each register whose data pin is under ECO_SETUP_PS of setup slack: res1_ready reached
#   u_merge.g_stream[1].out_register[21] at -1.7 ps in top_r09_eco with every cell before it SLVT;
# - the driving cell of each net with a pin slower than ECO_SWAP_SLEW_PS: reg_rdata[31] and [29]
#   left their output buffers at 325.6 and 320.6 ps against the 320 ps limit. A net that a port
#   drives keeps its edge (the constraints' driving cell); eco_rewire.tcl routes those again.
#
# The lists come from the top alone on the sign-off views at SS (tools/eco_misses.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/upp_top/eco_lists.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/9_eco_swap_in.$suffix
}
load_design 9_eco_swap_in.odb 9_eco_swap_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
lassign [read_eco_misses $::env(ECO_MISSES)] slews pins

# The SLVT twin of an instance, or "" with a warning.
proc twin_of {inst why} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master - stem]} {
    utl::warn FLW 923 "[$inst getName] ($why): $master has no faster twin"
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]
    || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    utl::warn FLW 923 "[$inst getName] ($why): $master has no SLVT twin of the same size"
    return ""
  }
  return $twin
}

set swapped 0
foreach {pin slack} $pins {
  set inst [find_eco_inst $block [file dirname $pin]]
  if {[set twin [twin_of $inst "setup $slack ps"]] ne ""} {
    utl::info FLW 924 "[$inst getName]: [[$inst getMaster] getName] to [$twin getName] (setup $slack ps)"
    $inst swapMaster $twin
    incr swapped
  }
}
foreach {name slew} $slews {
  if {$slew <= $::env(ECO_SWAP_SLEW_PS)} {
    continue
  }
  set net [find_eco_net $block $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::warn FLW 930 "$name ($slew ps): driven by a port, left to eco_rewire.tcl"
    continue
  }
  set inst [lindex $drivers 0]
  if {[set twin [twin_of $inst "slew $slew ps"]] ne ""} {
    utl::info FLW 931 "[$inst getName]: [[$inst getMaster] getName] to [$twin getName] (drives $name, $slew ps)"
    $inst swapMaster $twin
    incr swapped
  }
}
utl::info FLW 932 "$swapped cells swapped to SLVT"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
