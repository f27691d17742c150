source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint scan
read_mode func
set_parasitics
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set cells_before [llength [$block getInsts]]

# MACRO CLOCK PINS
# The tree builder puts every SRAM on a macro tree of its own, clocked well
# ahead of the flops beside it. The pins are taken off the clock here and
# hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK GATES
# A gate whose registers are spread out (the 512-bit stages, and the tag
# sets) would need a deep tree of its own below it, well behind the ungated
# registers. Such a gate is copied into each square that holds enough of
# its registers; the few in other squares join the nearest copy. Each
# group is then halved until its parts are small and compact enough for a
# copy to drive them without a buffer, since two buffer levels under every
# gate set the insertion delay of the first trees (412 ps at SS). Each copy
# is placed among its registers and drives only them.
set clock_vt SL
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$clock_vt]
set gate_span 60.0     ;# um; gates with registers spread wider are split
set gate_square 40.0   ;# um
set gate_sinks 8       ;# fewest registers for a copy of its own
set gate_fanout 24     ;# most registers on one copy
set gate_reach 30.0    ;# um
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($gate_square * $dbu)}]

# Halves a group of registers across its longer side until each part has
# at most gate_fanout registers within gate_reach, or twice that for a part
# under gate_sinks. A few registers spread over a whole unit set the worst
# clock-pin slew of the first trial (61 ps at TT before routing), while
# holding small parts to the full reach made the tree 27 ps longer.
proc split_group {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set reach [expr {round($::gate_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$count <= $::gate_fanout && max($width, $height) <= ($count < $::gate_sinks ? 2 * $reach : $reach)} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_group $first] [split_group $second]]
}

# GATE SIZE
# Each copy is sized for its load: its registers' clock pins and a leaf
# wire of half again their half perimeter. ICGx4 and ICGx5 present under
# half of ICGx8DC's clock pin capacitance (2.2 fF against 5.9) and take
# under half its width (1.13 and 1.19 um against 2.59); at SS their edge
# reaches about 45 ps at the loads below, against sign-off's 60 ps at TT.
# With ICGx8DC throughout, gates and their copies took a fifth of the rows
# in the tag sets' densest windows (run G).
set gate_sizes {{16.0 ICGx4} {20.0 ICGx5}}   ;# fF: the size that serves up to that load
set leaf_wire_cap 0.20                       ;# fF/um
set register_clock_cap 0.46                  ;# fF, SDFHx1 at SS

proc gate_load {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {[llength $iterms] * $::register_clock_cap + 1.5 * $perimeter * $::leaf_wire_cap}]
}

proc gate_master_for {iterms} {
  set load [gate_load $iterms]
  foreach size $::gate_sizes {
    lassign $size limit name
    if {$load <= $limit} {
      return [[ord::get_db] findMaster ${name}_ASAP7_75t_$::clock_vt]
    }
  }
  return $::gate_master
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set gate_size_count [dict create]
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set squares {}
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares [list [expr {$x / $step}] [expr {$y / $step}]] $iterm
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

  set kept [dict filter $squares script {square iterms} {expr {[llength $iterms] >= $gate_sinks}}]
  if {$span <= $gate_span || [dict size $kept] == 0} {
    set kept [dict create {} [concat {*}[dict values $squares]]]
  } else {
    dict for {square iterms} $squares {
      if {[dict exists $kept $square]} continue
      lassign $square column row
      set nearest {}
      set best inf
      foreach other [dict keys $kept] {
        lassign $other other_column other_row
        set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      dict lappend kept $nearest {*}$iterms
    }
  }

  set first 1
  dict for {square group} $kept {
    set parts [split_group $group]
    set part 0
    foreach iterms $parts {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set suffix [join [concat $square [expr {[llength $parts] > 1 ? $part : {}}]] _]
        set copy [odb::dbInst_create $block $gate_master [$gate getName]_$suffix]
        set net [odb::dbNet_create $block [$output getName]_$suffix]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set source [[$gate findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$copy findITerm $pin] connect $source
          }
        }
        [$copy findITerm GCLK] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $copy swapMaster [gate_master_for $iterms]
      dict incr gate_size_count [[$copy getMaster] getName]
      $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
      incr part
    }
  }
}
puts "clock gates: $copies copies"
puts "clock gate sizes: $gate_size_count"

