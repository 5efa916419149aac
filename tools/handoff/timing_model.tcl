source tools/handoff/supply_pins.tcl

# One corner per session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_ROLE) $corner
define_corners $corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)
set merged [merge_supply_pins]

# The flow's own mode, so that the functional and the scan arcs are both kept. write_timing_model
# would count an input's driving cell into every arc, so set_driving_cell is skipped.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# The flow leaves scan_en's setup untimed; it is timed in shift mode, so the model keeps its arc.
unset_path_exceptions -setup -from [get_ports scan_en]
read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_NAME)_$corner $::env(HANDOFF_OUT)
drop_merged_pins $::env(HANDOFF_OUT) $merged
