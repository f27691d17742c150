source [file join [file dirname [info script]] setup.tcl]

load_checkpoint patch_placed
set block [ord::get_db_block]
set_routing_layers -signal M2-$signal_top_layer -clock M5-M6

# DETAILED ROUTE
# Started on a written database, the router assigns tracks to every net
# that has a guide and lays them over the kept wires: on run E's patch the
# first pass counted 5,937,800 violations and 12,577 nets ended broken.
# Every signal net therefore loses its wires and is routed again from its
# guides, the kept nets' from the global route and the changed nets' from
# the patch's incremental one. The router can stop on a pin without an
# access point (DRT-1231); that net's wires are then taken off again and
# the route restarts, the pins read from this session's log.

set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "patch: wires taken off $cleared nets"

proc destroy_pin_nets {pins} {
  set count 0
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> name term
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "patch: wires of [$net getName] taken off for $pin"
      incr count
    }
  }
  return $count
}

source [file join [file dirname [info script]] via_keepout.tcl]
set keepout [via_keepout_create ICG*]

set drc $report_dir/patch_drc.rpt
set log $::env(PATCH_LOG)
set route_attempts 4
set pattern {^\[ERROR DRT-1231\] Pin (\S+) does not have access point}
for {set attempt 1} {1} {incr attempt} {
  set seen [llength [regexp -all -inline -line $pattern [exec cat $log]]]
  if {![catch {detailed_route -output_drc $drc -verbose 1} message]} break
  set pins [lmap {line pin} [lrange [regexp -all -inline -line $pattern [exec cat $log]] $seen end] {set pin}]
  puts "patch: route attempt $attempt stopped on $message at [llength $pins] pins"
  if {$attempt >= $route_attempts || [destroy_pin_nets $pins] == 0} {
    error "the patch's detailed route stopped: $message"
  }
}
via_keepout_destroy $keepout
check_antennas -report_file $report_dir/patch_antennas.rpt
global_connect
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set markers 0
if {[file exists $drc]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $drc]]]
}
write_db $flow_dir/patch.odb

set summary [open $report_dir/patch_summary.rpt w]
puts $summary [string trimright [exec cat $report_dir/patch_repair.rpt]]
puts $summary [format "nets left without wires       %d" $unrouted]
puts $summary [format "route attempts                %d" $attempt]
puts $summary [format "router violations             %d" $markers]
close $summary
if {$unrouted > 0} {
  error "$unrouted nets have no wires after the patch's route"
}
