# The top's constraints with scan_en's case analysis put back on the clock gates' SE pins, as flat
# timing's bad input in shift mode (own-checks-fails): the registers behind the gates then have no
# clock, and the check must fail on their unconstrained endpoints.
source [file join [file dirname [info script]] ../../flow/upp_top/upp_top.sdc]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
