# Global routing waits for these checks of the placed database: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply stops the flow. The session reads
# the level's own constraint files, not the flow's rewritten copy.
source $::env(SCRIPTS_DIR)/util.tcl
# the report that the stage keeps is written last, once every check has passed
set summary $::env(REPORTS_DIR)/check_placed.rpt
file delete -force $summary
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints: the level's own files, read again with every query required to match
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {![llength $found]} {
      utl::error FLW 841 "QUERY $args in the constraints matches nothing"
    }
    return $found
  }]
}
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::strict_$query $query
}

# every endpoint timed
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS_DIR)/check_setup.rpt
set report [open $::env(REPORTS_DIR)/check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  utl::error FLW 842 "check_setup finds unconstrained endpoints or ports, see $::env(REPORTS_DIR)/check_setup.rpt"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 843 "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 844 "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 845 "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 846 "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
check_placement -verbose

# supplies: every supply pin on its net once repair's new cells are joined, and each net one
# connected grid
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 847 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
utl::info FLW 840 "constraints, endpoints, [llength $macros] macros and supplies checked"
set report [open $summary w]
puts $report "check_placed: constraints matched, every endpoint timed, [llength $macros] macros placed and apart, supplies joined"
close $report
