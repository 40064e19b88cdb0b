# Power grid of tcu

set build $::env(BUILD)/tcu
read_db $build/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the current, and M7 straps under the M9 ones bring it down
# to M6. The macros draw 62.5 mW at TT on the workload (run signoff-2), about
# 10 mA each, not the 2.5 mW planned, and at a 21.6 um pitch the drop reached
# 3.08% at the mask macros by the south edge. M7 between M8 crossings and M6
# between M7 straps take most of the drop, and both grow faster than the
# pitch, so the pitch is halved to 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0

# Connect the core layers
# V6 and V8 arrays need wider cut pitches than pdngen's default, which break
# the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross each macro's M4 supply pins and meet the core M6 straps.
define_pdn_grid -name macro -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
    -orient {R0 MY MX R180} -default
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
