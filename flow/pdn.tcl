# Power grid: M1/M2 rails, M5 straps, bank straps on M5, M8 and M9 mesh

source flow/setup.tcl
load_stage 2_1_floorplan

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing \
  -pitch $grid_m8_pitch -offset $grid_m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked and M8/M9 vias at pdngen's default pitch break the V6 and V8
# spacing rules, so both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank grid
# M5 straps over each bank join its M4 supply pins and rise to the M8 straps.
define_pdn_grid -name bank -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078

pdngen

save_stage 2_2_pdn
