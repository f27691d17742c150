source [file join [file dirname [info script]] .. flow config.tcl]

set flow_dir $::env(FLOW_DIR)
set stage $::env(CLOCK_STAGE)
set process $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)
set insertion_limit 350.0
set skew_limit 80.0

# LIBRARIES
# One corner a session: with both loaded, the fast corner's clock arrivals
# take slow delays along part of the tree.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vt_list $repair_vt_list] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach vt [concat $vt_list $repair_vt_list] {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/$lib
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_propagated_clock [all_clocks]
# The extracted parasitics reach the timer only through a SPEF file:
# extract_parasitics alone left the clock wires without delay, and the
# routed tree read 313.7 ps of insertion where its SPEF gives 429.4.
if {$stage in {route eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $flow_dir/clock_tree_$process.spef
  write_spef $spef
  catch {exec grep -c {^\*D_NET} $spef} nets
  if {![string is digit -strict $nets] || $nets == 0} {
    puts "FAIL no parasitics extracted from $stage.odb"
    exit 1
  }
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# SINKS
# Registers on clk, and the clock pins of the banks and payload SRAMs
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend sinks register $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend sinks macro [get_pins [$inst getName]/clk]
  }
}

# Arrivals are taken midway between the early and the late analysis, so
# that the derates cancel; a pin that the clock does not reach counts as
# a miss.
sta::worst_slack_cmd max
set arrivals {}
set unreached {}
foreach {kind pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set name [get_full_name $pin]
  if {$early eq "NULL" || $late eq "NULL"} {
    lappend unreached $name
    continue
  }
  set arrival [expr {([$early arrival] + [$late arrival]) / 2e-12}]
  dict lappend arrivals $kind [list $arrival $name]
}

# FIGURES
set failures 0
set all {}
foreach kind {register macro} {
  if {![dict exists $arrivals $kind]} {
    puts "FAIL no $kind pin reached by clk"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
  lappend all {*}$sorted
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  puts [format "%-8s %5d pins, %5.1f to %5.1f ps, spread %5.1f ps" $kind [llength $sorted] $first $last [expr {$last - $first}]]
  puts "  earliest $first_pin"
  puts "  latest   $last_pin"
}
foreach name [lrange $unreached 0 9] {
  puts "FAIL $name: not reached by a propagated clk"
}
if {[llength $unreached]} {
  incr failures
}
if {![llength $all]} {
  exit 1
}

set sorted [lsort -real -index 0 $all]
set first [lindex $sorted 0 0]
set last [lindex $sorted end 0]
set skew [expr {$last - $first}]
puts [format "clk at %s on %s: insertion delay %.1f ps, skew %.1f ps over %d pins" $process $stage $last $skew [llength $sorted]]
if {$last <= $insertion_limit} {
  puts [format "PASS insertion delay %.1f ps, at most %.0f" $last $insertion_limit]
} else {
  puts [format "FAIL insertion delay %.1f ps, over %.0f" $last $insertion_limit]
  incr failures
}
if {$skew <= $skew_limit} {
  puts [format "PASS skew %.1f ps, at most %.0f" $skew $skew_limit]
} else {
  puts [format "FAIL skew %.1f ps, over %.0f" $skew $skew_limit]
  incr failures
}
exit [expr {$failures > 0}]
