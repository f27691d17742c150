read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set limit 25.0

# Standard cells without fill, taps and decap, by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "[$inst getName]: no threshold voltage in [$master getName]"
  }
  dict incr counts $flavour
  incr cells
}
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "%-4s %6d cells, %5.1f %%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
  puts [format "PASS SLVT %.1f %% of %d cells, at most %.0f %%" $share $cells $limit]
  exit 0
}
puts [format "FAIL SLVT %.1f %% of %d cells, over %.0f %%" $share $cells $limit]
exit 1