# GATE ENABLE TREES
# Every copy of a gate takes its enable and test enable from the one
# source net, which then reaches gates across the whole unit. Left to
# design repair, one such net came out of the first ECO with a 728 ps edge.
# The gate pins of each such net get a buffer tree of their own: groups of
# at most enable_fanout pins, each with a buffer at its centre, level by
# level up to the source, with the reach doubled at each level.
set enable_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_[string map {VT {}} [lindex $vt_list 0]]]
set enable_fanout 8
set enable_reach 30.0   ;# um, first level

proc cluster_pins {iterms fanout reach} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $fanout && max($width, $height) <= $reach || $count == 1} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [cluster_pins $first $fanout $reach] [cluster_pins $second $fanout $reach]]
}

set enable_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {ENA SE} && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > $enable_fanout} {
    lappend enable_nets [list $net $pins]
  }
}
set enable_buffers 0
foreach entry $enable_nets {
  lassign $entry net pins
  set reach [expr {round($enable_reach * $dbu)}]
  while {[llength $pins] > $enable_fanout} {
    set inputs {}
    foreach group [cluster_pins $pins $enable_fanout $reach] {
      if {[llength $group] == 1} {
        lappend inputs {*}$group
        continue
      }
      set buffer [odb::dbInst_create $block $enable_master enablebuf_$enable_buffers]
      set output [odb::dbNet_create $block enablenet_$enable_buffers]
      [$buffer findITerm Y] connect $output
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr enable_buffers
    }
    set pins $inputs
    set reach [expr {2 * $reach}]
  }
}
puts "gate enable trees: [llength $enable_nets] nets, $enable_buffers buffers"

# CLOCK PORTS
# Each clock port drives a single buffer at its pin. Left to the tree
# builder, the port's driving cell sees a long net and a slow edge that
# costs some 60 ps at SS.
set port_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]
foreach clock {clk hclk} {
  set port_net [$block findNet $clock]
  set tree_net [odb::dbNet_create $block ${clock}_root]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $port_buffer clkbuf_pin_$clock]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# The enables now reach every copy. The test enables are constants under
# the functional case analysis, and design repair would pass their nets by
# (slews of 1,160 ps at the copies' SE pins in the first tree), so the case
# analysis is lifted for this repair.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_se]
repair_design -slew_margin 20 -cap_margin 20
read_mode func
detailed_placement

# CLOCK TREE
# No double-spacing rule on the tree's nets: with it, global routing kept
# overflowing in the tag sets and dropped the rule net by net anyway;
# without it, it converged in seven extra iterations.
set clock_buffers [lmap drive {8 12f 16f} {format BUFx%s_ASAP7_75t_%s $drive $clock_vt}]

# The builder leaves the gate copies' output nets alone. The skip list is
# set directly, because set_cts_config -skip_nets fails in this release.
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    cts::set_skip_clock_nets [[$gate findITerm GCLK] getNet]
  }
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_$clock_vt \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# GATES ON BRANCH NETS
# The builder hangs a gate that it clusters alone straight on a branch net,
# among the leaf buffers there, where it takes the branch's slow edge (77 ps
# at TT on a read-queue slot gate in run K's final revision). Such a gate
# gets a copy of one of those leaf buffers, placed at its clock pin.
set branch_buffers 0
foreach net [$block getNets] {
  set leaf {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$leaf eq {}} continue
  foreach pin $sinks {
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_branch_$branch_buffers]
    set output [odb::dbNet_create $block clknet_branch_$branch_buffers]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[$pin getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr branch_buffers
  }
}
puts "clock pins on branch nets: $branch_buffers, each behind a leaf buffer"

# Leaf buffers of the ungated tree, the only ones a macro may share a
# parent with
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    foreach load [$output getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $inst
    }
    lappend leaves {*}[tree_leaves $output]
  }
  return $leaves
}

