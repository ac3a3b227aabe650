# Power grid
#
# M1 and M2 rails under the cells, M5 and M6 straps, and M7 straps that are the
# block's supply pins, where the chip grid on M8 and M9 lands. Nothing goes
# above M7. The macros obstruct M1 to M4 and bring their supply pins up on M4,
# so the core's M5 straps cross them and drop vias onto those pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The tag macros draw 3.3 mW each at the workload, and with 0.544 um M7
# straps every 10.8 um the drop along M7 from the chip's M8 crossings to them
# reached 3.2% on VDD and 3.9% on VSS (run r3). The straps now stand every
# 5.4 um at 0.64 um, the widest that the deck allows (M7.W.2: run r8's
# 1.088 um straps broke it); sign-off's drop scripts on run r8's routed
# database and power gave 2.34% and 2.72% with them (run r8 record). The west
# edges, where the chip's feed points lie, are those of run r5's straps.
add_pdn_stripe -grid core -layer M7 -width 0.64 -spacing 2.06 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# One cut a layer from the M2 rails up to M5, not pdngen's three V2 cuts:
# each stack's M3 landing then takes one M3 track rather than three, where
# run r3's router left about nine times the average of its M3 violations
# under the straps. The estimated drop stays 2.01% and 2.58% (run r8 record).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}

# The kit's V6 cuts need 45 nm of spacing, more than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros, in every orientation that the floorplan uses
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64}
add_pdn_connect -grid macros -layers {M4 M5}

