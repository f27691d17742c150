source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint cts
set ::clock_tree_built 1
read_mode func
set_parasitics
set_propagated_clock [all_clocks]

# Layer capacitance 1.15 times the platform's, fitted to run C's routed
# extraction. With the platform's values this stage read the 20 worst
# routed paths 51 ps better than routed, and with these within a few ps,
# so that setup repaired here holds after detailed routing.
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

# LAYERS
# Clocks stay on M5 and M6, where the tree was estimated. A quarter of
# each layer is held back for the detailed router, less on M6 and M7,
# which the first routes used least (30 and 10 %, against 53 and 56 % on
# M2 and M3), so that long nets can rise there.
set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$signal_top_layer 0.15

# GLOBAL ROUTE
# Congestion is allowed through the router so that its report and the
# database are written; any overflow then stops the stage below.
set congestion $report_dir/global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

set overflow 0
if {[file exists $congestion]} {
  set overflow [llength [regexp -all -inline {violation type:} [exec cat $congestion]]]
}
if {$overflow > 0} {
  write_db $flow_dir/grt_overflow.odb
  error "global route left $overflow overflowing gcells, see $congestion and grt_overflow.odb"
}

# TIMING REPAIR
# Setup at SS, then hold in both modes as at the tree, on global-route
# parasitics. The cells they add are routed incrementally. Setup goes
# first so that the hold buffers are placed against the repaired paths.
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_timing_unrepaired.rpt
global_route -start_incremental

# DESIGN REPAIR
# Long nets read up to 1.6 times their slew here once routed: in run E,
# four nets at 240 to 305 ps on this estimate went over the 320 ps limit
# after detailed routing. Repair therefore works to 35% under the limit.
# The test enables are freed, as at the tree.
unset_case_analysis [get_ports {test_se test_mode}]
repair_design -slew_margin 35 -cap_margin 20
read_mode func

# Setup repair removes no buffers here. A removed buffer joins two routed
# nets into one that the incremental router must route again, and the
# repair judges the move before that route. In run M's base revision setup
# repair removed 108 buffers on the tag gates' enable trees and went from
# -203 ps to -527 ps, and the reroute after it ended with congestion; with
# no buffer removed the same database went from -203 ps to -35.9 ps and
# hold repair reached its margin (runs/tenth_pass.rst).
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

set overflow 0
if {[file exists $congestion]} {
  set overflow [llength [regexp -all -inline {violation type:} [exec cat $congestion]]]
}
if {$overflow > 0} {
  write_db $flow_dir/grt_overflow.odb
  error "global route after repair left $overflow overflowing gcells, see $congestion and grt_overflow.odb"
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/global_route_antennas.rpt
global_connect
write_db $flow_dir/grt.odb

# REPORTS
estimate_parasitics -global_routing
set timing $report_dir/global_route_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $timing

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}
set summary [open $report_dir/global_route_summary.rpt w]
puts $summary [format "overflowing gcells    %d" $overflow]
puts $summary "setup WNS, SS         [report_value {report_worst_slack -max -digits 1}] ps"
puts $summary "setup TNS, SS         [report_value {report_tns -max -digits 1}] ps"
puts $summary "hold WNS, FF          [report_value {report_worst_slack -min -digits 1}] ps"
close $summary
