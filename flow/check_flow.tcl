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

# UNUSED SPARE FLOPS
# A spare flop whose clock is on the output of a spare TIELOx1 has no clock
# until a fix uses it, so its pins are left out of the checks below. Any
# other flop, a spare on a real clock included, is checked as usual.
set block [ord::get_db_block]
set spare_pins {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_* [$driver getName]] &&
        [string match TIELOx1* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "L"} {
      incr spare_flops
      foreach pin [$inst getITerms] {
        dict set spare_pins "[$inst getName]/[[$pin getMTerm] getName]" 1
      }
      break
    }
  }
}

# Endpoints bounded only by set_max_delay from an unclocked input (the resets)
# count as constrained.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || [dict exists $spare_pins $pin]} {
    continue
  }
  if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
    lappend failures "unconstrained endpoint $pin"
  }
}

# Every unclocked pin is listed under a count, and the count must match the
# list, so that a change in the report cannot hide a pin.
with_output_to_variable text {check_setup -verbose -no_clock}
set announced 0
set listed 0
set unclocked {}
foreach line [split $text \n] {
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $item -> count]} {
    incr announced $count
    continue
  }
  incr listed
  if {![dict exists $spare_pins $item]} {
    lappend unclocked $item
  }
}
if {$listed != $announced} {
  lappend failures "check_setup announces $announced unclocked pins and lists $listed:\n$text"
} elseif {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] unclocked register pins: [join [lrange $unclocked 0 9] {, }]"
}
with_output_to_variable text {check_setup -verbose -multiple_clock -loops -generated_clocks}
if {[string trim $text] ne ""} {
  lappend failures "check_setup:\n$text"
}

# MACROS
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
puts "flow checks passed: [llength $macros] macros, [llength [$block getInsts]] instances, $spare_flops unused spare flops left out"
