# LIBRARIES AND FROZEN DATABASE
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# UPDATED WIRE CAPACITANCE
# Estimates and extraction both take the kit update's scaled values.
set kit $::env(ECO_KIT)
source $kit/setRC.tcl
set_extraction_rules_file $kit/rcx_patterns.rules

proc report_eco_timing {label} {
  puts "ECO TIMING $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_eco_timing frozen

# BANNED CELLS
# Only the Vts that the layout uses are loaded.
source $kit/swaps.tcl
set db [ord::get_db]
set banned_here {}
foreach name [array names eco_swap] {
  if {[$db findMaster $name] ne "NULL"} {
    lappend banned_here $name
  }
}
set_dont_use [concat $::env(ECO_DONT_USE) $banned_here]

# FROZEN STATE
remove_fillers
set frozen_master [dict create]
set frozen_location [dict create]
foreach inst [$block getInsts] {
  dict set frozen_master [$inst getName] [[$inst getMaster] getName]
  dict set frozen_location [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# SWAP
# Each banned cell becomes the smallest allowed cell of its function and Vt,
# in place; legalization follows after repair.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists eco_swap($master)]} {
    continue
  }
  if {$eco_swap($master) eq ""} {
    error "[$inst getName] is a $master, which has no allowed equivalent"
  }
  $inst swapMaster [$db findMaster $eco_swap($master)]
  incr swapped
}
puts "ECO swapped $swapped banned instances"
report_eco_timing swapped

# REPAIR
# Logic cones are kept as they are, so the frozen netlist's logic is kept
# except for sizes and buffers. Unchanged cells stay where they are.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_remap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_remap -skip_cell_moves -skip_placing_again
report_eco_timing repaired

# LEGALIZE CHANGED CELLS
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_master $name] || [dict get $frozen_master $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net on a changed or moved cell is routed again.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_changed [dict exists $changed $name]
  if {!$is_changed && [dict exists $frozen_location $name]
      && [dict get $frozen_location $name] ne [$inst getLocation]} {
    set is_changed 1
    incr moved
  }
  if {!$is_changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO changed [dict size $changed] cells, moved $moved unchanged cells, rerouting [dict size $touched] nets"

# ROUTE
global_route -end_incremental
report_eco_timing legalized
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ECO_ROUTE_FINISH)

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_eco_timing routed

# OUTPUTS
write_db $::env(ECO_OUT)/str_bank_eco.odb
write_def $::env(ECO_OUT)/str_bank_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_OUT)/str_bank_eco.v
