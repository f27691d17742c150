# CLOCKS
# Both clocks shift at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

# MODE
# Scan shift: every scan flop takes its scan input. test_mode is high for
# the whole mode but carries no case analysis, since OpenSTA passes no
# clock edge through an ICG whose SE is a constant 1, and every register
# behind a clock gate would go untimed. It is timed as a test input.
set_case_analysis 1 [get_ports test_se]

source [file join [file dirname [info script]] common.sdc]

# PORTS
# Every port gets 2250 ps in shift, against the clock of its interface.
foreach group {fabric_in memory_in test_in} {
  set_input_delay {*}$core -max 2250 [set $group]
  set_input_delay {*}$core -min 0 [set $group]
}
foreach group {fabric_out memory_out test_out} {
  set_output_delay {*}$core -max 2250 [set $group]
  set_output_delay {*}$core -min 0 [set $group]
}
foreach group {ahb_in control_test_in} {
  set_input_delay {*}$control -max 2250 [set $group]
  set_input_delay {*}$control -min 0 [set $group]
}
foreach group {ahb_out control_test_out} {
  set_output_delay {*}$control -max 2250 [set $group]
  set_output_delay {*}$control -min 0 [set $group]
}

# RESETS
# Both resets are held deasserted while the chains shift. In test mode the
# reset bypass makes rst_n and hresetn plain data into every register's
# reset logic, which the scan enable then passes by, so shifting times no
# path from them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
