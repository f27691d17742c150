source [file join [file dirname [info script]] setup.tcl]

load_checkpoint place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# Each flop's clock was recorded at the swap, while the timer still saw the
# plain netlist.
set clock_of [dict create]
set map [open $flow_dir/scan_map.tsv]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line \t] name from to clock
  dict set clock_of $name $clock
}
close $map

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name has no clock in scan_map.tsv"
  }
  set clock [dict get $clock_of $name]
  if {![dict exists $domains $clock]} {
    error "scan flop $name is clocked by '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# Synchronizer stages must still be plain flops, so that no chain holds one.
foreach name [sync_stages] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![string match DFF* $master]} {
    error "synchronizer stage $name is a $master"
  }
}

# CHAIN ORDER
# A serpentine over the given number of rows of equal flop count, taken
# alternately west to east and back. With an even number of rows a chain
# starts and ends at the west edge, where the test pins are. Entries are
# {instance x y}, sorted by y.
proc serpentine {located rows} {
  set count [llength $located]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction [lrange $located $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc by_location {insts} {
  return [lsort -integer -index 2 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
}

# The clk flops are cut into 16 bands of equal count from south to north,
# one a chain, in the order of the chains' pins up the west edge. The hclk
# flops sit together at the west edge and form chain 16.
set clk_chains 16
set band_rows 4
set hclk_rows 2

set chains {}
set located [by_location [dict get $domains clk]]
set count [llength $located]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [list clk [serpentine [lrange $located $first $last] $band_rows]]
}
lappend chains [list hclk [serpentine [by_location [dict get $domains hclk]] $hclk_rows]]

# STITCHING
# Each SI leaves its tie for the previous stage's QN. SDFH has only QN, so
# every stage inverts. test_so is driven by a port buffer whose input the
# RTL tied low, and that input takes the last QN instead.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set freed {}
set rows {}
set summary {}
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set si_port [$block findBTerm "test_si\[$chain\]"]
  set so_port [$block findBTerm "test_so\[$chain\]"]
  set previous [$si_port getNet]
  set at [pin_location $si_port]
  set wire 0
  set parity 0
  set position 0
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend freed [$input getNet]
      $input disconnect
    }
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + [distance $at [$inst getLocation]]}]
    set at [$inst getLocation]
    set parity [expr {$parity ^ 1}]
    lappend rows [list $chain $position [string map {\\ {}} [$inst getName]] $clock 1]
    incr position
  }

  set buffer {}
  foreach iterm [[$so_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "test_so\[$chain\] is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  lappend freed [$input getNet]
  $input disconnect
  $input connect $previous
  set wire [expr {$wire + [distance $at [$buffer getLocation]] + [distance [$buffer getLocation] [pin_location $so_port]]}]

  lappend summary [list $chain $clock [llength $order] $parity [expr {$wire / double($dbu)}]]
  incr chain
}

# SCAN TIES
# The nets that SI and the port buffers left have only their tie cells.
set ties 0
foreach net [lsort -unique $freed] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "[$net getName] lost its loads but is driven by [$inst getName]"
    }
    odb::dbInst_destroy $inst
    incr ties
  }
  odb::dbNet_destroy $net
}
puts "scan ties removed: $ties"

# CHECKS
# Every scan flop is on exactly one chain, and a chain's clock is its flops'.
set stitched [llength $rows]
set scan_flops [expr {[llength [dict get $domains clk]] + [llength [dict get $domains hclk]]}]
if {$stitched != $scan_flops} {
  error "$stitched flops stitched, $scan_flops scan flops"
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [string match scan_tie_* [$inst getName]]} {
    error "scan tie [$inst getName] is still placed"
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan ports
# included now that they are stitched. test_se and test_mode are left free,
# since buffer_ports passes by inputs under case analysis.
read_sdc constraints/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
unset_case_analysis [get_ports {test_se test_mode}]
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs
puts "port buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

# PLACEMENT
detailed_placement
global_connect
write_db $flow_dir/scan.odb
# The macros stay black boxes, and the taps are written as empty cells.
write_verilog $flow_dir/scan.v

# REPORTS
set table [open $report_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tinverting"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set report [open $report_dir/scan_summary.rpt w]
puts $report [format "%-6s %-6s %7s %9s %10s" chain clock flops inverts wire_um]
foreach line $summary {
  lassign $line chain clock length parity wire
  puts $report [format "%-6d %-6s %7d %9s %10.0f" $chain $clock $length [expr {$parity ? "yes" : "no"}] $wire]
}
close $report
