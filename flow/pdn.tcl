add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the supply pins added by supply_pins.tcl
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps carry the current north and south beside M7, so they are wide (0.408 um, about 17%
# of the M5 tracks for both nets)
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.096 -pitch 5.4 -offset 0.3

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

# The M7 straps carry the current from the block's edges, so they take as many tracks as the
# budget of a quarter of the M7 tracks allows (0.544 um is the widest M7 wire). Each strap is
# centred on a track and keeps 11 tracks from signal wires, 22 of every 90 for a pair.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.76 -offset 0.984

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 45 nm of space, and pdngen's default arrays leave 34 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# register file: M5 straps over each macro join its M4 supply stripes to the M6 straps
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
# Over the macros few signals need M5, so the straps there are as wide as the M4 stripe
# pitch allows, and take the row's current to every M6 strap that crosses it.
add_pdn_stripe -grid regfile -layer M5 -width 0.408 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
