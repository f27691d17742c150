# Mode constraints within one session. read_sdc adds to what an earlier
# file set, and the two modes hold different ports by case analysis (func:
# test_mode and test_se at 0; shift: test_se, rst_n and hresetn at 1), so a
# mode read after the other would keep the other's constants: the shift
# mode would keep test_mode at 0, and func would keep both resets at 1.
# Every such constant is lifted first, and the mode's file sets its own.
# The shift file's exceptions from test_mode stay in a later func session,
# where test_mode is constant and they match no path.
proc read_mode {mode} {
  foreach port {test_mode test_se rst_n hresetn} {
    unset_case_analysis [get_ports $port]
  }
  read_sdc constraints/$mode.sdc
}
