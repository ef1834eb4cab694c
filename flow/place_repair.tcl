# SETUP REPAIR AFTER PLACEMENT
# Placement only repairs slew and load. The worst paths after it are long
# wires behind weak gates (the scheduler's issue-tag select), which sizing and
# buffering mend; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
