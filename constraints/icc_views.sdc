# write_timing_model adds the clock port's driving cell into every arc, so the drivers are skipped here. Every other
# line of the func mode's constraints applies as written.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# Port budgets count from the clock ports here, not from a register's clock pin. The model has no registers to refer
# to, and the netlist and the model must be timed against the same budgets.
set ::clock_tree_built 0

source constraints/icc_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
