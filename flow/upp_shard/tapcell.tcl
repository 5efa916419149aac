# Rows stop 0.8 um short of the SRAMs, which leaves each 15.7 um channel rows of 14.1 um, long enough
# to keep their taps. Taps every 25 um stay inside the kit's 30 um rule.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.8 -halo_width_y 0.54
