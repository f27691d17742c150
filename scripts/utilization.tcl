source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# AREAS
# Standard cells without fill, taps and decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells     %6d, %8.1f um2" $cells $cell_area]
puts [format "macros            %8.1f um2" $macro_area]
puts [format "core              %8.1f um2" $core_area]
if {$utilization >= $utilization_placed(min) && $utilization <= $utilization_placed(max)} {
  puts [format "PASS utilization %.1f %% within %.0f to %.0f %%" $utilization $utilization_placed(min) $utilization_placed(max)]
  exit 0
}
puts [format "FAIL utilization %.1f %% outside %.0f to %.0f %%" $utilization $utilization_placed(min) $utilization_placed(max)]
exit 1
