# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the block's supply pins
set results $::env(RESULTS)
read_db $results/3_scan.odb

# Supply nets, the SRAM's array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The chip's TopMetal2 straps run east to west, so each TopMetal1 pair crosses every one of them.
set top_pitch $::env(GRID_TOP_PITCH)
set top_width $::env(GRID_TOP_WIDTH)
set strap_pitch $::env(GRID_STRAP_PITCH)
set strap_width $::env(GRID_STRAP_WIDTH)
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 core straps run along the rails and meet none of them, so they only tie TopMetal1 straps together and are
# built only where GRID_CORE_STRAPS asks for them.
if {$::env(GRID_CORE_STRAPS)} {
    add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $::env(GRID_STRAP_OFFSET) \
        -spacing [expr {$strap_pitch / 2 - $strap_width}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $::env(GRID_TOP_OFFSET) \
    -spacing [expr {$top_pitch / 2 - $top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$::env(GRID_CORE_STRAPS)} {
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAM grid
# Metal5 straps over each SRAM cross its upright Metal4 pins: VSS! and the VDD! and VDDARRAY! halves.
set sram_pitch $::env(GRID_SRAM_STRAP_PITCH)
set sram_width $::env(GRID_SRAM_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells $::env(SRAM) -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset $::env(GRID_SRAM_STRAP_OFFSET) \
    -spacing [expr {$sram_pitch / 2 - $sram_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_def $results/4_pdn.def
write_db $results/4_pdn.odb
