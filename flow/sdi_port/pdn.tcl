# ============================================================================
# pdn.tcl  sdi_port power grid
# ============================================================================

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------
# TopMetal1 straps run the full height and are the partition's supply pins.
# The top feeds them at their south ends only, so they are sized to carry the
# partition's current north (about 0.2% drop per rail at 6 um on a 50.4-um
# pitch).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.4 -spacing 19.2 \
  -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- SRAM grid -------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4. Horizontal Metal5 straps cross
# them and reach TopMetal1. VDD and VSS alternate every 21 um, so that every
# SRAM's 47 um VDD! strip gets a strap, and the straps take one Metal5 track
# in ten for the bus that crosses the stack.
define_pdn_grid -macro -name sram -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 42.0 -spacing 19.4 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
