# LIBRARIES OF ONE CORNER
# With both corners loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the top, so every views session loads one.
set process $::env(VIEWS_CORNER)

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
