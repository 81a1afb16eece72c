# Usage: yosys -c scripts/size_by_unit.tcl, with RESULTS (the flow's canonicalized design), OUT and optionally
# FLAT in the environment.
yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty {}
foreach library $libraries {
  lappend liberty -liberty $library
}
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
set out $::env(OUT)

# DESIGN AS THE FLOW READ IT
read_rtlil $::env(RESULTS)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top fbc

# FLAT SCRIPT WITH EVERY BOUNDARY KEPT
# The passes follow the flow's flat synthesis, and only keep_hierarchy differs. FLAT=1 leaves it
# out, which gives the flat count for comparison.
if {![info exists ::env(FLAT)] || $::env(FLAT) ne "1"} {
  setattr -mod -set keep_hierarchy 1 fbc_*
}
synth -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top fbc -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

# MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty {*}$dont_use -constr $out/abc.constr -D 8333
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# COUNTS
tee -q -o $out/stat.json stat -json {*}$liberty
write_verilog -noattr $out/fbc_hierarchical.v
