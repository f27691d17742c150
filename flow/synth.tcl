yosys -import
package require json

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts $::env(VT_LIST)
set period $::env(CLOCK_PERIOD_PS)

# DESIGN SOURCES
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]

# LIBRARIES
# Slow corner only: synthesis maps for SS, 0.63 V, 100 C. The first Vt
# in the list gives the flip-flops.
set libs {}
foreach vt $vts {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
set primary [string map {VT {}} [lindex $vts 0]]
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so it stays out and every flop maps to
# DFFHQN*, which the placement stage swaps for SDFH* of the same drive.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --unroll-limit=100000 --top $top \
  -G TRACKER_ENTRIES=$::env(TRACKER_ENTRIES)]
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# REGISTER ARRAYS
# Arrays of registers become flip-flops before any memory pass. Mapped
# later by synth, the tracker's way array (32 entries of 2 bits) had its
# flip-flops named by bit and then entry, the RTL's order reversed, and
# the netlist could not be matched with the RTL register by register.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# No resource sharing: it puts muxes on the timing paths, and its SAT
# search stalls on the per-entry collection logic. State registers keep
# the RTL's encoding, so that the netlist can be proved against the RTL
# register by register.
# Identical registers of different units (the buffer's set registers, a
# pick's turn bit) are not merged, so that every RTL register keeps a flop
# of its own. Merged, run K's base revision failed sign-off's rtl check,
# which could not pair them.
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -noshare -nofsm -run :fine
synth -top $top -noshare -nofsm -run fine:check -noabc
opt -purge

# Flip-flops are named after the register bit they hold, so that the
# netlist can be compared register by register with the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# TECHNOLOGY MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $flow_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $channel "set_load 3.898"
close $channel
abc -D $period {*}$lib_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

# The keep above also holds flip-flops whose output nothing reads, such as
# write-data register bits that fall in no register field, and with them
# inputs that the design does not read. Once mapping is done nothing merges
# any more, so the keep is lifted and opt_clean removes those flip-flops and
# the logic that only they read; it merges no cells.
setattr -unset keep t:*DFF*
opt_clean -purge

# REPORTS AND NETLIST
tee -o $flow_dir/reports/synth_check.txt check -mapped
tee -o $flow_dir/reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
tee -q -o $flow_dir/synth_stat.json stat -json

# Cell count as the size check takes it: buffers and ties aside
set channel [open $flow_dir/synth_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set counts [dict get $stat design num_cells_by_type]
set total 0
set groups [dict create buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0]
dict for {type count} $counts {
  incr total $count
  switch -glob -- $type {
    BUF* - HB* { dict incr groups buffers $count }
    TIE* { dict incr groups ties $count }
    DFF* - SDF* { dict incr groups flops $count }
    ICG* { dict incr groups gates $count }
    fakeram* { dict incr groups macros $count }
  }
  if {[string match *_SL $type]} {
    dict incr groups slvt $count
  }
}
set logic [expr {$total - [dict get $groups buffers] - [dict get $groups ties]}]
set channel [open $flow_dir/reports/synth_cells.rpt w]
puts $channel [format "%-28s %8d" "cells" $total]
puts $channel [format "%-28s %8d" "buffers" [dict get $groups buffers]]
puts $channel [format "%-28s %8d" "ties" [dict get $groups ties]]
puts $channel [format "%-28s %8d" "logic cells" $logic]
puts $channel [format "%-28s %8d" "flip-flops" [dict get $groups flops]]
puts $channel [format "%-28s %8d" "clock gates" [dict get $groups gates]]
puts $channel [format "%-28s %8d" "macros" [dict get $groups macros]]
puts $channel [format "%-28s %8d" "SLVT cells" [dict get $groups slvt]]
puts $channel [format "%-28s %8s" "TRACKER_ENTRIES" $::env(TRACKER_ENTRIES)]
close $channel
log [exec cat $flow_dir/reports/synth_cells.rpt]

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
