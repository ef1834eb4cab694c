# SCAN AND SPARES
# With every pin fixed before placement, the chains are stitched on the
# global placement with pins, before the spare groups are laid, so that no
# spare flop joins a chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
