# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 (over the macros too, to reach their
# M4 pins), sparse M7 straps to join M6 to M8, and a mesh on M8 and M9 under
# the bumps. Each rail's bumps stand 50 um apart, each over two M9 straps
# 6 um apart. pdngen allows at most 2 um on M8 and M9, and M9's sheet
# resistance made single 1.6 um straps the largest part of the drop.
# M8 carries each rail sideways from its bumps, up to 30 um to the FIFO
# macros at the west edge, so its straps stand 6 um apart and cover two
# thirds of the layer, which carries no signals. Wires this long need 1 um
# of spacing on M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
foreach offset {9.0 15.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}

# SOUTH BAND, VDD
# West of the first VDD bumps (x = 35 um) VDD reaches the FIFO corner only
# sideways on M8, and the 1.2 GHz grade's current made that the largest drop.
# PDN_SOUTH_VDD_STRAPS adds that many VDD straps on M6 at each of two
# offsets, between the M6 pairs from the core's south edge, in parallel with
# M8. VSS has its own bumps over the corner.
if {[info exists ::env(PDN_SOUTH_VDD_STRAPS)]} {
  foreach offset {2.526 4.283} {
    add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.4 -offset $offset -nets VDD \
      -number_of_straps $::env(PDN_SOUTH_VDD_STRAPS)
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the V6 spacing rule and the M9 via rules,
# so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Their supply pins are M4 bars across the whole macro. The core's M5 straps
# (5.4 um pitch) met only one or two bars' worth of a FIFO macro, which then
# showed the worst drop, so each macro gets M5 straps of its own at 1.08 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
