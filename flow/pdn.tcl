# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
# TopMetal2 stays empty for the SoC grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: Metal5 straps across each bank's Metal4 supply pins, reached from TopMetal1
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
    -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
