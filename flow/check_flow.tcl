# FLOW CHECKS ON A PLACED STAGE
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
set failures {}

define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)

# CONSTRAINTS
# Each query of the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::failures "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
read_sdc $::env(FLOW_SDC)

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[string trim $text] ne ""} {
  lappend failures "check_setup:\n$text"
}
with_output_to_variable text {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $text] ne ""} {
  lappend failures "check_setup:\n$text"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 40] {
    puts "FAIL: $failure"
  }
  utl::error FLW 30 "[llength $failures] flow checks failed"
}
puts "flow checks passed: [llength $macros] macros, [llength [$block getInsts]] instances"
