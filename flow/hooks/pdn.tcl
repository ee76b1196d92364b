# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid, met5 straps down to the met4 supply rings
# Core met4 straps stop 5.5 um short of the SRAMs. At 2 um, met5 straps crossed the stub ends
# and pdngen left 74 stubs without a via (PDN-0110).
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::env(ZAE_SRAM_MASTERS) \
  -halo {5.5 5.5 5.5 5.5} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

