# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under every row, vertical TopMetal1 straps and horizontal Metal5 straps, with the
# block's supply pins on TopMetal1. TopMetal2 belongs to the chip top and carries nothing here.
#
# Each rail takes a via stack from every TopMetal1 strap of its net that crosses it. Metal5 runs
# parallel to the rails, so a rail has no crossing with a Metal5 strap to put a via on, and the
# generator drops the TopMetal1 stack of a rail that lies under a Metal5 strap: such a rail would
# have no feed at all (PDN-0179, "Unable to repair all channels"). The Metal5 straps therefore lie
# on row midlines, between two rails, and join the TopMetal1 straps of their net at every crossing
# (and the SRAM grid, which also ends on TopMetal1).
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tm1_pitch 75.6
set m5_width 1.4
# One strap of each net every 20 rows (the TopMetal1 pitch), the first centred on the midline of
# row 5 and the second net's nine rows above it. The offset places a strap's centre, the spacing
# is edge to edge.
set m5_pitch [expr {20 * $row_height}]
set m5_offset [expr {5.5 * $row_height}]
set m5_spacing [expr {9 * $row_height - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset $m5_offset -spacing $m5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $tm1_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins. VDD! covers only the lower
# 39 um of a 256x32 bank, so the Metal5 pairs repeat every 20 um to cross it at least once.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
