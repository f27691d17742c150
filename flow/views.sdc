# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# The block's timing models are written from the functional constraints
# with set_driving_cell skipped. write_timing_model keeps the ports'
# drivers, and the one on clk would add its delay to every arc of the model.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
