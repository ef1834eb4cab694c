# CELL BAR
# The floorplan and detailed placement steps repair timing without setting
# the flow's cell bar, and a bar lasts only for its session, so each of them
# sets it here first. The list holds the kit update's banned cells.
set_dont_use $::env(DONT_USE_CELLS)
