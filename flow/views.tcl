source [file join [file dirname [info script]] config.tcl]

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set step $::env(VIEWS_STEP)     ;# model or constraints
set mode $::env(VIEWS_MODE)
set_thread_count $::env(THREADS)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set failures 0
proc check {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    incr ::failures
  }
}

source [file join [file dirname [info script]] corner.tcl]

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT AND NETLISTS
# Written once, in the slow corner's functional model session. Every layer
# that the block uses is blocked whole in the abstract. Taps and fill are
# kept only in the netlist with supplies, which serves LVS.
if {$step eq "model" && $mode eq "func" && $process eq "SS"} {
  set lef $views_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/$top.pg.v

  set text [read_text $lef]
  set die [$block getDieArea]
  set width 0
  set height 0
  set size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
  check [expr {[format "%.3f x %.3f" $width $height] eq $size}] "abstract $width x $height um, die $size um"
  set pins [regexp -all {\n  PIN } $text]
  check [expr {$pins == [llength [$block getBTerms]]}] "abstract has $pins pins, the block [llength [$block getBTerms]]"
  foreach netlist [list $top.v $top.pg.v] {
    set text [read_text $views_dir/$netlist]
    check [regexp -line "^module $top\\M" $text] "$netlist holds module $top"
    dict set physical $netlist [regexp -all -line {^ (TAPCELL|FILLER)} $text]
  }
  check [expr {[dict get $physical $top.v] == 0 && [dict get $physical $top.pg.v] > 0}] \
    "taps and fill: [dict get $physical $top.v] in $top.v, [dict get $physical $top.pg.v] in $top.pg.v"
}

# PARASITICS
# The kit's extraction rules have one RC corner, so both corners' SPEF
# hold the same values. Each functional model session extracts its
# corner's copy, and the other sessions of the corner read it back.
set spef $views_dir/$top.$process.spef
if {$step eq "model" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  catch {exec grep -c {^\*D_NET} $spef} nets
  set nets [lindex [split $nets \n] 0]
  check [expr {[string is digit -strict $nets] && $nets > 0}] "*D_NET entries in $top.$process.spef: $nets"
}
read_spef $spef
set ::clock_tree_built 1

# TIMING MODEL
# From the mode's constraints without port drivers (flow/views.sdc), with
# clocks propagated through the routed tree
if {$step eq "model"} {
  read_sdc flow/views.sdc
  set_propagated_clock [all_clocks]
  set liberty $views_dir/$top.$mode.$process.lib
  write_timing_model -library_name ${top}_${mode}_$process $liberty

  set text [read_text $liberty]
  foreach clock {clk hclk} {
    check [regexp "pin\\(\"$clock\"\\) \{\\s*direction : input;\\s*clock : true;" $text] "$clock is a clock pin of $top.$mode.$process.lib"
  }
  foreach type {setup_rising hold_rising rising_edge} {
    set arcs [regexp -all "timing_type : $type;" $text]
    check [expr {$arcs > 0}] "$arcs $type arcs"
  }
}

# CONSTRAINTS AS READ
if {$step eq "constraints"} {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set sdc $views_dir/$top.$mode.$process.sdc
  write_sdc -no_timestamp $sdc
  set text [read_text $sdc]
  foreach clock {clk hclk} {
    check [regexp "create_clock -name $clock " $text] "$top.$mode.$process.sdc creates $clock"
  }

  # Setup and hold at this corner, with the figures that the read-back
  # compares
  set report [open $views_dir/$top.$mode.$process.timing.rpt w]
  puts $report "$top, $mode mode at $process, parasitics from $top.$process.spef, clocks propagated"
  puts $report ""
  foreach {check_type side} {setup max hold min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 2
    report_tns -$side -digits 2
    set text [sta::redirect_string_end]
    set worst [lindex [regexp -inline {worst slack \S+ (\S+)} $text] 1]
    set tns [lindex [regexp -inline {tns \S+ (\S+)} $text] 1]
    set failing [sta::endpoint_violation_count $side]
    set line [format "%-5s worst slack %s ps, TNS %s ps, failing endpoints %d" $check_type $worst $tns $failing]
    puts $report $line
    puts $line
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $views_dir/$top.$mode.$process.timing.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    >> $views_dir/$top.$mode.$process.timing.rpt
}

exit [expr {$failures > 0}]
