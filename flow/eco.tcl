source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint $::env(ECO_INPUT)
set ::clock_tree_built 1
read_mode func
set_parasitics
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}

# Worst slack of both modes: setup at SS, hold at FF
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

# Implant layers, which tell the flavours apart, do not count.
proc box_shape {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set layer [$box getTechVia]
  } elseif {[$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Masters of one footprint (the kit's threshold flavours) share size, pin
# shapes and obstructions, so a swap between them keeps the cell's wires.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [box_shape $box]
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend shapes OBS [box_shape $box]
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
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

# A threshold flavour one step slower (SLVT, LVT, RVT), or NULL
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
    return NULL
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq {}} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$next]
}

# A threshold flavour one step faster (RVT, LVT, SLVT), or NULL
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq {}} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$next]
}

# Setup misses whose path is SLVT but for its launch register, which
# repair leaves alone with the other flops: the register takes the next
# faster flavour if its output keeps guard of hold slack at FF and the
# endpoint gains. Hold in the shift mode is checked after the pass, and a
# swap that takes a scan link under guard there is taken back.
proc setup_swaps {guard} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend candidates $pins
  }
  set swapped {}
  foreach pins $candidates {
    set endpoint [lindex $pins end]
    set before [get_property $endpoint slack_max]
    if {$before >= 0} continue
    set launch {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        set launch $pin
        break
      }
    }
    if {$launch eq {}} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $launch]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set faster [faster_master [$inst getMaster]]
    if {$faster eq "NULL" || [footprint $faster] ne [footprint [$inst getMaster]]} continue
    set original [$inst getMaster]
    $inst swapMaster $faster
    if {[get_property $launch slack_min] < $guard || [get_property $endpoint slack_max] <= $before} {
      $inst swapMaster $original
      continue
    }
    puts "eco: setup swap [$inst getName] [$original getName] to [$faster getName], [get_full_name $endpoint] [format %.1f $before] to [format %.1f [get_property $endpoint slack_max]] ps"
    lappend swapped [list $inst $original [get_full_name $launch]]
  }
  read_mode shift
  set kept 0
  foreach entry $swapped {
    lassign $entry inst original launch
    if {[get_property [get_pins $launch] slack_min] < $guard} {
      puts "eco: setup swap of [$inst getName] taken back, shift hold [format %.1f [get_property [get_pins $launch] slack_min]] ps"
      $inst swapMaster $original
    } else {
      incr kept
    }
  }
  read_mode func
  return $kept
}

# One swap for each failing hold path and pass: the cell on the path,
# launch register included, with the most setup slack at SS, if that
# stays above guard and the endpoint gains. The paths are read out in
# full first, since a slack query ends the timer's path list.
proc hold_swaps {guard passes} {
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      lappend candidates $pins
    }
    if {[llength $candidates] == 0} break
    set pass_swaps 0
    foreach pins $candidates {
      set endpoint [lindex $pins end]
      set before [get_property $endpoint slack_min]
      if {$before >= 0} continue
      set best {}
      set best_slack $guard
      foreach pin [lrange $pins 0 end-1] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {^(ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set slower [slower_master [$inst getMaster]]
        if {$slower eq "NULL" || [footprint $slower] ne [footprint [$inst getMaster]]} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best [list $inst $pin]
          set best_slack $slack
        }
      }
      if {$best eq {}} continue
      lassign $best inst pin
      set original [$inst getMaster]
      $inst swapMaster [slower_master $original]
      if {[get_property $pin slack_max] < $guard || [get_property $endpoint slack_min] <= $before} {
        $inst swapMaster $original
        continue
      }
      puts "eco: hold swap [$inst getName] [$original getName] to [[$inst getMaster] getName], [get_full_name $endpoint] [format %.1f $before] to [format %.1f [get_property $endpoint slack_min]] ps"
      incr pass_swaps
    }
    incr swaps $pass_swaps
    if {$pass_swaps == 0} break
  }
  return $swaps
}

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# parasitics. The placement estimate is made first and the SPEF read over
# it: nets that repair leaves alone keep their extracted parasitics, and
# the nets that it buffers or resizes are estimated again. With the SPEF
# alone the new nets had no wire load, and repair hung a 29 fF route on a
# hold buffer (728 ps of slew once routed).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_dir/route.spef
write_spef $spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

set before_slacks [mode_slacks]
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_timing_routed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 > $report_dir/eco_electrical_routed.rpt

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

