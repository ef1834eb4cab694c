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
# A query that finds nothing is a warning of the timer ('not found'), which
# the Makefile looks for in this log.
read_sdc $::env(FLOW_SDC)

# Endpoints bounded only by set_max_delay from an unclocked input (the resets)
# count as constrained.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} {
    continue
  }
  if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
    lappend failures "unconstrained endpoint $pin"
  }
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
