# The timing views are written from the functional constraints without their
# driving cells, because the timing model would count the clock port's driver
# into every arc. set_driving_cell is stood down while they are read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/ingress_port.func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
