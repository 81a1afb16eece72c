# Usage: openroad -exit scripts/check_placed.tcl with DB in the environment.
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  miss "check_placement: $message"
}

# MACROS INSIDE THE CORE AND APART
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  miss "[llength $macros] macros, expected 6"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLY PINS ON THEIR NETS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open > 0} {
  miss "$open supply pins are not on a supply net of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} {
    miss "check_power_grid -net $net: $message"
  }
}

if {$failures > 0} {
  puts "check_placed: FAIL ($failures)"
  exit 1
}
puts "check_placed: PASS"
