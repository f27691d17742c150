# MODE WITHOUT PORT DRIVERS
# The block's timing models are written from the constraints of the mode
# in VIEWS_MODE with set_driving_cell skipped. write_timing_model keeps the
# ports' drivers, and the one on clk would add its delay to every arc of
# the model.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints $::env(VIEWS_MODE).sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
