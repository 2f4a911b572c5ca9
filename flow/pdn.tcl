# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps run on over every macro. Their vias land on the macro's
# upright met4 supply legs, which only an unrotated or mirrored macro has.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
