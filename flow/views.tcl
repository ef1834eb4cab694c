# HAND-OFF VIEWS AT ONE CORNER
# Only this corner's Liberty is loaded, so the timing model gets this
# corner's clock-to-output and no other's.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set name [[ord::get_db_block] getName]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# TIMING MODEL
# The SDC has no port driving cells, because the model would count the
# driver into every arc and state hold at the chip too well.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/${name}_$corner.timing.txt

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  set abstract $views/$name.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$name.v
}

# M9 OBSTRUCTION
# The abstract closes every layer in use over the whole block, M8 included.
# On M9 the block has only its supply straps, which the abstract already gives
# as the VDD and VSS pins, so the whole-block obstruction is taken out there
# and the chip may route between the strap pairs. Any other metal on M9 stops
# the views, since it would then be missing from the abstract.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set top_layer M9
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          lappend shapes {*}[$wire getViaBoxes]
        } else {
          lappend shapes $wire
        }
      }
    }
  }
  set strays 0
  foreach shape $shapes {
    if {[[$shape getTechLayer] getName] ne $top_layer} continue
    set inside 0
    foreach pin $pin_boxes {
      lassign $pin x0 y0 x1 y1
      if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr strays
    }
  }
  if {![llength $pin_boxes] || $strays} {
    error "$top_layer: [llength $pin_boxes] pin shapes, $strays shapes outside them"
  }

  set file [open $abstract]
  set text [read $file]
  close $file
  set obstruction [string first "\n  OBS\n" $text]
  set removed [regsub "\n    LAYER $top_layer ;\n(     RECT \[^\n\]*\n)+" \
                 [string range $text $obstruction end] "\n" rest]
  if {$obstruction < 0 || $removed != 1} {
    error "$abstract: no $top_layer obstruction to take out"
  }
  set file [open $abstract w]
  puts -nonewline $file "[string range $text 0 [expr {$obstruction - 1}]]$rest"
  close $file
  puts "$top_layer: [llength $pin_boxes] strap shapes are pins, obstruction taken out"
}
