# Spoilt copies of a final database for the revision comparison: bank 3
# one row north, one VDD strap on M5 one track east, and one VSS via array
# from M7 to M8 removed.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MACRO MOVED
set bank [$block findInst {u_vb_data.u_vb_bank\[3\].u_macro}]
if {$bank eq "NULL"} {
  error "bank 3 not found in $::env(CASE_SOURCE)"
}
lassign [$bank getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + $row_height}]
$bank setPlacementStatus FIRM
puts "macro_moved: [$bank getName] from $x $y to [$bank getLocation]"
write_db $::env(CASE_DIR)/macro_moved.odb

$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# STRAP MOVED
set layer [$tech findLayer M5]
set pitch [$layer getPitchX]
set strap NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
      set strap $box
      break
    }
  }
  if {$strap ne "NULL"} {
    break
  }
}
if {$strap eq "NULL"} {
  error "no VDD strap on M5 in $::env(CASE_SOURCE)"
}
set from [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
lassign $from x0 y0 x1 y1
set moved [odb::dbSBox_create $swire $layer [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1 STRIPE]
odb::dbSBox_destroy $strap
puts "strap_moved: VDD M5 strap $from moved $pitch east"
write_db $::env(CASE_DIR)/strap_moved.odb

odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
odb::dbSBox_destroy $moved

# VIA ARRAY REMOVED
set array NULL
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via7_8_* [[$box getBlockVia] getName]]} {
      set array $box
      break
    }
  }
  if {$array ne "NULL"} {
    break
  }
}
if {$array eq "NULL"} {
  error "no VSS via array from M7 to M8 in $::env(CASE_SOURCE)"
}
puts "via_removed: VSS [[$array getBlockVia] getName] at [$array getViaXY] removed"
odb::dbSBox_destroy $array
write_db $::env(CASE_DIR)/via_removed.odb
