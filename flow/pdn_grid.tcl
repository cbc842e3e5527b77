# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join TopMetal1 straps directly. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -spacing 4.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# lateral straps
# Horizontal Metal5 straps spread the current of the five feed points across
# the block. They sit in a grid of their own, because pdngen takes the Metal1
# rails between parallel Metal5 straps of the same grid for unrepairable
# channels. Each strap is centred on a rail of its own net, the VSS strap two
# rows and the VDD strap five rows above the core's edge. With the centres a
# row off (offset 2.78 um), a VSS strap overlapped the Metal5 pad of a VDD via
# stack and shorted the supplies (run B2).
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer Metal5 -width 2.0 -pitch 52.92 -spacing 9.34 -offset 7.56
add_pdn_stripe -grid lateral -layer TopMetal1 -width 8.0 -pitch 60.0 -spacing 4.0 -offset 20.0
add_pdn_connect -grid lateral -layers {Metal5 TopMetal1}

# memory grid
# The memories' supply pins stand upright on Metal4, so denser Metal5 straps
# cross them and carry the current up to TopMetal1.
define_pdn_grid -name memory -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
