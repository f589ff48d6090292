# The model's constraints (constraints/timc/model.sdc), with scan_en and test_mode free, so that
# repair also sees the shift paths at the functional period, and two exceptions.
source constraints/timc/model.sdc

# rst_n asserts at once and in operation its release passes a two-flop synchronizer, so it keeps
# a bound of 5 ns to every register that it reaches, counted like its arrival from the clock at
# the registers' mean. (With -ignore_clock_latency the arrival would still carry the tree's
# latency through its reference pin, and the bound would shrink by it once the tree is built.)
# Its hold (removal) checks stay: in shift and capture the reset bypasses the synchronizer and
# its release is timed as a tester input at every flop.
set_max_delay 5.0 -from [get_ports rst_n]

# test_mode is held in every mode and selects the reset bypass of every flop, and scan_en
# changes only in the scan modes at 20 MHz. Their hold checks stay, but a setup check of their
# change within one functional cycle belongs to no mode.
set_false_path -setup -from [get_ports {test_mode scan_en}]
