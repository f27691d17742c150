source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint route
set ::clock_tree_built 1
read_mode func
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}

proc mode_slacks {} {
  set slacks {}
  foreach mode {func shift} {
    read_mode $mode
    dict set slacks $mode setup [report_value {report_worst_slack -max -digits 1}]
    dict set slacks $mode tns [report_value {report_tns -max -digits 1}]
    dict set slacks $mode hold [report_value {report_worst_slack -min -digits 1}]
  }
  read_mode func
  return $slacks
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Worst slew at SS over the register clock pins of a gate's output,
# through the patch's leaf buffers
proc gate_slew {gate} {
  set worst 0.0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match patch_leaf_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_dir/route.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set before_slacks [mode_slacks]
set before_slews [slew_violations]
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40 > $report_dir/patch_electrical_routed.rpt

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
global_route -start_incremental

# LONG NETS
# Repair buffers a net by its placement estimate, which read one net of
# run D (a BUFx24 driving 28 pins) under the limit where the routed net
# had 396 ps, and so left it alone. Every net over the slew limit on the
# routed parasitics therefore gets a buffer for the half of its loads
# farther from the driver, at their centre. A net with one load gets its
# buffer halfway, which run F's base revision lacked (one pin at 359 ps).
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000
set violators [sta::redirect_string_end]
set long_nets [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set long_nets [get_full_name $net] 1
}
set split_nets [dict create]
set long_buffers 0
foreach name [dict keys $long_nets] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] == 0} continue
  lassign [$driver getLocation] driver_x driver_y
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [sta_pin $iterm]]
  }
  set points [lrange [lsort -integer -index 0 $points] [expr {[llength $points] / 2}] end]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  if {[llength $loads] == 1} {
    incr x $driver_x
    incr y $driver_y
    set x [expr {$x / 2.0 / $dbu}]
    set y [expr {$y / 2.0 / $dbu}]
  } else {
    set x [expr {$x / double([llength $points]) / $dbu}]
    set y [expr {$y / double([llength $points]) / $dbu}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $name] -load_pins [lmap point $points {lindex $point 3}] \
    -location [list $x $y] -buffer_name patch_slew_$long_buffers -net_name patch_slew_net_$long_buffers
  dict set split_nets [$net getName] 1
  puts [format "patch: net %s, %d loads, buffer for the far %d at %.1f %.1f" $name [llength $loads] [llength $points] $x $y]
  incr long_buffers
}

# CLOCK GATES
# The tree stage lets one gate drive a small part over up to twice the
# usual reach, and in runs D and E one such gate (g_set[42].g_tag[2], 7
# registers over 52 x 34 um) left 106 ps of clock-pin slew at TT against
# 60. A gate whose registers see more than gate_slew at SS on the routed
# parasitics keeps its place and drives two leaf buffers, one at the
# centre of each half of its registers, split across the longer side.
# Both halves then see the same added stage. Gate copies were tried
# first and failed: a copy's own net was as long as the gate's, and its
# registers got their clock 75 ps late at FF (runs/patch_stage.rst).
set gate_slew 60.0     ;# ps at SS; sign-off reads about 0.9 of it at TT, against 60
set leaf_buffer BUFx8_ASAP7_75t_SL
set split_gates {}
set routed_gate 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set slew [gate_slew $inst]
  set routed_gate [expr {max($routed_gate, $slew)}]
  if {$slew > $gate_slew} {
    lappend split_gates [list $inst $slew]
  }
}
set leaf_buffers 0
foreach entry $split_gates {
  lassign $entry gate slew
  set output [[$gate findITerm GCLK] getNet]
  set output_name [get_full_name [get_nets -of_objects [sta_pin [$gate findITerm GCLK]]]]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y [sta_pin $iterm]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  dict set split_nets [$output getName] 1
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / double([llength $group]) / $dbu}]
    set y [expr {$y / double([llength $group]) / $dbu}]
    set buffer_name patch_leaf_$leaf_buffers
    set net_name patch_leaf_net_$leaf_buffers
    insert_buffer -buffer_cell $leaf_buffer -net [get_nets $output_name] -load_pins [lmap point $group {lindex $point 2}] \
      -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
    incr leaf_buffers
  }
  puts [format "patch: gate %s, %d registers over %.1f x %.1f um, %.1f ps at SS, two leaf buffers for %d + %d" \
    [$gate getName] [llength $points] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    $slew $half [expr {[llength $points] - $half}]]
}

# The leaf buffers' nets are clock nets, routed on the clock layers
foreach inst [$block getInsts] {
  if {![string match patch_leaf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSigType CLOCK
    }
  }
}

# The placement estimate, then the routed SPEF over it without the nets
# that the patch changed: every other net keeps its extracted parasitics,
# and the changed nets and the nets that repair creates are estimated from
# placement.
set listing [open $flow_dir/patch_nets.txt w]
puts $listing [join [dict keys $split_nets] \n]
close $listing
puts [exec python3 scripts/spef_drop_nets.py $spef $flow_dir/patch.spef $flow_dir/patch_nets.txt]
estimate_parasitics -placement
read_spef -corner slow $flow_dir/patch.spef
read_spef -corner fast $flow_dir/patch.spef
file delete $flow_dir/patch.spef

# DESIGN RULES
# With test_se and test_mode free, as at the tree, so that their nets
# count. Hold buffers stay barred, since with routed parasitics on their
# neighbours a weak repeater looks strong enough.
unset_case_analysis [get_ports {test_se test_mode}]
repair_design -slew_margin 15 -cap_margin 15
read_mode func

# HOLD
# At FF in both modes, with the hold buffers freed
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func

set patched_slacks [mode_slacks]
set patched_slews [slew_violations]
set worst_gate 0.0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set worst_gate [expr {max($worst_gate, [gate_slew $inst])}]
  }
}

# PLACEMENT
# New cells and resized cells are legalized around every other cell,
# which is locked, so that only their own nets lose wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [$inst getMaster]} continue
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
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

# CHANGED NETS
# New nets, nets whose pins changed, and nets of a new, resized or moved
# cell lose their wires and are routed again.
set added 0
set resized 0
set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [$inst getMaster]} {
    incr resized
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  } else {
    continue
  }
  dict set changed_insts $name 1
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  lappend changed_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: $leaf_buffers leaf buffers, $added cells new, $resized resized, $moved moved, $removed removed"
puts "patch: [llength $changed_nets] nets changed"

# GLOBAL ROUTE
set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
global_route -end_incremental
write_db $flow_dir/patch_placed.odb

set summary [open $report_dir/patch_repair.rpt w]
puts $summary [format "long-net buffers              %d" $long_buffers]
puts $summary [format "leaf buffers                  %d" $leaf_buffers]
puts $summary [format "cells new                     %d" $added]
puts $summary [format "cells resized                 %d" $resized]
puts $summary [format "cells moved                   %d" $moved]
puts $summary [format "cells removed                 %d" $removed]
puts $summary [format "nets changed                  %d" [llength $changed_nets]]
puts $summary [format "%-28s %10s %10s" "" routed patched]
puts $summary [format "%-28s %10s %10s" "slew violations, SS" $before_slews $patched_slews]
puts $summary [format "%-28s %10s %10.1f" "worst gate clock slew, SS" [format %.1f $routed_gate] $worst_gate]
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s %10s" "$mode $label" \
      [dict get $before_slacks $mode $key] [dict get $patched_slacks $mode $key]]
  }
}
close $summary
puts [exec cat $report_dir/patch_repair.rpt]
