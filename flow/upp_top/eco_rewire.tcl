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
# stacks at its pins.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/upp_top/eco_lists.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/10_eco_rewire_in.$suffix
}
load_design 10_eco_rewire_in.odb 10_eco_rewire_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
lassign [read_eco_misses $::env(ECO_MISSES)] slews

# The gcell grid of the stored guides.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc cell_of {grid value} {
  set low 0
  set high [expr {[llength $grid] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $grid $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}
# the box of gcells [c0, c1] x [r0, r1], clipped to the grid
proc span {c0 c1 r0 r1} {
  global grid_x grid_y block
  set die [$block getDieArea]
  lassign [list [expr {max(0, min($c0, $c1))}] [expr {min([llength $grid_x] - 1, max($c0, $c1))}]] c0 c1
  lassign [list [expr {max(0, min($r0, $r1))}] [expr {min([llength $grid_y] - 1, max($r0, $r1))}]] r0 r1
  set x1 [expr {$c1 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$c1 + 1}]] : [$die xMax]}]
  set y1 [expr {$r1 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$r1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $grid_x $c0] [lindex $grid_y $r0] $x1 $y1]
}

# The new guides of a two-pin net: the long run on M7 (vertical) or M6 (horizontal), at the end that
# is the port, three gcells wide; the short run on the other layer at the far pin; a stack of every
# layer from M1 to M7 over three gcells at each pin.
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set rewired 0
foreach {name slew} $slews {
  if {$slew <= $::env(ECO_SLEW_PS)} {
    continue
  }
  set net [find_eco_net $block $name]
  set ends {}
  set port_layer ""
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set port_layer [[$shape getTechLayer] getName]
      }
    }
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] cell]
  }
  if {[llength $ends] != 2 || [llength [$net getBTerms]] != 1 || [$net getSigType] in {POWER GROUND}} {
    utl::warn FLW 926 "$name: not a two-pin port net, left as routed"
    continue
  }
  # the port first
  lassign [lsort -index 2 -decreasing $ends] near far
  lassign $near x0 y0
  lassign $far x1 y1
  set c0 [cell_of $grid_x $x0]
  set r0 [cell_of $grid_y $y0]
  set c1 [cell_of $grid_x $x1]
  set r1 [cell_of $grid_y $y1]
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # a wire guide names its own layer; a guide in a via stack names the layer above
  if {abs($y1 - $y0) >= abs($x1 - $x0)} {
    # vertical on M7 at the port's column, then M6 along the far pin's row
    odb::dbGuide_create $net $m7 $m7 [span [expr {$c0 - 1}] [expr {$c0 + 1}] $r0 $r1] 0
    odb::dbGuide_create $net $m6 $m6 [span $c0 $c1 [expr {$r1 - 1}] [expr {$r1 + 1}]] 0
  } else {
    # horizontal on M6 at the port's row, then M7 along the far pin's column
    odb::dbGuide_create $net $m6 $m6 [span $c0 $c1 [expr {$r0 - 1}] [expr {$r0 + 1}]] 0
    odb::dbGuide_create $net $m7 $m7 [span [expr {$c1 - 1}] [expr {$c1 + 1}] $r0 $r1] 0
  }
  # the stacks, from the pin's layer up (M1 at a cell), with the pin's layer marked as the terminal's
  foreach {c r end} [list $c0 $r0 $near $c1 $r1 $far] {
    set pin_layer [expr {[lindex $end 2] eq "port" ? $port_layer : "M1"}]
    set first [lsearch -exact [lmap layer $layers { $layer getName }] $pin_layer]
    if {$first < 0} {
      utl::error FLW 929 "$name: a pin on $pin_layer, above M7 or on no layer"
    }
    foreach layer [lrange $layers $first end] above [lrange [concat $layers [list $m7]] [expr {$first + 1}] end] {
      set item [odb::dbGuide_create $net $layer $above [span [expr {$c - 1}] [expr {$c + 1}] [expr {$r - 1}] [expr {$r + 1}]] 0]
      if {[$layer getName] eq $pin_layer} {
        $item setIsConnectedToTerm 1
      }
    }
  }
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
