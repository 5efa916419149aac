# Each LEF reads, each Liberty file parses, and each Liberty cell has the signal pins and directions
# of its LEF macro.
set failed 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failed
}

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  if {[catch {read_lef $lef} error]} {
    fail "lef $lef: $error"
  }
}

# macros: signal pins with their directions, supply pins, obstructions
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macros [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set name [$master getName]
    set signals [dict create]
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] ([llength [$mterm getMPins]] ports)"
      } else {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    dict set macros $name [list $signals $supplies]
    set mirrored [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
    if {![dict size $signals] || ![llength $supplies] || ![llength $layers] || !$mirrored} {
      fail "lef $name: [dict size $signals] signal pins, supply pins {$supplies}, obstructions on {$layers},\
        symmetry X and Y $mirrored"
    } else {
      puts "PASS lef $name: [format %.3f [expr {[$master getWidth] / double($dbu)}]] x\
        [format %.3f [expr {[$master getHeight] / double($dbu)}]] um, [dict size $signals] signal pins,\
        supply pins [join $supplies {, }], obstructions on [join $layers {, }], symmetry X Y"
    }
  }
}

foreach liberty $::env(HANDOFF_LIBERTY) {
  if {[catch {read_liberty $liberty} error]} {
    fail "liberty $liberty: $error"
    continue
  }
  set file [open $liberty]
  regexp {library\s*\(\s*"?(\w+)} [read $file 4096] -> library
  close $file
  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1} {
    fail "liberty $liberty: [llength $cells] cells in $library"
    continue
  }
  set cell [get_name [lindex $cells 0]]
  if {![dict exists $macros $cell]} {
    fail "liberty $liberty: no LEF macro $cell"
    continue
  }
  lassign [dict get $macros $cell] signals supplies

  # bit pins only, and the supplies that the model lists as pins
  set pins [dict create]
  set names [lmap pin [get_lib_pins $library/$cell/*] {get_name $pin}]
  foreach pin [get_lib_pins $library/$cell/*] {
    set name [get_name $pin]
    if {[lsearch -glob $supplies "$name (*"] >= 0 || [lsearch -glob $names "$name\\\[*"] >= 0} {
      continue
    }
    dict set pins $name [get_property $pin direction]
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $pins] [dict keys $signals]]] {
    set lef [expr {[dict exists $signals $name] ? [dict get $signals $name] : "none"}]
    set lib [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
    if {$lef ne $lib} {
      lappend differ "$name (LEF $lef, Liberty $lib)"
    }
  }
  if {[llength $differ]} {
    fail "liberty $liberty: [llength $differ] pins differ from the LEF: [lrange $differ 0 9]"
  } else {
    puts "PASS liberty $liberty: $library/$cell, [dict size $pins] signal pins as in the LEF"
  }
}

if {$failed} {
  puts "check_views: $failed failed"
  exit 1
}
puts "check_views: every view passed"
