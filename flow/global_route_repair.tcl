source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint grt
set ::clock_tree_built 1
read_mode func
set_parasitics
set_propagated_clock [all_clocks]

# Layer capacitance as at global routing (global_route.tcl)
foreach {layer resistance capacitance} {
  M2 4.62311E-02 2.1222E-01
  M3 3.63251E-02 1.7705E-01
  M4 2.03083E-02 2.1785E-01
  M5 1.93005E-02 1.9733E-01
  M6 1.18619E-02 2.0257E-01
  M7 1.25311E-02 1.6908E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$signal_top_layer 0.15

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}

# SECOND REPAIR
# Global routing repairs setup and then hold on its first routes, and
# rerouting the repaired nets at its end undoes much of it. On run E's tree
# a probe read -4.4 ps after setup repair, -45.0 ps after hold repair and
# -105.5 ps on the final routes; run G's base revision ended that stage at
# -218.6 ps, on a one-load net whose AND4x1 saw 27 fF and a 308 ps edge.
# Design and setup repair therefore run again here, on the final global
# routes and for every failing endpoint. Hold is left to the ECO's swaps,
# since hold repair cost the first pass 40 ps of setup.
# Each round's reroute again leaves some nets longer than repair saw: a
# single round left the final revision at -128.6 ps, behind a gate enable
# rerouted to 74 fF. Rounds repeat while setup misses by more than
# round_target and the last round gained. A route already within
# round_target gets no round: the final revision's first global route read
# -2.5 ps, and a round took it to -17.0 ps (run I).
set rounds 4
set round_target -5.0   ;# ps
estimate_parasitics -global_routing
set before_setup [report_value {report_worst_slack -max -digits 1}]
set before_tns [report_value {report_tns -max -digits 1}]
set before_hold [report_value {report_worst_slack -min -digits 1}]
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_repair_before.rpt

set congestion $report_dir/global_route_repair_congestion.rpt
set worst $before_setup
set round_log {}
set overflow 0
for {set round 1} {$round <= $rounds && $before_setup < $round_target} {incr round} {
  global_route -start_incremental
  unset_case_analysis [get_ports {test_se test_mode}]
  repair_design -slew_margin 35 -cap_margin 20
  read_mode func
  # No buffer removal, as in the first repair (flow/global_route.tcl): in
  # run N's final revision this repair removed 9 buffers, joined four copies
  # of one tag gate, 140 um apart, on one enable net (71 fF, a 480 ps edge
  # at SS after the reroute, after design repair had run) and ended at
  # -66.7 ps against -63.1 ps before it.
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
  detailed_placement
  check_placement

  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  set overflow 0
  if {[file exists $congestion]} {
    set overflow [llength [regexp -all -inline {violation type:} [exec cat $congestion]]]
  }
  if {$overflow > 0} {
    write_db $flow_dir/grt_repair_overflow.odb
    error "global route after repair round $round left $overflow overflowing gcells, see $congestion"
  }
  estimate_parasitics -global_routing
  set slack [report_value {report_worst_slack -max -digits 1}]
  lappend round_log [format "round %d: setup WNS %s ps, TNS %s ps" $round $slack [report_value {report_tns -max -digits 1}]]
  puts [lindex $round_log end]
  if {$slack >= $round_target || $slack <= $worst} break
  set worst $slack
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/global_route_repair_antennas.rpt
global_connect
write_db $flow_dir/grt_repair.odb

# REPORTS
estimate_parasitics -global_routing
set timing $report_dir/global_route_repair_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $timing
set summary [open $report_dir/global_route_repair_summary.rpt w]
puts $summary [format "%-22s %10s %10s" "" before after]
puts $summary [format "%-22s %10s %10s" "setup WNS, SS" $before_setup [report_value {report_worst_slack -max -digits 1}]]
puts $summary [format "%-22s %10s %10s" "setup TNS, SS" $before_tns [report_value {report_tns -max -digits 1}]]
puts $summary [format "%-22s %10s %10s" "hold WNS, FF" $before_hold [report_value {report_worst_slack -min -digits 1}]]
puts $summary [format "overflowing gcells     %d" $overflow]
puts $summary [join $round_log \n]
close $summary
