# Wire capacitance and the worst slew at the loads of every signal net with some wire, at the slow
# corner, either as the flow estimates them on the global route (NET_RC_SOURCE = grt, the
# platform's layer figures) or as extraction gives them on the routed database (NET_RC_SOURCE =
# spef, the slow corner's parasitics). tests/net_rc_compare.py sets the two against each other,
# which shows how far repair on the global route misjudges the routed nets.
set source $::env(NET_RC_SOURCE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(NET_RC_ODB)]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$source eq "grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$source eq "spef"} {
  read_spef [file join $::env(RESULTS_DIR) [file rootname $::env(NET_RC_ODB)]_slow.spef]
} else {
  error "NET_RC_SOURCE is $source, not grt or spef"
}

set scene [sta::cmd_scene]
set out [open $::env(NET_RC_OUT) w]
puts $out "net wire_cap_ff worst_load_slew_ns driver"
set count 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {$wire <= 0.0} {
    continue
  }
  set worst 0.0
  set driver "-"
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    } elseif {$direction eq "output"} {
      set driver [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    }
  }
  puts $out [format "%s %.3f %.4f %s" $name $wire $worst $driver]
  incr count
}
close $out
if {$count == 0} {
  error "no signal net with wire capacitance in $::env(NET_RC_ODB)"
}
utl::info FLW 964 "$count nets from $source written to $::env(NET_RC_OUT)"
