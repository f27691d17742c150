source [file join [file dirname [info script]] .. flow config.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set top $::env(TOP)
set process $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)     ;# model, netlist or supplies
set mode $::env(VIEWS_MODE)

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

# A view that is missing or that the reader rejects ends the session.
proc read_view {command file} {
  set path $::views_dir/$file
  if {![file exists $path]} {
    check 0 "$file is missing"
    exit 1
  }
  if {[catch {uplevel #0 [list {*}$command $path]} message]} {
    check 0 "$file: [lindex $command 0] failed: $message"
    exit 1
  }
  check 1 "$file read by [lindex $command 0]"
}

# Signal pins of the abstract, supplies left out
proc abstract_pins {lef_text} {
  set pins {}
  foreach {-> name use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION \w+ ;\n    USE (\w+)} $lef_text] {
    if {$use eq "SIGNAL"} {
      lappend pins $name
    }
  }
  return $pins
}

# ABSTRACT AND TIMING MODEL
# The model is linked under a one-instance top, as the chip would use the
# block, with the abstract as its master. Every clocked port must then be
# timed through the model.
if {$step eq "model"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_view read_lef $top.lef
  set master [[ord::get_db] findMaster $top]
  check [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "$top.lef holds block $top"

  set lef_pins {}
  set buses {}
  set scalars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    dict set lef_pins $name 1
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set bus_direction $bus $direction
    } else {
      dict set scalars $name $direction
    }
  }

  read_view read_liberty $top.$mode.$process.lib
  set cell [get_lib_cells -quiet */$top]
  check [expr {[llength $cell] == 1}] "$top.$mode.$process.lib holds cell $top"
  # A bus is listed once whole and once a bit.
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set buses_seen {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict set buses_seen $bus 1
    }
  }
  set liberty_pins {}
  foreach name $names {
    if {$name ni {VDD VSS} && ![dict exists $buses_seen $name]} {
      dict set liberty_pins $name 1
    }
  }
  set missing {}
  foreach name [dict keys $lef_pins] {
    if {![dict exists $liberty_pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $liberty_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }
  set message "[dict size $liberty_pins] model pins, [dict size $lef_pins] abstract pins"
  if {[llength $missing]} {
    append message ", missing from the model: [join [lrange $missing 0 4]]"
  }
  if {[llength $extra]} {
    append message ", not in the abstract: [join [lrange $extra 0 4]]"
  }
  check [expr {[llength $missing] == 0 && [llength $extra] == 0}] $message
  foreach clock {clk hclk} {
    set pin [get_lib_pins -quiet */$top/$clock]
    check [expr {[llength $pin] == 1 && [get_property $pin is_clock]}] "$clock is a clock pin of the model"
  }

  set ports {}
  set declarations {}
  set connections {}
  dict for {name direction} $scalars {
    lappend ports $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
  dict for {bus bits} $buses {
    lappend ports $bus
    lappend declarations "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set wrapper $work_dir/check_top.$mode.$process.v
  set channel [open $wrapper w]
  puts $channel "module views_top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  check [expr {![catch {link_design views_top} message]}] "model linked under a one-instance top $message"

  # Any period serves: the check is that paths exist, not their slack.
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 1000 [get_ports hclk]
  set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] clk]
  set data_inputs [lsearch -all -inline -not -exact $data_inputs hclk]
  set_input_delay 0 -clock clk [get_ports $data_inputs]
  set_output_delay 0 -clock clk [all_outputs]
  set checked 0
  foreach port [get_ports $data_inputs] {
    if {[get_property $port slack_max] ne "INF"} {
      incr checked
    }
  }
  set launched 0
  foreach port [all_outputs] {
    if {[get_property $port slack_max] ne "INF"} {
      incr launched
    }
  }
  check [expr {$checked > 0}] "$checked of [llength $data_inputs] inputs have a setup check in the model"
  check [expr {$launched > 0}] "$launched of [llength [all_outputs]] outputs have a clock-to-output arc in the model"
}

# NETLIST, PARASITICS AND CONSTRAINTS
# In the kit's libraries of this corner, the timing from the written
# netlist, SPEF and constraints must equal the report that the writing
# session made on the final database.
if {$step eq "netlist"} {
  source [file join [file dirname [info script]] .. flow corner.tcl]
  read_view read_verilog $top.v
  check [expr {![catch {link_design $top} message]}] "$top.v linked $message"
  set lef_pins [abstract_pins [read_text $views_dir/$top.lef]]
  set port_names [lsort [lmap port [get_ports *] {get_name $port}]]
  check [expr {$port_names eq [lsort $lef_pins]}] \
    "$top.v has [llength $port_names] ports, $top.lef [llength $lef_pins] signal pins of the same names"

  # Drivers without a load have no wire, so SPEF has nothing for them.
  read_view read_spef $top.$process.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  set loaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  check [expr {$loaded == 0}] "SPEF leaves $loaded loaded drivers unannotated ($unannotated without a load)"

  read_view read_sdc $top.$mode.$process.sdc
  set written [read_text $views_dir/$top.$mode.$process.timing.rpt]
  foreach {check_type side} {setup max hold min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 2
    report_tns -$side -digits 2
    set text [sta::redirect_string_end]
    set worst [lindex [regexp -inline {worst slack \S+ (\S+)} $text] 1]
    set tns [lindex [regexp -inline {tns \S+ (\S+)} $text] 1]
    set line [format "%-5s worst slack %s ps, TNS %s ps, failing endpoints %d" \
      $check_type $worst $tns [sta::endpoint_violation_count $side]]
    check [expr {[string first $line $written] >= 0}] "$mode $process read back: $line"
  }
}

# NETLIST WITH SUPPLIES
# The SRAMs' Liberty views have no supply pins, so the reader drops their
# VDD and VSS connections (STA-0201). Those are checked in the text.
if {$step eq "supplies"} {
  source [file join [file dirname [info script]] .. flow corner.tcl]
  read_view read_verilog $top.pg.v
  check [expr {![catch {link_design $top} message]}] "$top.pg.v linked $message"
  set block [ord::get_db_block]
  set off_supply 0
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros "[$master getName] [$inst getName] "
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set net [$iterm getNet]
      if {$type eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD")
          || $type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS")} {
        incr off_supply
      }
    }
  }
  check [expr {$off_supply == 0}] "$cells cells in $top.pg.v, $off_supply supply pins off VDD and VSS"
  set text [string map {\\ {}} [read_text $views_dir/$top.pg.v]]
  set tied 0
  foreach name $macros {
    set start [string first [string map {\\ {}} $name] $text]
    set instance [string range $text $start [string first ";" $text $start]]
    if {$start >= 0 && [regexp {\.VDD\(VDD\)} $instance] && [regexp {\.VSS\(VSS\)} $instance]} {
      incr tied
    }
  }
  check [expr {[llength $macros] > 0 && $tied == [llength $macros]}] "$tied of [llength $macros] SRAMs tied to VDD and VSS in the text"
}

exit [expr {$failures > 0}]
