# SOURCE
set design $::env(CASE_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# The net that holds the clock of an unused spare flop, or nothing.
proc spare_tie_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_* [$driver getName]] &&
        [string match TIELOx1* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "L"} {
      return $net
    }
  }
  return ""
}

# FIRST UNUSED SPARE FLOP
set spare ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[string match spare_* $name] && [string match SDFH* [[$inst getMaster] getName]] &&
      [spare_tie_net $inst] ne ""} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "$design holds no unused spare flop"
}
set spare_name [$spare getName]
set clock [$spare findITerm CLK]
set tie_net [spare_tie_net $spare]

# The flow marks spares and their ties as not to be touched.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

# EDIT
switch $::env(CASE_EDIT) {
  held_flop {
    $spare rename held_flop
    puts "held_flop: $spare_name renamed held_flop, its clock still on [$tie_net getName]"
  }
  clocked_spare {
    set port [$block findBTerm core_clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "$design has no core_clk net"
    }
    $clock disconnect
    $clock connect [$port getNet]
    puts "clocked_spare: $spare_name/CLK moved from [$tie_net getName] to [[$port getNet] getName]"
  }
  foreign_tie {
    set foreign ""
    foreach inst [$block getInsts] {
      set output [$inst findITerm L]
      if {![string match spare_* [$inst getName]] && [string match TIELOx1* [[$inst getMaster] getName]] &&
          $output ne "NULL" && [$output getNet] ne "NULL"} {
        set foreign $inst
        break
      }
    }
    if {$foreign eq ""} {
      error "$design has no TIELOx1 outside the spare groups"
    }
    set foreign_net [[$foreign findITerm L] getNet]
    $foreign_net setDoNotTouch 0
    $clock disconnect
    $clock connect $foreign_net
    puts "foreign_tie: $spare_name/CLK moved from [$tie_net getName] to [$foreign_net getName] of [$foreign getName]"
  }
  floating_clock {
    $clock disconnect
    puts "floating_clock: $spare_name/CLK taken off [$tie_net getName]"
  }
  default {
    error "unknown edit '$::env(CASE_EDIT)'"
  }
}

# COPY
set out $::env(CASE_OUT)
file mkdir [file dirname $out]
if {[file extension $out] eq ".odb"} {
  write_db $out
} else {
  write_def $out
}
