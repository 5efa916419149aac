# Pin constraints of the floorplan: the west groups, which the pin placer places in order. The north
# pins are placed before it by north_pins.tcl, once the power grid is built.
source flow/upp_top/pin_plan.tcl

# one group of pins in order along an edge, centered at center and spaced by pitch
proc place_group {edge center pitch names} {
  set half [expr {[llength $names] * $pitch / 2.0}]
  set low [format %.2f [expr {$center - $half}]]
  set high [format %.2f [expr {$center + $half}]]
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# west edge within the spine mouth, stream 0 north of the spine center and stream 1 south of it
set west_pitch 0.40
place_group left [expr {$spine_cy + 28.0}] $west_pitch \
  [port_names {hdr0_valid hdr0_ready hdr0_data* res0_valid res0_ready res0_data*}]
place_group left [expr {$spine_cy - 28.0}] $west_pitch \
  [port_names {hdr1_valid hdr1_ready hdr1_data* res1_valid res1_ready res1_data*}]

# the io placement step places the pins within these constraints, which the database keeps