# IN PLACE
# Detailed routing cannot start from this database's wires in this
# release (runs/eco_stage.rst), and a full reroute gives back much of
# what repair found. In place, setup repair only swaps threshold
# flavours, which share every pin and obstruction shape, so every wire
# stays and no routing follows. Hold and design rules need new cells,
# so they are only reported here.
set eco_in_place 1
if {$eco_in_place} {
  # Without the incremental mode open, a swap stopped the session in the
  # global router's net callback (signal 11).
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

  # Run F's base revision missed setup by 0.1 ps on a path launched by an
  # LVT register.
  set setup_swap_guard 10.0   ;# ps of hold slack at FF kept at a swapped register
  set setup_swapped [setup_swaps $setup_swap_guard]
  puts "eco: $setup_swapped register swaps for setup"

  # Hold misses that routing leaves, in both modes, by slower flavours on
  # their paths: a swap keeps every wire, where a hold buffer would need a
  # new route. Run F's base revision missed by 3.8 ps on one scan link.
  set hold_swap_guard 10.0   ;# ps of setup slack at SS kept by a swapped cell
  set hold_swapped 0
  foreach mode {func shift} {
    read_mode $mode
    incr hold_swapped [hold_swaps $hold_swap_guard 5]
  }
  read_mode func
  puts "eco: $hold_swapped swaps for hold"
} else {
  # DESIGN REPAIR
  # With test_se and test_mode free, as at placement and the tree, so that
  # their nets count. The routed wires of the clock-gate copies' test enable
  # gave 0.475 ns of slew at SS where the tree's estimate gave none.
  unset_case_analysis [get_ports {test_se test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  read_mode func

  # TIMING REPAIR
  # Setup at SS, then hold at FF in both modes. The hold buffers are freed
  # for hold repair only, since design repair takes them as repeaters.
  repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
  unset_dont_use [get_lib_cells */HB*xp67_*]
  repair_timing -hold -hold_margin $hold_margin
  read_mode shift
  repair_timing -hold -hold_margin $hold_margin
  read_mode func
}

# A flavour whose pin shapes differ from the original's (a few masters of
# the kit) would need new wires, so such a swap is taken back.
set reverted 0
if {$eco_in_place} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set original [dict get $masters $name]
    if {[footprint $original] ne [footprint [$inst getMaster]]} {
      puts "eco: [[$inst getMaster] getName] on $name differs from [$original getName] in shape, swapped back"
      $inst swapMaster $original
      incr reverted
    }
  }
}

set repaired_slacks [mode_slacks]
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_timing_repaired.rpt

if {!$eco_in_place} {
  # PLACEMENT
  # New cells and cells of a new footprint are legalized around every other
  # cell, which is locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[footprint [dict get $masters $name]] ne [footprint [$inst getMaster]]} continue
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

}

# CHANGED NETS
# A net has changed when it is new, when its pins changed (buffers
# inserted or removed, pins swapped) or when one of its cells is new,
# resized to another footprint or moved. Changed nets lose their wires.
# Vt swaps in place keep the cell's footprint and count as unchanged.
set added 0
set resized 0
set swapped 0
set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[footprint [dict get $masters $name]] ne [footprint [$inst getMaster]]} {
    incr resized
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  } else {
    if {[dict get $masters $name] ne [$inst getMaster]} {
      incr swapped
    }
    continue
  }
  dict set changed_insts $name 1
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {!$changed} continue
  incr changed_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells new, $resized resized, $moved moved, $removed removed, $swapped Vt swaps in place"
puts "eco: $changed_nets nets changed"

if {$eco_in_place && $changed_nets + $added + $resized + $moved + $removed > 0} {
  error "an in-place ECO changed $changed_nets nets"
}

if {!$eco_in_place} {
  # GLOBAL ROUTE
  # Guides for the whole design, with the stage's layer settings. The
  # incremental mode is not used: with its routes loaded, the setup repair's
  # rebuffering stopped on GRT-0703 (a pin that no global segment reaches).
  set_routing_layers -signal M2-$signal_top_layer -clock M5-M6
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-$signal_top_layer 0.15
  set kept [routed_nets]
  set congestion $report_dir/eco_congestion.rpt
  file delete $congestion
  global_route -congestion_report_file $congestion -allow_congestion
  set overflow 0
  if {[file exists $congestion]} {
    set overflow [llength [regexp -all -inline {violation type:} [exec cat $congestion]]]
  }
  if {$overflow > 0} {
    write_db $flow_dir/eco_overflow.odb
    error "global route left $overflow overflowing gcells, see $congestion"
  }
  if {[routed_nets] != $kept} {
    error "global route changed the wires of [expr {$kept - [routed_nets]}] nets"
  }

}

# The changed placement and its guides are written here, and the routing
# runs in a session of its own: with the timer and its parasitics still
# loaded, detailed routing went past 25 GB.
#
# In place, the global router's incremental mode took the wires off every
# net of a swapped cell (229 nets for 64 swaps in run D). The swaps are
# therefore made again on a fresh copy of the routed database, which has
# no router attached, and that copy is written.
if {$eco_in_place} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $flow_dir/$::env(ECO_INPUT).odb
  set routed_block [[$routed getChip] getBlock]
  foreach inst [$block getInsts] {
    set original [dict get $masters [$inst getName]]
    if {[$inst getMaster] ne $original} {
      [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster [[$inst getMaster] getName]]
    }
  }
  set unrouted 0
  foreach net [$routed_block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "the in-place copy has $unrouted nets without wires"
  }
  odb::write_db $routed $flow_dir/eco_placed.odb
} else {
  write_db $flow_dir/eco_placed.odb
}

set summary [open $report_dir/eco_repair.rpt w]
puts $summary [format "cells new                     %d" $added]
puts $summary [format "cells resized                 %d" $resized]
puts $summary [format "cells moved                   %d" $moved]
puts $summary [format "cells removed                 %d" $removed]
puts $summary [format "Vt swaps in place             %d" $swapped]
puts $summary [format "swaps taken back (shape)      %d" $reverted]
puts $summary [format "of them for hold              %d" [expr {$eco_in_place ? $hold_swapped : 0}]]
puts $summary [format "of them registers for setup   %d" [expr {$eco_in_place ? $setup_swapped : 0}]]
puts $summary [format "nets changed                  %d" $changed_nets]
puts $summary [format "%-28s %10s %10s" "" routed repaired]
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s %10s" "$mode $label" \
      [dict get $before_slacks $mode $key] [dict get $repaired_slacks $mode $key]]
  }
}
close $summary
# An in-place ECO leaves every wire as extracted here, so the routing
# step reads this SPEF again rather than extracting anew.
if {!$eco_in_place} {
  file delete $spef
}
