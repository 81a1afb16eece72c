# Chains follow the placement in horizontal bands, east to west and back, so that each shift
# path is a neighbour hop. Each clock group's path is cut into equal chains.
set block [ord::get_db_block]
set chains 8
set band_height 30.0

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 921 "Only [llength $flops] scan flip-flops, fewer than $chains chains."
}

# CLOCK GROUPS
# Each chain stays on one clock net, the free clock or the refresh engine's gated clock, so that
# no shift path crosses the clock gate and no chain needs a lockup latch.
set sizes {}
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 924 "[$inst getName] has no clock."
  }
  dict lappend sizes [$clock getName] $inst
}
set groups {}
dict for {clock members} $sizes {
  lappend groups [list $clock [llength $members]]
}
set groups [lsort -integer -decreasing -index 1 $groups]
if {[llength $groups] > $chains} {
  utl::error FLW 925 "[llength $groups] clock nets reach scan flip-flops, more than $chains chains."
}

# CHAINS PER GROUP
# Chains are shared out by group size, at least one each, and the largest group takes the rest.
set shares {}
set given 0
foreach group [lrange $groups 1 end] {
  set share [expr {max(1, round(double($chains) * [lindex $group 1] / [llength $flops]))}]
  lappend shares $share
  incr given $share
}
set shares [linsert $shares 0 [expr {$chains - $given}]]

# SERPENTINE ORDER
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set path {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend path [lindex $entry 2]
  }
  return $path
}

set chain_list {}
foreach group $groups share $shares {
  set path [serpentine [dict get $sizes [lindex $group 0]] $band_height]
  set total [llength $path]
  for {set k 0} {$k < $share} {incr k} {
    lappend chain_list [lrange $path [expr {$k * $total / $share}] [expr {($k + 1) * $total / $share - 1}]]
  }
  utl::info FLW 926 "Clock net [lindex $group 0]: [lindex $group 1] scan flip-flops in $share chains."
}

# CHAINS
for {set c 0} {$c < $chains} {incr c} {
  set chain [lindex $chain_list $c]

  # A chain that ends on the synchroniser's first stage would shift through a crossing, so
  # that flop moves one place in.
  if {[string match *u_reset_sync*first_stage* [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 922 "Port scan_in\[$c\] or scan_out\[$c\] is missing."
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # scan_out is tied low in the RTL until this point.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 923 "Chain $c: [llength $chain] flip-flops."
}
