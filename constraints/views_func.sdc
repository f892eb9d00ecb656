# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# The timing model writer counts an input's driving cell into every arc of the model, the clock port's into the
# clock tree and every check, and a driving cell can't be removed once set. The functional constraints are read
# here with set_driving_cell made a no-op, so that the model's arcs start at an ideal edge on the pin.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
