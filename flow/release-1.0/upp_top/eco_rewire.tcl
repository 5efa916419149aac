# Port nets with slow edges routed again (variant eco_rewire, from the sign-off layout eco_swap). Not
# part of make signoff: its run (runs/top_r11_rewire.rst) routed clean and mended the listed nets,
# but three of them then miss hold at FF, and the new route of the other nets put four port nets
# over the slew limit and one register 2.8 ps short of setup at SS. Its first form kept every other
# wire and left 914 violations after the router's first pass (42 min on 14 threads), 902 of them M1
# and M2 spacing, as the ECO routes top_r07_eco and top_r08_eco did before they stopped on DRT-1231;
# it was stopped in the second pass (runs/top_r10_swap.rst). So, as in eco_route.tcl, every signal
# wire is routed again, the other nets from their stored guides.
#
# In top_r09_eco, 17 pins were over the 320 ps slew limit at SS, each on a port net of about 145 um
# from a north-edge pin down to the spine, or of 134 um from a west-edge pin into it. The global route
# had put their long runs on M3 or M5 (36.3 and 19.3 ohm/um in the kit's layer table; six M5 nets
# summed 2.9 to 3.2 kohm extracted), where port nets of that length on M7 (12.5 ohm/um) stay under
# 290 ps. Each two-pin port net over
# ECO_SLEW_PS at SS (tools/eco_misses.tcl) loses its wire and its guides and gets new guides: its long
# run on the top vertical or horizontal layer (M7, M6), the short run on the other, and the via
# stacks at its pins. The guide procedures moved to eco_guides.tcl after the run (the same steps).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/upp_top/eco_lists.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/10_eco_rewire_in.$suffix
}
load_design 10_eco_rewire_in.odb 10_eco_rewire_in.sdc
source flow/upp_top/eco_guides.tcl
set block [ord::get_db_block]
lassign [read_eco_misses $::env(ECO_MISSES)] slews

# The new guides of each listed two-pin port net (rewire_port_net, eco_guides.tcl).
set rewired 0
foreach {name slew} $slews {
  if {$slew <= $::env(ECO_SLEW_PS)} {
    continue
  }
  set net [find_eco_net $block $name]
  set ends [rewire_port_net $net]
  if {![llength $ends]} {
    utl::warn FLW 926 "$name: not a two-pin port net, left as routed"
    continue
  }
  lassign $ends near far
  lassign $near x0 y0
  lassign $far x1 y1
  utl::info FLW 927 "$name: rewired from ([format %.1f [expr {$x0 / 1000.0}]], [format %.1f [expr {$y0 / 1000.0}]])\
    to ([format %.1f [expr {$x1 / 1000.0}]], [format %.1f [expr {$y1 / 1000.0}]])"
  incr rewired
}
utl::info FLW 928 "$rewired nets rewired on M6 and M7"

# The fillers come out for the router, as in the flow's own route and the ECO's, and go back after it.
remove_fillers
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 876 "$destroyed signal wires removed"
detailed_route -output_drc $::env(REPORTS_DIR)/10_eco_rewire_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
