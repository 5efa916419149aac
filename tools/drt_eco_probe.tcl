# Diagnostic: the detailed router on a routed database with no edit, every wire kept, to see what
# the router finds in wires that its own earlier run left clean. The router writes its markers to
# PROBE_DRC only when it ends, after its second pass (-droute_end_iter 1); its log gives the first
# pass's count by layer. Inputs: PROBE_DB, PROBE_DRC; threads from the command line. Its one run, on
# top_r10_swap (runs/top_r10_swap.rst), was stopped in the second pass, so no PROBE_DRC was written.
read_db $::env(PROBE_DB)
remove_fillers
detailed_route -output_drc $::env(PROBE_DRC) -droute_end_iter 1 -drc_report_iter_step 1 -verbose 1
