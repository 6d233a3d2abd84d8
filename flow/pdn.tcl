source flow/settings.tcl

read_db $db_dir/1_floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# The met5 straps are the block's supply pins, at the pitch of the chip grid
# that will join them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM SUPPLIES

# The macros' vccd1 and vssd1 rails run up both sides on met4. The met5
# straps pass over every macro and drop vias onto those rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $db_dir/2_pdn.odb
