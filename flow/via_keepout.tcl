# V1 KEEP-OUT
# The kit's deck wants 23 nm corner to corner between two V1s with M2
# end caps (V1.S.2), and the technology LEF gives the router only 18 nm
# of cut spacing. The clock gates carry V1s of their own at the ends of
# their M2 pins, and run E's final revision had seven router V1s 18 to 22
# nm from them. Each such V1 gets an obstruction 5 nm wider on every side
# for the route, so that the router keeps 23 nm, and the obstructions are
# taken off again before the database is written.
proc via_keepout_create {pattern} {
  set block [ord::get_db_block]
  set tech_v1 [[ord::get_db_tech] findLayer V1]
  set bloat [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set shapes [dict create]
  set obstructions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    if {![dict exists $shapes [$master getName]]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set shapes [$master getName] $boxes
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [dict get $shapes [$master getName]] {
      lassign $box x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient ni {R0 MX MY R180}} {
        error "via keep-out: [$inst getName] has orientation $orient"
      }
      lappend obstructions [odb::dbObstruction_create $block $tech_v1 \
        [expr {$x + $x1 - $bloat}] [expr {$y + $y1 - $bloat}] [expr {$x + $x2 + $bloat}] [expr {$y + $y2 + $bloat}]]
    }
  }
  puts "via keep-out: [llength $obstructions] V1 obstructions over $pattern"
  return $obstructions
}

proc via_keepout_destroy {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
