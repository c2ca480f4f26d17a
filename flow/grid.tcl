# ============================================================================
# grid.tcl : well taps and power grid
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance       $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master  $::env(TAP_CELL_NAME)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1, doubled on M2 as in the kit's own grid. M8 and M9 carry
# nothing but the mesh, and the block's supply pins are on M9. M8 runs at half
# the M9 pitch, so that M7 current climbs to M8 within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 break the V6 spacing of 45 nm, and
# those between M8 and M9 break the stream-out of the mesh.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Every SRAM gets its own M5 straps across its M4 supply rows, and the core M5
# straps stop at its halo. The link and group-configuration macros draw
# several times the current per area of the large ones, so their strap pitch
# is halved.
define_pdn_grid -name sram_dense -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64} \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram_dense -layer M5 -width 0.216 -spacing 0.168 -pitch 1.200 -offset 0.300
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}

# The group-configuration macro lies between two core M7 straps, so its
# current had to run along M6 before it could climb. Short M7 straps over it
# take the M6 crossings straight up to the M8 straps above, and the core M7
# strap that enters its halo is cut there.
define_pdn_grid -name sram_config -voltage_domains CORE -macro \
    -cells {fakeram_32x46} \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram_config -layer M5 -width 0.216 -spacing 0.168 -pitch 1.200 -offset 0.300
add_pdn_stripe -grid sram_config -layer M7 -width 0.288 -spacing 0.288 -pitch 2.160 -offset 0.300
add_pdn_connect -grid sram_config -layers {M4 M5}
add_pdn_connect -grid sram_config -layers {M5 M6}
add_pdn_connect -grid sram_config -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_config -layers {M7 M8}

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.168 -pitch 2.400 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_stage grid
