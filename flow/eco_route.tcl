source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint eco_placed
set block [ord::get_db_block]

# NO ROUTING
# The ECO swaps threshold flavours in place and every net keeps its
# wires, so nothing is routed and the routed database's markers stand.
# This build of the router cannot start from a routed database's wires
# (runs/eco_stage.rst), and a net without wires here stops the stage.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets have no wires after the ECO"
}
puts "eco: every net keeps its wires, no routing"
set drc $report_dir/$::env(ECO_INPUT)_drc.rpt

check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect
write_db $flow_dir/eco.odb

# REPORTS
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
set ::clock_tree_built 1
read_mode func
if {[file exists $flow_dir/route.spef]} {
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
  read_mode $mode
  dict set slacks $mode setup [report_value {report_worst_slack -max -digits 1}]
  dict set slacks $mode tns [report_value {report_tns -max -digits 1}]
  dict set slacks $mode hold [report_value {report_worst_slack -min -digits 1}]
}
read_mode func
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
puts $summary [format "router violations             %d" $markers]
puts $summary [format "%-28s %10s" "" "after ECO"]
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s" "$mode $label" [dict get $slacks $mode $key]]
  }
}
close $summary
file delete $spef
