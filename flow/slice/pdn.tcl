# Slice power grid: M1/M2 rails, M5/M6 straps, SRAM rails joined through M5

set design rtr_slice
source [file join [file dirname [info script]] .. settings.tcl]
read_stage 2_pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are the slice's supply pins, which the top reaches from M7.
# The M5 straps are 5.4 um apart, so every SRAM (8.36 um wide or more) is crossed by a VDD and
# a VSS strap, well inside the 20 um that the drop over the SRAMs allows.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails run on M4 across the whole macro. Each SRAM draws 3 to 5 mW through them, and
# with only the core's M5 straps, one to three a net over each, the ID table dropped 1.0% against
# the slice's 0.5%. M5 straps of their own, four times as dense, reach the rails over the SRAMs.
set srams [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { get_property $cell ref_name }]]
# The grid ends at the SRAMs' edges, so that the core's straps still reach the rails at the edge
# of their halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 3_pdn
