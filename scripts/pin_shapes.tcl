# every wire, via pad and strap on M4 to M6 within MARGIN um of the named pins of a routed database
# usage: PINS='rec_data[3] ...' MARGIN=0.3 ODB=final.odb, run in the layout tool
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin [expr {round($::env(MARGIN) * $unit)}]
set layers {M4 M5 M6}

proc um {value} {
  return [format %.3f [expr {double($value) / $::unit}]]
}

proc near {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window a b c d
    if {$x1 >= $a && $x0 <= $c && $y1 >= $b && $y0 <= $d} {
      return 1
    }
  }
  return 0
}

# windows around the pins
set windows {}
foreach name $::env(PINS) {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      puts "$name pin [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

# signal wires and via pads, then straps
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne {NULL}} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq {NULL}} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {$layer in $layers && [near {*}$rect]} {
            puts "[$net getName] via-pad([$via getName]) $layer [join [lmap value $rect {um $value}]]"
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers && [near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          puts "[$net getName] wire $layer [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers && [near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "[$net getName] strap $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}
