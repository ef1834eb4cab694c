# WIRE VALUES FOR THE ESTIMATES
# Sourced by every stage of the 1.2 GHz grade and the 20-carrier
# derivative in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE).
# The platform's wire values come first, then its extraction rules, which
# are the kit update's in these two platform copies: laypnr's estimates then
# foretell the extraction that sign-off makes with the same rules, and -flow
# keeps the rules in force when a stage sources setRC.tcl again. Without the
# rules the estimates priced wires by the wire values alone, and the
# derivative's in_data port registers read up to 8.9 ps more hold slack at
# FF in the placement estimate than sign-off found (runs/043).
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
