# The functional constraints without the outside driver, for the timing
# views. write_timing_model would count the driver into every input arc, and
# the outside file gives no way to leave it out, so set_driving_cell is
# stood down while that file is read.
rename set_driving_cell set_driving_cell_outside
proc set_driving_cell {args} {}
try {
  source constraints/ivh_top_func.sdc
} finally {
  rename set_driving_cell {}
  rename set_driving_cell_outside set_driving_cell
}
