source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

load_checkpoint global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set extra_sdc {}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# Each mode is read on its own. A name that matches nothing is reported by
# the timer while the file is read; any such warning fails.
foreach mode {shift func} {
  sta::redirect_string_begin
  read_mode $mode
  foreach file $extra_sdc {
    read_sdc $file
  }
  set messages [sta::redirect_string_end]
  foreach line [split $messages \n] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
      fail "$mode: $line"
    }
  }

  # Unconstrained endpoints, ports without delays, unclocked registers
  sta::redirect_string_begin
  check_setup -verbose
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    foreach line [lrange [split $messages \n] 0 20] {
      fail "$mode: $line"
    }
  }
}

# MACROS
# Placed, fixed, inside the core, on the manufacturing grid, in an
# orientation that the LEF allows, and clear of every other macro
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 11} {
  fail "expected 11 macros, found [llength $macros]"
}

# SUPPLIES
# Every supply pin sits on its supply net, and each net's grid is one
# connected piece that reaches the block's pins.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr open] <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open > 20} {
  fail "[expr {$open - 20}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {[llength $failures]} {
  error "ci checks: [llength $failures] failures"
}
puts "ci checks: constraints, macros and supplies pass"
