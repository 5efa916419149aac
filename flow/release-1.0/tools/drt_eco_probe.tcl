# Diagnostic: the detailed router on a routed database with no edit, every wire kept, to see what
# the router finds in wires that its own earlier run left clean. The router writes its markers to
# PROBE_DRC only when it ends, after its second pass (-droute_end_iter 1); its log gives the first
# pass's count by layer. Inputs: PROBE_DB, PROBE_DRC; threads from the command line. Its first run, on
# top_r10_swap (runs/top_r10_swap.rst), was stopped in the second pass, so no PROBE_DRC was written.
# PROBE_CLEAR_NDR=1 first takes the non-default rule off every net (the clock tree's double spacing),
# to see whether the markers come from that rule (runs/top_r11_rewire.rst).
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_CLEAR_NDR)] && $::env(PROBE_CLEAR_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "probe: non-default rule taken off $cleared nets"
}
remove_fillers
detailed_route -output_drc $::env(PROBE_DRC) -droute_end_iter 1 -drc_report_iter_step 1 -verbose 1
