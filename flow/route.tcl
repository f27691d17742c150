source [file join [file dirname [info script]] setup.tcl]

load_checkpoint grt_repair
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "grt_repair.odb holds no global routes"
}

# DETAILED ROUTE
# The thread count is pinned by setup.tcl, so that runs repeat.
set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
source [file join [file dirname [info script]] via_keepout.tcl]
set keepout [via_keepout_create ICG*]
set drc $report_dir/route_drc.rpt
detailed_route \
  -output_drc $drc \
  -output_maze $flow_dir/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules today; a repair, if one is ever
# needed, is routed again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route \
    -output_drc $drc \
    -verbose 1
}
via_keepout_destroy $keepout
check_antennas -report_file $report_dir/route_antennas.rpt
global_connect
write_db $flow_dir/route.odb

# REPORTS
set markers 0
if {[file exists $drc]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $drc]]]
}
set summary [open $report_dir/route_summary.rpt w]
puts $summary [format "router violations     %d" $markers]
close $summary
