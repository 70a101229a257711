# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps interleave, so each pair's spacing is half the pitch less one width
proc strap {layer width pitch offset} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
strap M5 0.12 5.4 0.3
strap M6 0.288 5.4 0.513
strap M7 0.544 10.8 1.0
strap M8 1.6 $chip_grid_pitch 2.0
# A second M8 pair halfway between the chip-grid pairs halves the M8 run from each
# M7 strap to its M9 feed, which set the SRAMs' drop. M8 carries no signals.
strap M8 1.6 $chip_grid_pitch [expr {2.0 + $chip_grid_pitch / 4}]
strap M9 1.6 $chip_grid_pitch 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants V6 and V8 cuts farther apart than pdngen sets them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM straps. The macros' M4 supply bars get a V4 cut only where an M5 strap
# crosses them, so each SRAM gets its own M5 pair every 1.08 um, tied up to M6.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.3 -spacing 0.42
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Each rail in one piece, from its M9 pins down to every SRAM bar
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
