# the two exceptions that the top's flow constraints hold, which a model written under them
# drops: setup of scan_en and test_mode, hold (removal) of rst_n
set_false_path -hold -from [get_ports rst_n]
set_false_path -setup -from [get_ports {test_mode scan_en}]
