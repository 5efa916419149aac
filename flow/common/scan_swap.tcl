# Every flop becomes a scan flop of the same drive and Vt. scan_replace crashes on ASAP7, so each
# DFFHQN is rebuilt as an SDFH under its own name; SE joins scan_en, and SI waits for scan_stitch.tcl.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# anything else that stores state would be left out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    utl::error FLW 811 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 810 "$swapped flops swapped to scan flops"
