set period 7.2727
source constraints/clock.sdc

# Constraints of the top's timing models (flow/timc/handoff.tcl), and the base of the flow's:
# the functional clock and port budgets, with scan_en and test_mode free and the reset timed as
# an input, and no exception. A timing model keeps no arc that an exception removes, so the
# models hold every arc that some mode times: setup and hold of scan_en and test_mode, recovery
# and removal of rst_n. A parent sets the mode by case analysis, as the mode's SDC does.
set input_min 0.0
set output_min 0.0
set output_max 2.9
set config_max 3.6
set test_max 3.6
source constraints/timc/ports.sdc

# The reset changes at the clock's edge at the registers' mean arrival, from which every other
# input's budget counts; the models' arcs do not depend on the value.
set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]
