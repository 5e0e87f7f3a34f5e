# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh with the block pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Every M9 strap is a pin, 15 for VDD and 16 for VSS at 10.8 um, half the M7
# pitch, so that no load sits more than 5.4 um of M8 from its supply entry.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# V6 cuts at the default pitch break the deck's via spacing, and V8 arrays
# break the stream-out, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each bank's own M5 and M7 straps replace the core's over it, so that its
# 9 mA come straight down from M8 rather than along M6. The first M5 strap
# lies 1.4 um east of the bank's west edge, clear of the signal pins.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.4 -pitch 8.0 -offset 3.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
