# clock arrival at the top's sinks, each macro with the insertion that its Liberty gives
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(CLOCK_ODB)]
set sdc $stage.sdc
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}
load_design $::env(CLOCK_ODB) $sdc
set_propagated_clock [all_clocks]
# CLOCK_SPEF_DIR names a folder of extracted parasitics (slow*.spef, fast*.spef), read in place
# of the placement estimate, so that the tree's estimate can be set against the routed wires
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    set files [glob -nocomplain [file join $::env(CLOCK_SPEF_DIR) ${corner}*.spef]]
    if {[llength $files] != 1} {
      error "expected one $corner SPEF in $::env(CLOCK_SPEF_DIR), found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
  }
  set stage ${stage}_extracted
} else {
  estimate_parasitics -placement
}

source $::env(TIMC_ROOT)/flow/timc/clock_arrival.tcl

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%5d sinks  min %.3f  mean %.3f  max %.3f  skew %.3f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

sta::worst_slack_cmd max
set report [open [file join $::env(REPORTS_DIR) clock_$stage.txt] w]
foreach corner {slow fast} {
  set flops {}
  set gates {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend flops $time
    }
  }
  foreach gate [get_cells -filter "ref_name==sg13g2_slgcp_1"] {
    set time [arrival [get_pins [get_full_name $gate]/CLK] $corner]
    if {$time ne ""} {
      lappend gates $time
    }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts $report "$corner flops       [summary $flops]"
  puts $report "$corner clock gates [summary $gates]"

  foreach {pattern pin} {timc_lane clk adc_phy clk RM_IHPSG13_* A_CLK} {
    foreach inst [get_cells -filter "ref_name=~$pattern"] {
      set master [get_property $inst ref_name]
      set pin_time [arrival [get_pins [get_full_name $inst]/$pin] $corner]
      set inside [internal_insertion $master $pin $corner]
      set total [expr {$pin_time + $inside}]
      puts $report [format "%s %-10s pin %.3f  inside %.3f  sum %.3f  against flop mean %+.3f" \
        $corner [get_full_name $inst] $pin_time $inside $total [expr {$total - $flop_mean}]]
    }
  }
}
close $report
puts [exec cat [file join $::env(REPORTS_DIR) clock_$stage.txt]]
