# Usage: openroad -exit tests/views/lef.tcl, with FINAL (folder of 6_final.odb) and VIEWS in the environment.
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc shapes {boxes dx dy} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

read_db $::env(FINAL)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_lef -library $::env(VIEWS)/fbc.lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "VIEWS_LEF FAIL: no macro [$block getName] in $::env(VIEWS)/fbc.lef"
  exit 1
}

# SIZE
set die [$block getDieArea]
set dx [$die xMin]
set dy [$die yMin]
set width [expr {[$die xMax] - $dx}]
set height [expr {[$die yMax] - $dy}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  miss "size [$master getWidth] x [$master getHeight], the die is $width x $height (database units)"
}
puts "size [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

# PINS
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "$name has no pin in the LEF"
    continue
  }
  incr pins
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    miss "$name is [$mterm getSigType] [$mterm getIoType] in the LEF, [$bterm getSigType] [$bterm getIoType] in the database"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    lappend drawn {*}[shapes [$bpin getBoxes] $dx $dy]
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    lappend abstract {*}[shapes [$mpin getGeometry] 0 0]
  }
  if {[lsort $drawn] ne [lsort $abstract]} {
    miss "$name: LEF [lrange [lsort $abstract] 0 1], database [lrange [lsort $drawn] 0 1]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    miss "[$mterm getName] is in the LEF only"
  }
}
puts "pins $pins compared on name, direction, use, layer and position"

# OBSTRUCTIONS
# Every routing layer up to the highest supply strap must be blocked, and nothing may lie above it.
set top_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
set expected {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend expected [$layer getName]
  }
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
  if {[$layer getRoutingLevel] > $top_level} {
    miss "obstruction on [$layer getName], above the supply straps"
  }
}
set blocked [lsort -unique $blocked]
if {[lsort $expected] ne $blocked} {
  miss "obstructions on $blocked, expected on $expected"
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "[$mterm getName] has a shape on [[$box getTechLayer] getName], above the supply straps"
      }
    }
  }
}
puts "obstructions on $blocked"

if {$misses} {
  puts "VIEWS_LEF FAIL: $misses differences"
  exit 1
}
puts "VIEWS_LEF PASS"
