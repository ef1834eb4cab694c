# A reach too short for any spare group to serve the hit path; the fix
# stage must stop on it.
set spare_reach_um 5.0
