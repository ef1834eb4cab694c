# SOURCE
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DESIGN)
set block [ord::get_db_block]

# FIRST FLOP OF CHAIN 0
# The scan input's net, through the port buffer if there is one.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set first ""
for {set depth 0} {$depth < 4 && $first eq ""} {incr depth} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net $next
}
if {$first eq ""} {
  error "$::env(CASE_DESIGN): scan_in\[0\] reaches no flop"
}

# EDIT
# The flop moves to the east end of the core at its own height, as a chain
# stitched before its pins were known may leave it.
set core [$block getCoreArea]
lassign [$first getLocation] x y
set east [expr {[$core xMax] - [[$first getMaster] getWidth]}]
$first setLocation $east $y
puts "far_chain_end: [$first getName] moved from x [expr {double($x) / [$block getDbUnitsPerMicron]}] to [expr {double($east) / [$block getDbUnitsPerMicron]}] um"

# COPY
set out $::env(CASE_OUT)
file mkdir [file dirname $out]
write_def $out
