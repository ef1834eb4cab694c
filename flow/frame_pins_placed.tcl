# PIN STATUS
# The pin placer has run and left the frame's fixed pins where they are. They
# now take the status that release 1.0's frame gives them.
set changed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
    incr changed
  }
}
utl::info FLW 62 "frame pins: $changed pins marked placed"
