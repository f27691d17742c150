# DENSE WINDOWS
# After the tree and its repair, cells and taps covered up to 98% of the
# rows in 10 x 10 um windows of the tag sets, against 53% over the core
# (run G), and detailed routing stalled there for hours. Before each
# legalization from the tree on, every movable cell in a window over
# dense_limit gets dense_pad sites of padding on each side, so that the
# legalizer spreads the window into its neighbours. Padding lasts for the
# session; a later stage pads again from its own windows.
set dense_window 10.0           ;# um
set dense_limit 0.85            ;# cells and taps over row area
set dense_pad 1                 ;# sites on each side

# Cell area (taps included) over row area, by window index "i,j"
proc window_density {window_um} {
  set block [ord::get_db_block]
  set step [expr {round($window_um * [$block getDbUnitsPerMicron])}]
  set cells [dict create]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    window_add rows $step [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    window_add cells $step [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set density [dict create]
  dict for {window area} $rows {
    if {$area <= 0} continue
    set covered [expr {[dict exists $cells $window] ? [dict get $cells $window] : 0.0}]
    dict set density $window [expr {$covered / $area}]
  }
  return $density
}

# Adds a box's area to the windows that it overlaps
proc window_add {var step x0 y0 x1 y1} {
  upvar 1 $var area
  for {set i [expr {$x0 / $step}]} {$i <= ($x1 - 1) / $step} {incr i} {
    set width [expr {min($x1, ($i + 1) * $step) - max($x0, $i * $step)}]
    for {set j [expr {$y0 / $step}]} {$j <= ($y1 - 1) / $step} {incr j} {
      set height [expr {min($y1, ($j + 1) * $step) - max($y0, $j * $step)}]
      set sum [expr {[dict exists $area $i,$j] ? [dict get $area $i,$j] : 0.0}]
      dict set area $i,$j [expr {$sum + double($width) * $height}]
    }
  }
}

proc pad_dense_windows {} {
  set block [ord::get_db_block]
  set step [expr {round($::dense_window * [$block getDbUnitsPerMicron])}]
  set density [window_density $::dense_window]
  set dense 0
  dict for {window value} $density {
    if {$value > $::dense_limit} {
      incr dense
    }
  }
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED UNPLACED}} continue
    lassign [$inst getLocation] x y
    set window [expr {$x / $step}],[expr {$y / $step}]
    if {[dict exists $density $window] && [dict get $density $window] > $::dense_limit} {
      dpl::set_padding_inst $inst $::dense_pad $::dense_pad
      incr padded
    }
  }
  set worst [tcl::mathfunc::max 0.0 {*}[dict values $density]]
  puts [format "dense windows: %d over %.0f%% (worst %.1f%%), %d cells padded by %d sites" \
    $dense [expr {100 * $::dense_limit}] [expr {100 * $worst}] $padded $::dense_pad]
  return [list $dense $worst $padded]
}
