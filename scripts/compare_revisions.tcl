set report [open $::env(COMPARE_REPORT) w]

proc report {line} {
  puts $::report $line
  puts $line
}

# Every check that cannot run ends here with a failure.
proc give_up {message} {
  report "FAIL $message"
  close $::report
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value dbu} {
  return [format %.3f [expr {$value / double($dbu)}]]
}

# READ ONE REVISION
# Macros by instance name, supply shapes grouped by net and layer (wires)
# or by net and via name (vias), and the geometry of every via they use.
# Shapes are kept in database units, so that equality is exact.
proc read_revision {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    give_up "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "no block in $path"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]

  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    dict set macros [plain [$inst getName]] [list [$master getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }

  set groups [dict create]
  set lengths [dict create]
  set via_shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set via_name [$via getName]
          dict lappend groups [list $net_name vias $via_name] [$box getViaXY]
          if {![dict exists $via_shapes $via_name]} {
            set shapes {}
            foreach via_box [$via getBoxes] {
              lappend shapes [list [[$via_box getTechLayer] getName] \
                [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
            }
            dict set via_shapes $via_name [lsort $shapes]
          }
        } else {
          set key [list $net_name wires [[$box getTechLayer] getName]]
          dict lappend groups $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
          dict incr lengths $key [expr {max([$box getDX], [$box getDY])}]
        }
      }
    }
  }
  dict for {key shapes} $groups {
    dict set groups $key [lsort $shapes]
  }

  odb::dbDatabase_destroy $db
  return [dict create dbu $dbu macros $macros groups $groups lengths $lengths via_shapes $via_shapes]
}

proc describe {path} {
  if {[catch {file readlink $path} target]} {
    return $path
  }
  return "$path -> $target"
}

# DATABASES
set base_path $::env(COMPARE_BASE)
set final_path $::env(COMPARE_FINAL)
report "base    [describe $base_path]"
report "final   [describe $final_path]"
set base [read_revision $base_path]
set final [read_revision $final_path]
set dbu [dict get $base dbu]
if {[dict get $final dbu] != $dbu} {
  give_up "database units differ: $dbu in base, [dict get $final dbu] in final"
}
set differences {}

# MACROS
set base_macros [dict get $base macros]
set final_macros [dict get $final macros]
if {[dict size $base_macros] == 0 || [dict size $final_macros] == 0} {
  give_up "no macros: [dict size $base_macros] in base, [dict size $final_macros] in final"
}
report ""
report [format "%-6s %-32s %-15s %9s %9s %-6s %-6s %s" "" instance master x y orient status result]
foreach name [lsort -unique [concat [dict keys $base_macros] [dict keys $final_macros]]] {
  if {[dict exists $base_macros $name]} {
    set shown [dict get $base_macros $name]
  } else {
    set shown [dict get $final_macros $name]
  }
  lassign $shown master x y orient status
  if {![dict exists $final_macros $name]} {
    set result "only in base"
  } elseif {![dict exists $base_macros $name]} {
    set result "only in final"
  } elseif {[dict get $base_macros $name] eq [dict get $final_macros $name]} {
    set result same
  } else {
    lassign [dict get $final_macros $name] master_final x_final y_final orient_final status_final
    set result "differs, final $master_final [um $x_final $dbu] [um $y_final $dbu] $orient_final $status_final"
  }
  report [format "%-6s %-32s %-15s %9s %9s %-6s %-6s %s" macro $name $master [um $x $dbu] [um $y $dbu] $orient $status $result]
  if {$result ne "same"} {
    lappend differences "macro $name $result"
  }
}

# POWER GRID
set base_groups [dict get $base groups]
set final_groups [dict get $final groups]
if {[dict size $base_groups] == 0 || [dict size $final_groups] == 0} {
  give_up "no supply wires: [dict size $base_groups] groups in base, [dict size $final_groups] in final"
}
report ""
report [format "%-6s %-4s %-5s %-30s %7s %7s %12s %12s %s" "" net kind "layer or via" base final "base um" "final um" result]
set keys [lsort -unique [concat [dict keys $base_groups] [dict keys $final_groups]]]
set keys [lsort -index 0 [lsort -index 1 -decreasing $keys]]
foreach key $keys {
  lassign $key net kind layer
  set base_shapes {}
  set final_shapes {}
  if {[dict exists $base_groups $key]} {
    set base_shapes [dict get $base_groups $key]
  }
  if {[dict exists $final_groups $key]} {
    set final_shapes [dict get $final_groups $key]
  }
  set lengths {{} {}}
  if {$kind eq "wires"} {
    set lengths {}
    foreach revision [list $base $final] {
      set length 0
      if {[dict exists $revision lengths $key]} {
        set length [dict get $revision lengths $key]
      }
      lappend lengths [format %.1f [expr {$length / double($dbu)}]]
    }
  }
  if {$base_shapes eq $final_shapes} {
    set result same
  } else {
    set result differs
    array unset seen
    foreach shape $base_shapes {
      incr seen($shape)
    }
    foreach shape $final_shapes {
      incr seen($shape) -1
    }
    set only_base {}
    set only_final {}
    foreach shape [lsort [array names seen]] {
      if {$seen($shape) > 0} {
        lappend only_base $shape
      } elseif {$seen($shape) < 0} {
        lappend only_final $shape
      }
    }
    lappend differences "grid $net $layer $kind in database units, [llength $only_base] only in base [lrange $only_base 0 2],\
      [llength $only_final] only in final [lrange $only_final 0 2]"
  }
  report [format "%-6s %-4s %-5s %-30s %7d %7d %12s %12s %s" grid $net $kind $layer \
    [llength $base_shapes] [llength $final_shapes] {*}$lengths $result]
}

# Vias of one name must also be drawn alike in both databases.
set base_vias [dict get $base via_shapes]
set final_vias [dict get $final via_shapes]
foreach name [lsort [dict keys $base_vias]] {
  if {[dict exists $final_vias $name] && [dict get $base_vias $name] ne [dict get $final_vias $name]} {
    report [format "%-6s %-4s %-5s %-30s %s" grid "" via $name "differs in its geometry"]
    lappend differences "grid via $name differs in its geometry"
  }
}

# VERDICT
report ""
if {[llength $differences] == 0} {
  report "PASS [dict size $base_macros] macros and [dict size $base_groups] supply groups identical"
  close $report
  exit 0
}
report "FAIL [llength $differences] [expr {[llength $differences] == 1 ? "difference" : "differences"}]"
foreach difference $differences {
  report "  $difference"
}
close $report
exit 1
