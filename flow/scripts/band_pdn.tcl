# Partition power grid: rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M2 rails double the cells' M1 rails, as on the platform's own grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Most of the static drop is in the M2 rails between M5 straps, so the M5
# pitch is 3.24 um rather than the M6 pitch of 5.4. At 2.7 um the straps took
# enough vertical tracks in front of the state column to overflow global
# routing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supplies are M4 bars across the whole macro. M5 straps over each macro
# pick them up and meet the M6 straps of the core grid. The grid's halo is half
# the rows' halo, or the core straps stop short of the first rail beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1 1 1 1} \
  -cells {fakeram7_64x256 fakeregfile_128x64}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
