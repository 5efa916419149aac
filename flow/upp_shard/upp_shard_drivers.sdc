# every input, the clock too, is driven by a buffer of the top; kept apart so that timing views are
# written without it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
