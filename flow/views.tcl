source [file join [file dirname [info script]] config.tcl]

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set process $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)     ;# model, or the mode whose constraints are written
set_thread_count $::env(THREADS)
file mkdir $views_dir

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

# LIBRARIES
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output, which hides hold misses at the top.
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

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT AND NETLISTS
# Written once, in the slow corner's model session. Every layer that the
# block uses is blocked whole in the abstract. Taps and fill are kept only
# in the netlist with supplies, which serves LVS.
if {$step eq "model" && $process eq "SS"} {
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
# hold the same values. Each model session extracts its corner's copy, and
# the constraint sessions read it back.
set spef $views_dir/$top.$process.spef
if {$step eq "model"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  catch {exec grep -c {^\*D_NET} $spef} nets
  set nets [lindex [split $nets \n] 0]
  check [expr {[string is digit -strict $nets] && $nets > 0}] "*D_NET entries in $top.$process.spef: $nets"
}
read_spef $spef

# TIMING MODEL
# Clock-to-output of a model, the delay at the smallest load of each
# output's rise from a clock edge, keyed by clock and port
proc clock_to_output {text} {
  set delays {}
  set type {}
  foreach line [split $text \n] {
    if {[regexp {pin\("(.+)"\)} $line -> port]} {
      set clock {}
      set type {}
    }
    regexp {related_pin : "(.+)"} $line -> clock
    regexp {timing_type : (\w+)} $line -> type
    if {$type eq "rising_edge" && ![dict exists $delays "$clock $port"]
        && [regexp {values\("(-?[0-9.]+)} $line -> delay]} {
      dict set delays "$clock $port" $delay
    }
  }
  return $delays
}

# Functional mode, with clocks propagated through the routed tree
set ::clock_tree_built 1
if {$step eq "model"} {
  read_sdc flow/views.sdc
  set_propagated_clock [all_clocks]
  set liberty $views_dir/$top.$process.lib
  write_timing_model -library_name ${top}_$process $liberty

  set text [read_text $liberty]
  foreach clock {clk hclk} {
    check [regexp "pin\\(\"$clock\"\\) \{\\s*direction : input;\\s*clock : true;" $text] "$clock is a clock pin of the model"
  }
  foreach type {setup_rising hold_rising rising_edge} {
    set arcs [regexp -all "timing_type : $type;" $text]
    check [expr {$arcs > 0}] "$arcs $type arcs"
  }

  # A fast model must be faster than the slow one on every clocked output.
  if {$process ne "SS"} {
    set slow [clock_to_output [read_text $views_dir/$top.SS.lib]]
    set fast [clock_to_output $text]
    set faster 0
    dict for {arc delay} $fast {
      if {[dict exists $slow $arc] && $delay < [dict get $slow $arc]} {
        incr faster
      }
    }
    foreach arc [lsort [dict keys $fast]] {
      if {[string match "clk fab_*" $arc] && [dict exists $slow $arc]} {
        puts "clock to output $arc: $process [dict get $fast $arc] ps, SS [dict get $slow $arc] ps"
        break
      }
    }
    check [expr {$faster > 0 && $faster == [dict size $fast] && $faster == [dict size $slow]}] \
      "clock to output at $process below SS on $faster of [dict size $fast] arcs"
  }
}

# CONSTRAINTS AS READ
if {$step ne "model"} {
  read_sdc constraints/$step.sdc
  set_propagated_clock [all_clocks]
  set sdc $views_dir/$top.$step.$process.sdc
  write_sdc -no_timestamp $sdc
  set text [read_text $sdc]
  foreach clock {clk hclk} {
    check [regexp "create_clock -name $clock " $text] "$top.$step.$process.sdc creates $clock"
  }
}

exit [expr {$failures > 0}]
