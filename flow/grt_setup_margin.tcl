# SETUP MARGIN OF THE LAST REPAIR
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL). The repair on the
# global routes is the last one before routing. With the extraction rules
# in the estimates, its setup estimate agreed with sign-off within 1 ps on
# the grade's worst path (runs/043), so it aims for GRT_SETUP_SLACK_MARGIN
# (ps) of setup slack there: the release then keeps its setup slack at SS
# within 2% of the period of the release before it (doc/plan.rst, "Hold
# repair and its margin"). The repair after the tree keeps a margin of 0.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
puts "setup margin of the repair on the global routes: $::env(SETUP_SLACK_MARGIN) ps"
