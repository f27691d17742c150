source [file join [file dirname [info script]] setup.tcl]

load_checkpoint route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
unset_dont_use [get_lib_cells */HB*xp67_*]

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst slack of both modes: setup at SS, hold at FF
proc mode_slacks {} {
  set slacks {}
  foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    dict set slacks $mode setup [report_value {report_worst_slack -max -digits 1}]
    dict set slacks $mode tns [report_value {report_tns -max -digits 1}]
    dict set slacks $mode hold [report_value {report_worst_slack -min -digits 1}]
  }
  read_sdc constraints/func.sdc
  return $slacks
}

# EXTRACTION
extract $flow_dir/route.spef
set before_slacks [mode_slacks]
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_timing_routed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 > $report_dir/eco_electrical_routed.rpt

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# DESIGN REPAIR
# With test_se and test_mode free, as at placement and the tree, so that
# their nets count. The routed wires of the clock-gate copies' test enable
# gave 0.475 ns of slew at SS where the tree's estimate gave none.
unset_case_analysis [get_ports {test_se test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc constraints/func.sdc

# TIMING REPAIR
# Setup at SS, then hold at FF in both modes, on the extracted parasitics.
# Shift frees test_mode, as at the tree.
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
read_sdc constraints/func.sdc

# PLACEMENT
# Only new and resized cells may move: every other cell is locked while
# they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets whose cells are new, resized or moved lose their wires, and are
# routed again from the incremental guides.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [$inst getLocation]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed cells new, resized or moved; $rerouted nets unrouted"

set congestion $report_dir/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set overflow 0
if {[file exists $congestion]} {
  set overflow [llength [regexp -all -inline {violation type:} [exec cat $congestion]]]
}
if {$overflow > 0} {
  write_db $flow_dir/eco_overflow.odb
  error "incremental global route left $overflow overflowing gcells, see $congestion"
}

# The changed placement and its guides are written here, and the routing
# runs in a session of its own: with the timer and its parasitics still
# loaded, detailed routing went past 25 GB.
write_db $flow_dir/eco_placed.odb

set summary [open $report_dir/eco_repair.rpt w]
puts $summary [format "cells new, resized or moved   %d" $changed]
puts $summary [format "nets unrouted                 %d" $rerouted]
puts $summary [format "%-28s %10s" "" routed]
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s" "$mode $label" [dict get $before_slacks $mode $key]]
  }
}
close $summary
file delete $flow_dir/route.spef
