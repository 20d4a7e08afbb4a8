# Port drivers, kept apart so that timing views are written without them

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
