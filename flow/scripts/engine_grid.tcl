add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 1.296 -offset 0.648
# A thin strap of each supply between the pairs doubles the rail-to-M5 via stacks, which carry a large share of
# the drop under the range coder.
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.264 -pitch 1.296 -offset 0.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.16 -pitch 1.8 -offset 0.9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# memories take the M5 straps that cross their M4 rails
define_pdn_grid -name memories -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
