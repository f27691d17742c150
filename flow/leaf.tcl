source [file join [file dirname [info script]] setup.tcl]

load_checkpoint eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK LEAF ECO, CHOICE
# Run J's sign-off runs failed clock-pin slew at TT only: 63.972 ps against
# 60 on 2 pins of the base revision and 61.672 ps on 1 pin of the final
# revision. Each lay on the leaf of a wide part's gate copy, which the tree
# stage places beside its gate, 25 to 38 um from its nearest registers:
# the copy's own edge was 34 ps and the leaf wire (17 fF, mostly on M2 to
# M4, since the global router keeps the clock layers for nets above the
# leaves) added 30 ps. The ECO's threshold swaps cannot shorten a wire.
#
# This stage reads every clock gate's leaf on its own extraction of the
# routed database and lists each gate whose registers see more than
# leaf_slew_limit at SS, with the centre of its registers, in
# leaf_moves.tsv. leaf_route.tcl moves them there and routes their nets.
# On run J's nets, sign-off's slew at TT was 0.77 to 0.87 of this
# extraction's slew at SS, so 62 ps at SS keeps every leaf under 54 ps at
# TT.
#
# The database is not written and not routed here: on run J's base
# revision, a detailed route of the same three moves started in a session
# that had extracted counted 2,229,871 violations at 30% of its first pass
# (6 threads), and in a session that had not, 121 (8 threads). Why the
# extraction does this was not found.
set leaf_slew_limit 62.0   ;# ps at SS, own extraction
set leaf_min_gain 3.0      ;# um: a gate nearer than this to its centre stays

source [file join [file dirname [info script]] leaf_common.tcl]

set ::clock_tree_built 1
read_mode func
set_parasitics
define_process_corner -ext_model_index 0 X
leaf_extract leaf_before
set slacks [mode_slacks]

set selected {}
set worst 0.0
foreach gate [clock_gates] {
  lassign [leaf_slew $gate] slew pin
  set worst [expr {max($worst, $slew)}]
  if {$slew > $leaf_slew_limit} {
    lappend selected [list $gate $slew $pin]
  }
}
puts "leaf: [llength $selected] clock gates above $leaf_slew_limit ps at SS, worst [format %.1f $worst] ps"

# One row a gate: name, slew at SS (ps), worst pin, centre of its
# registers (dbu), distance from the gate's centre (um), and whether it
# moves
set moves [open $flow_dir/leaf_moves.tsv.new w]
puts $moves "# gate\tslew_ss_ps\tworst_pin\tcentre_x\tcentre_y\tdistance_um\tmove"
foreach row $selected {
  lassign $row gate slew pin
  lassign [leaf_centre $gate] cx cy
  lassign [gate_centre $gate] gx gy
  set distance [expr {(abs($cx - $gx) + abs($cy - $gy)) / double($dbu)}]
  puts $moves [join [list [$gate getName] [format %.1f $slew] $pin $cx $cy [format %.1f $distance] \
    [expr {$distance >= $leaf_min_gain}]] \t]
}
close $moves

set summary [open $report_dir/leaf_choice.rpt w]
puts $summary "clock gates above $leaf_slew_limit ps at SS  [llength $selected] (worst leaf [format %.1f $worst] ps)"
foreach mode {func shift} {
  foreach {key label} {setup "setup WNS, SS" tns "setup TNS, SS" hold "hold WNS, FF"} {
    puts $summary [format "%-28s %10s" "$mode $label" [dict get $slacks $mode $key]]
  }
}
close $summary
file rename -force $flow_dir/leaf_moves.tsv.new $flow_dir/leaf_moves.tsv
