read_db $::env(CASE_IN)
place_pin -pin_name {cor_q[7]} -layer Metal4 -location {100.32 0.5} -pin_size {0.24 1.0} -force_to_die_boundary
write_db $::env(CASE_OUT)
