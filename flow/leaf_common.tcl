# Procedures of the clock leaf stage (leaf.tcl, leaf_route.tcl)

source [file join [file dirname [info script]] modes.tcl]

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

# Own extraction, read for both corners
proc leaf_extract {name} {
  set spef $::flow_dir/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The worst slew at SS over a clock gate's registers (ps), with that pin
proc leaf_slew {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set worst 0.0
  set worst_pin {}
  if {$net eq "NULL"} {
    return [list $worst $worst_pin]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Centre of the bounding box of a gate's register clock pins (dbu)
proc leaf_centre {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no pin shape on [[$iterm getInst] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc gate_centre {gate} {
  set box [$gate getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
