# One corner per session: with several loaded, every view gets the slow clock-to-output. The
# constraints see the corner's role as in a sign-off session.
set corner $::env(ABSTRACT_CORNER)
set ::env(SIGNOFF_ROLE) $corner
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Views are timed in the flow's own mode, so that the scan arcs are kept, and without driving cells,
# which write_timing_model would count into every arc.
set stage [string index [file tail $::env(ABSTRACT_DB)] 0]
set ::clock_tree_built [expr {$stage >= 4}]
source $::env(ABSTRACT_SDC)
set spef [file rootname $::env(ABSTRACT_DB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
