# ============================================================================
# pdn.tcl : core ring, rails, top straps and SRAM straps
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
# The stacks from the rails to TopMetal1 are two cuts wide, to leave
# Metal2 to Metal5 tracks free under the wide straps.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAM grid
# Metal5 straps cross the macros' Metal4 supply pins and reach up to the
# TopMetal1 straps of the core grid.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_*} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS
