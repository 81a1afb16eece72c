# ABC BUFFERS
# The mapping buffers come out before the core is sized, so CORE_UTILIZATION counts logic only.
remove_buffers

# SCAN FLOPS
# The swap comes before the core is sized, so that the starting utilization counts the larger
# flops, and well before the grid, after which scan_replace crashes on this platform.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives no net, so the scan flops have no enable."
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCE] eq "NULL"} {
    utl::error FLW 902 "[$inst getName] ([$master getName]) has no scan twin."
  }
  [$inst findITerm SCE] connect $scan_enable

  # Each flop shifts onto itself until the chains are stitched after placement, so no scan
  # input floats in the meantime.
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
  incr scan_flops
}
utl::info FLW 903 "$scan_flops scan flip-flops on scan_en."
