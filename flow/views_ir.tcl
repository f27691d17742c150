source [file join [file dirname [info script]] config.tcl]

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set top $::env(TOP)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corner.tcl]

read_db $flow_dir/final.odb
read_spef $views_dir/$top.$process.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance. Take the value that sign-off
# uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# POWER
# Standard cells at the timer's power with the routed parasitics and 10%
# input activity, since the bench's workload activity is not read here.
# The SRAMs take the specification's figures.
set_power_activity -input -activity 0.1
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
set cell_power 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> total]} {
    error "no $group line in the power report"
  }
  set cell_power [expr {$cell_power + $total}]
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
    set macro_total [expr {$macro_total + $macro_power($master)}]
  }
}

# FEED POINTS
# The crossings of the chip's M9 straps with the block's M8 straps, from
# the sources file that sign-off reads, each fed over the width of an M9
# strap
set channel [open $::env(SOURCES_FILE)]
set sources [read $channel]
close $channel

set report [open $views_dir/$top.ir.rpt w]
puts $report "$top, static drop at $process on the final database, feed points from $::env(SOURCES_FILE)"
puts $report ""
puts $report [format "standard cells   %.1f mW (timer at %s, 10%% input activity, routed parasitics)" \
  [expr {1e3 * $cell_power}] $process]
puts $report [format "SRAMs            %.1f mW" [expr {1e3 * $macro_total}]]
foreach {net voltage} [list VDD $supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set vsrc $work_dir/$net.vsrc
  set channel [open $vsrc w]
  set count 0
  set in_net 0
  foreach line [split $sources \n] {
    if {[regexp {^sources\.(\w+)} $line -> name]} {
      set in_net [expr {$name eq $net}]
    }
    if {$in_net && [regexp {\["M8",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> x y]} {
      puts $channel "$x, $y, 1.6, $voltage"
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no feed points for $net in $::env(SOURCES_FILE)"
  }

  set voltages $work_dir/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  set worst 0.0
  set place {}
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $value : $value}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $channel
  lassign $place instance terminal layer x y
  set line [format "%-4s %3d feed points, worst drop %.2f mV, %.2f %% of %.2f V, at %s/%s on %s (%.2f, %.2f)" \
    $net $count [expr {1e3 * $worst}] [expr {100 * $worst / $supply_voltage}] $supply_voltage \
    $instance $terminal $layer $x $y]
  puts $report $line
  puts $line
}
close $report
