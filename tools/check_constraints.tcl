# Constraint check under --no-guess

# End the run on the constraint checks alone; timing is judged by the placement reports
check_run {clocked timed}
source flow/check_constraints.tcl
