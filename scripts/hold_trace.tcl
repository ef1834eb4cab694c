# HOLD BUFFER TRACE
# The stage is timed with the placement estimate even when it is routed, so
# that the slack before and after repair counts alike.
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set out $::env(TRACE_OUT)
file mkdir $out
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Source of a net through buffers: {kind name holds}, kind flop, port or
# cell; holds counts the hold buffers passed.
proc source_of {net} {
  set holds 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $holds]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $holds]
    }
    if {[is_flop $driver]} {
      return [list flop [$driver getName] $holds]
    }
    if {![is_buffer $driver]} {
      return [list cell [$driver getName] $holds]
    }
    if {[is_hold $driver]} {
      incr holds
    }
    set net [[input_iterm $driver] getNet]
  }
  return [list none "" $holds]
}

# Endpoints behind a hold buffer: the loads past further hold buffers, and
# past other cells up to the first flop, macro or output port.
proc endpoints_of {inst} {
  set found {}
  set seen {}
  set queue [list [[output_iterm $inst] getNet]]
  while {[llength $queue] > 0 && [llength $seen] < 2000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend found [list macro [pin_name $iterm]]
      } elseif {[is_flop $load] || [string match ICG* [$master getName]]} {
        lappend found [list seq [pin_name $iterm]]
      } else {
        set next [output_iterm $load]
        if {$next ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $found
}

# Class of an endpoint pin, from its kind and the source of its net.
proc endpoint_class {kind pin} {
  if {$kind eq "port"} {
    return other
  }
  if {$kind eq "macro"} {
    return sram
  }
  lassign [split $pin /] inst_name mterm
  set inst [[ord::get_db_block] findInst $inst_name]
  if {![is_flop $inst]} {
    return other
  }
  if {$mterm eq "SI"} {
    return scan
  }
  lassign [source_of [[$inst findITerm $mterm] getNet]] kind what
  if {$mterm eq "D"} {
    return [expr {$kind eq "port" ? "port" : "register"}]
  }
  return other
}

# CLOCK ARRIVALS
# Mid-way between early and late at each flop's clock pin, and the leaf
# buffer that drives it.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [format %.4f [expr {($early + $late) / 2}]]
  }
  return ""
}
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return "-"
}

# HOLD BUFFERS
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
set buffers [open $out/buffers.tsv w]
puts $buffers "buffer\tmaster\tendpoint\tclass"
foreach inst $holds {
  set ends [endpoints_of $inst]
  if {[llength $ends] == 0} {
    puts $buffers "[$inst getName]\t[[$inst getMaster] getName]\t-\tother"
    continue
  }
  foreach end $ends {
    lassign $end kind pin
    puts $buffers "[$inst getName]\t[[$inst getMaster] getName]\t$pin\t[endpoint_class $kind $pin]"
  }
}
close $buffers

# SCAN HOPS
set hops [open $out/hops.tsv w]
puts $hops "capture\tlaunch\tkind\tholds\tlaunch_arrival\tcapture_arrival\tlaunch_leaf\tcapture_leaf"
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$si getNet]] kind what count
  set capture [clock_arrival [get_pins [$inst getName]/CLK]]
  if {$kind eq "flop"} {
    set launch [clock_arrival [get_pins $what/CLK]]
    set leaf [clock_leaf [$block findInst $what]]
  } else {
    set launch ""
    set leaf "-"
  }
  puts $hops "[$inst getName]\t$what\t$kind\t$count\t$launch\t$capture\t$leaf\t[clock_leaf $inst]"
}
close $hops

# SLACK AS BUILT, THEN WITHOUT THE HOLD BUFFERS
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
  > $out/ends_after.txt
if {[llength $holds] > 0} {
  set names [lmap inst $holds {$inst getName}]
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $holds]} {
    utl::error FLW 61 "removing [llength $holds] hold buffers took $removed cells"
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      incr left
    }
  }
  if {$left > 0} {
    utl::error FLW 60 "$left of [llength $holds] hold buffers could not be removed"
  }
  estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
  > $out/ends_before.txt
puts "hold trace: [llength $holds] hold buffers"
