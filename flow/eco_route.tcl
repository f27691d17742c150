source [file join [file dirname [info script]] setup.tcl]

load_checkpoint eco_placed
set block [ord::get_db_block]

# DETAILED ROUTE
# Every signal and clock net is routed from the guides of eco.tcl's global
# route. This build of the router cannot start from the routed database's
# wires: with the 112,567 untouched nets kept, and their guides removed
# so that track assignment saw only the changed nets, its first pass
# still counted 2,182,734 violations at 30% and 5,655,651 at its end,
# reported 21,481 nets with unvisited pins and then crashed (signal 11,
# 26.9 GB).
# An in-place ECO leaves no net without its wires; nothing is routed
# then, and the routed database's markers stand.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set rerouted 0
set drc $report_dir/eco_drc.rpt
if {$unrouted == 0} {
  puts "eco: every net keeps its wires, no routing"
  set drc $report_dir/$::env(ECO_INPUT)_drc.rpt
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed from the guides"

  set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
  detailed_route -output_drc $drc -verbose 1
}
check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect
write_db $flow_dir/eco.odb

# REPORTS
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$unrouted == 0 && [file exists $flow_dir/route.spef]} {
  set spef $flow_dir/route.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $flow_dir/eco.spef
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}
set slacks {}
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  dict set slacks $mode setup [report_value {report_worst_slack -max -digits 1}]
  dict set slacks $mode tns [report_value {report_tns -max -digits 1}]
  dict set slacks $mode hold [report_value {report_worst_slack -min -digits 1}]
}
read_sdc constraints/func.sdc
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 > $report_dir/eco_electrical.rpt

set markers 0
if {[file exists $drc]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $drc]]]
}
set summary [open $report_dir/eco_summary.rpt w]
puts $summary [string trimright [exec cat $report_dir/eco_repair.rpt]]
puts $summary [format "nets routed                   %d" $rerouted]
puts $summary [format "router violations             %d" $markers]
puts $summary [format "%-28s %10s" "" "after ECO"]
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s" "$mode $label" [dict get $slacks $mode $key]]
  }
}
close $summary
file delete $spef
