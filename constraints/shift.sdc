# CLOCKS
# Both clocks shift at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

# MODE
# Scan shift: every scan flop takes its scan input. test_mode is high for
# the whole mode but carries no case analysis, since OpenSTA passes no
# clock edge through an ICG whose SE is a constant 1, and every register
# behind a clock gate would go untimed. Its paths are bounded under TEST
# MODE below.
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

# TEST MODE
# test_mode is 1 for the whole mode, set before the clocks start and held
# until they stop, so no path from it switches while the chains shift. It
# is bounded like an asynchronous input, to one core period from the clock's
# source with no hold check, which keeps the clock gates' test enables and
# the reset selects timed. Its paths to output ports are false, since each
# port has settled from test_mode before the first shift edge.
set_input_delay -clock clk 0 [get_ports test_mode]
set_max_delay 1176 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode] -to [all_outputs]

# RESETS
# Both resets are held deasserted while the chains shift. In test mode the
# reset bypass makes rst_n and hresetn plain data into every register's
# reset logic, which the scan enable then passes by, so shifting times no
# path from them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
