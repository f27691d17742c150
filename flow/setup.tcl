source [file join [file dirname [info script]] config.tcl]

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# Both corners are loaded so that repair sees setup at SS and hold at FF.
# The macros have a typical view only, which serves both corners.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vt_list $repair_vt_list] {
  set tag [string map {VT {}} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# The kit's own Liberty quirks: output-pin timing groups, arcs that differ
# between corners, and the macro views read once for each corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt [concat $vt_list $repair_vt_list] {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$lib
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

proc load_checkpoint {name} {
  read_db $::flow_dir/$name.odb
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # Clock nets run on M5 and M6, not at the platform's average of 51 ohm/um.
  set_wire_rc -clock -layers {M5 M6}
}

# The one instance of a master whose name holds the given part, as the
# RTL writes it (brackets unescaped)
proc find_macro {master part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $part $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named *$part*, found [llength $found]"
  }
  return [lindex $found 0]
}

# Synchronizer stages: the first by name, the second as the flop that the
# first reaches through at most one inverter or buffer
proc flop_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flop_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc sync_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::sync_first_stages {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend stages [$inst getName] {*}[flop_loads [[$inst findITerm QN] getNet] 1]
      }
    }
  }
  return $stages
}

# SI of every scan flop is tied low until the chains are stitched, by one
# tie cell for the flops in each square of the given side, placed at the
# first of them. The tie cell and its net have names of their own, since a
# netlist with an instance and a net of one name does not read back.
proc tie_scan_inputs {side} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_[string map {VT {}} [lindex $::vt_list 0]]]
  set step [expr {round($side * [$block getDbUnitsPerMicron])}]
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set square [expr {$x / $step}]_[expr {$y / $step}]
    if {![dict exists $ties $square]} {
      set tie [odb::dbInst_create $block $master scan_tie_$square]
      set net [odb::dbNet_create $block scan_tie_net_$square]
      [$tie findITerm L] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set ties $square $net
    }
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [dict get $ties $square]
  }
  return [dict size $ties]
}