# MACROS ON THE REGISTER TREE
# Each macro gets a copy of the nearest leaf buffer, driven by that
# buffer's parent net and placed at the macro's clock pin, so that it sits
# at the depth of the flops around it.
foreach entry $macro_pins {
  lassign $entry pin clock
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best inf
  foreach leaf [tree_leaves [$block findNet ${clock}_root]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set macro [$pin getInst]
  set name [string map {\\ {} . _ [ _ ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Just off the macro's pin edge, in its channel
  set macro_box [$macro getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %s beside %s, %.1f um away" [$macro getName] [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# PORT BUFFERS BACK AT THEIR PINS
# The tree builder moves the buffer placed at each clock pin some 130 um
# into the core, and the port's driving cell then drives that wire (96.5 ps
# with a 214 ps slew at SS in the first tree). Back at the pin, the buffer
# drives the wire instead.
foreach clock {clk hclk} {
  set buffer [$block findInst clkbuf_pin_$clock]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# WIDE GATE PARTS
# A part of fewer than gate_sinks registers may spread over twice the
# reach. Routed, the seven-register parts of run E over 40 um wide read up
# to 116 ps of clock slew at SS, against at most 61 ps for the narrower
# ones. Splitting them before the tree, with more copies on the builder's
# gate tree, made that tree 7 to 24 ps later (three trials). After the
# tree, each wide part therefore gets a second copy of its gate, on the
# same leaf net, for the registers on one side. Gate and copy each move to
# the centre of their own half. With the copy left beside the gate, run J
# read 64 ps at TT on registers 20 um from it, 30 ps of that on the copy's
# own leaf wire, and the longer tree leaf to the two is the lesser cost.
# A part of more than split_count registers over more than split_count_span
# is split the same way. In run K's final revision, tag parts of 13 to 17
# registers over 22 to 26 um read 55 to 68 ps at TT, on 14 to 21 fF of
# leaf wire behind a gate edge of 26 to 36 ps. Tag parts of 7 registers
# read at most 51 ps in both revisions.
set split_span 40.0         ;# um
set split_count 12
set split_count_span 20.0   ;# um
set split_copies 0

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set extent [expr {max($width, $height) / double($dbu)}]
  if {$extent <= $split_span && ([llength $points] <= $split_count || $extent <= $split_count_span)} continue

  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set copy [odb::dbInst_create $block [gate_master_for [lmap point [lrange $points $half end] {lindex $point 2}]] [$gate getName]_split]
  set net [odb::dbNet_create $block [$output getName]_split]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set source [[$gate findITerm $pin] getNet]
    if {$source ne "NULL"} {
      [$copy findITerm $pin] connect $source
    }
  }
  [$copy findITerm GCLK] connect $net
  foreach point [lrange $points $half end] {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  $gate swapMaster [gate_master_for [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]]
  $gate setLocation {*}[centre [lrange $points 0 [expr {$half - 1}]]]
  $copy setLocation {*}[centre [lrange $points $half end]]
  $copy setPlacementStatus PLACED
  incr split_copies
}
puts "wide gate parts: $split_copies copies, each at the centre of its half"

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree existed. A link
# between neighbours under different leaf nets carries their skew on a path
# with no logic. Each chain keeps its flops and its stitched order, but from
# each flop it first takes the nearest flop on the same leaf net among the
# next few of the chain, if one lies close by. Taking each leaf net whole
# cut the links across leaf nets from 19,924 to 5,290 but made the links
# five times as long (199 mm against 41 mm), and global routing then
# stopped converging.
set chain_window 32
set chain_reach 5.0     ;# um

proc leaf_reorder {block table_in table_out window reach} {
  set radius [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set chains [dict create]
  set in [open $table_in]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name clock inverting
    if {![dict exists $by_name $name]} {
      error "chain $chain position $position: no scan flop $name"
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    dict lappend chains $chain [list $inst $clock $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
  close $in

  set out [open $table_out w]
  puts $out "chain\tposition\tinstance\tclock\tinverting"
  set links 0
  set wire 0
  dict for {chain entries} $chains {
    set current [lindex $entries 0]
    set remaining [lrange $entries 1 end]
    set order [list $current]
    while {[llength $remaining] > 0} {
      lassign $current inst clock x y leaf
      set pick 0
      set best inf
      set limit [expr {min($window, [llength $remaining])}]
      for {set index 0} {$index < $limit} {incr index} {
        lassign [lindex $remaining $index] other other_clock other_x other_y other_leaf
        if {$other_leaf ne $leaf} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance <= $radius && $distance < $best} {
          set best $distance
          set pick $index
        }
      }
      set next [lindex $remaining $pick]
      set remaining [lreplace $remaining $pick $pick]
      if {[lindex $next 4] ne $leaf} {
        incr links
      }
      incr wire [expr {abs([lindex $next 2] - $x) + abs([lindex $next 3] - $y)}]
      lappend order $next
      set current $next
    }

    # The net at the stitched chain's head, which test_si drives
    set previous [[[lindex $entries 0 0] findITerm SI] getNet]
    set position 0
    foreach entry $order {
      lassign $entry inst clock
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $out [join [list $chain $position [string map {\\ {}} [$inst getName]] $clock 1] \t]
      incr position
    }
    set buffer {}
    foreach iterm [[[$block findBTerm "test_so\[$chain\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "test_so\[$chain\] is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
  }
  close $out
  return [list $links [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
lassign [leaf_reorder $block $report_dir/scan_chains.tsv $report_dir/scan_chains_cts.tsv $chain_window $chain_reach] links chain_wire
puts [format "scan chains reordered: %d links across leaf nets, %.0f um between flops" $links $chain_wire]

# Clock buffers join the supplies before legalization.
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.rpt
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes

# Nearly every shift path, from one scan flop's QN straight to the next
# one's SI, misses hold at FF. The kit's delay cells, barred above with the
# other weak cells, each do the work of several buffers there.
unset_dont_use [get_lib_cells */HB*xp67_*]

# Endpoints short of the hold margin at FF, by kind, before repair
proc hold_census {margin} {
  set counts [dict create scan 0 macro 0 functional 0]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $margin} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
      dict incr counts macro
    } elseif {[string match */SI [get_full_name $pin]]} {
      dict incr counts scan
    } else {
      dict incr counts functional
    }
  }
  return $counts
}
proc hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set hold_start [hold_cells]
set hold_before(func) [hold_census $hold_margin]
repair_timing -hold -hold_margin $hold_margin
set hold_added(func) [expr {[hold_cells] - $hold_start}]

# Hold in the shift mode
read_mode shift
set hold_before(shift) [hold_census $hold_margin]
repair_timing -hold -hold_margin $hold_margin
set hold_added(shift) [expr {[hold_cells] - $hold_start - $hold_added(func)}]

read_mode func
detailed_placement
check_placement

# Repair buffers join the supplies.
global_connect
estimate_parasitics -placement
write_db $flow_dir/cts.odb

# REPORTS
set timing $report_dir/cts_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 > $report_dir/cts_electrical.rpt

proc report_value {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [lindex [string trim [sta::redirect_string_end]] end]
}
set clock_cells 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    incr clock_cells
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}
set cells [llength [$block getInsts]]
set summary [open $report_dir/cts_summary.rpt w]
puts $summary [format "cells                 %d (%d before the tree)" $cells $cells_before]
puts $summary [format "clock buffers         %d" $clock_cells]
puts $summary [format "clock gates           %d (%d copies, %d for wide parts)" $gates $copies $split_copies]
puts $summary [format "gate enable trees     %d nets, %d buffers" [llength $enable_nets] $enable_buffers]
foreach mode {func shift} {
  puts $summary [format "hold repair, %-5s    %d cells for endpoints short of the margin: %d scan links, %d macro inputs, %d functional" \
    $mode $hold_added($mode) {*}[dict values $hold_before($mode)]]
}
puts $summary [format "scan links across leaf nets %d (%.0f um between flops)" $links $chain_wire]
puts $summary [format "SLVT cells            %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary "setup WNS, SS         [report_value {report_worst_slack -max -digits 1}] ps"
puts $summary "setup TNS, SS         [report_value {report_tns -max -digits 1}] ps"
puts $summary "hold WNS, FF          [report_value {report_worst_slack -min -digits 1}] ps"
close $summary
