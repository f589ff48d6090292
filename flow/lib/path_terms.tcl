# The worst setup paths at the slow corner split into their terms: launch clock latency, data
# arrival, capture clock delay and slack, either on the global route's estimate
# (PATH_TERMS_SOURCE = grt) or on the routed database's extraction (spef). The endpoints are the
# worst PATH_TERMS_COUNT of the session itself, or those listed in PATH_TERMS_ENDPOINTS (one pin
# a line, as the other session wrote them), so that both sessions report the same paths.
set source $::env(PATH_TERMS_SOURCE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(PATH_TERMS_ODB)]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$source eq "grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$source eq "spef"} {
  read_spef [file join $::env(RESULTS_DIR) [file rootname $::env(PATH_TERMS_ODB)]_slow.spef]
} else {
  error "PATH_TERMS_SOURCE is $source, not grt or spef"
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
# Every figure of a path is read at once, since the next query of the timer frees the paths
# that it found.
proc path_row {end} {
  return [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end target_clk_delay]]]
}
set rows {}
if {[info exists ::env(PATH_TERMS_ENDPOINTS)] && $::env(PATH_TERMS_ENDPOINTS) ne ""} {
  set names {}
  set in [open $::env(PATH_TERMS_ENDPOINTS)]
  while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $in
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name"
    }
    set found [find_timing_paths -to $pin -path_delay max]
    if {[llength $found] == 0} {
      error "no setup path to $name"
    }
    lappend rows [path_row [lindex $found 0]]
  }
} else {
  foreach end [find_timing_paths -path_delay max -group_path_count $::env(PATH_TERMS_COUNT) -endpoint_path_count 1] {
    lappend rows [path_row $end]
  }
}
if {[llength $rows] == 0} {
  error "no setup path found"
}
set out [open $::env(PATH_TERMS_OUT) w]
puts $out "endpoint startpoint slack_ns arrival_ns launch_latency_ns capture_delay_ns"
# the launch clock's arrival at the clock pin (CLK, as on the kit's flops) of the register that
# starts the path, if one does
proc launch_latency {name} {
  if {![regexp {^(.*)/[^/]+$} $name -> inst]} {
    return 0.0
  }
  set clock [sta::find_pin "$inst/CLK"]
  if {$clock eq "NULL" || $clock eq ""} {
    return 0.0
  }
  return [get_property $clock arrival_max_rise]
}
foreach row $rows {
  lassign $row endpoint start slack arrival capture
  puts $out [format "%s %s %s %s %s %s" $endpoint $start $slack $arrival [format %.3f [launch_latency $start]] $capture]
}
close $out
utl::info FLW 965 "[llength $rows] paths from $source written to $::env(PATH_TERMS_OUT)"
