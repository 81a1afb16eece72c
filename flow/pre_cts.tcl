# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own and then delays that tree
# to the registers' latency, so the history's B_CLK came 0.86 ns after the earliest register.
# The pins come off their clock nets here and post_cts.tcl hangs each one on the leaf of its own
# registers.
set ::fbc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "[$inst getName]/$pin has no clock net."
    }
    lappend ::fbc_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 932 "[llength $::fbc_sram_clocks] SRAM clock pins held back from the tree builder."
