# FLAT_CORNER=slow|fast LANE_NETLIST=.. LANE_SPEF=.. [TOP_NETLIST=.. TOP_SPEF=..] sta -no_init -exit tests/flat_timing.tcl

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc finish {} {
  global misses
  if {$misses} {
    puts "flat_timing: $misses misses"
    exit 1
  }
  puts "flat_timing: passed"
  exit 0
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# corner, and the files of each level
set corners {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C phy slow_1p08V_125C}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C phy fast_1p32V_m40C}
}
set corner [setting FLAT_CORNER]
if {![dict exists $corners $corner]} {
  puts stderr "set FLAT_CORNER to slow or fast"
  exit 2
}
set names [dict get $corners $corner]
# The flow and the sign-off command time the cells with the flow's platform copy of the kit's
# Liberty, which differs from the kit's own, and take an SRAM's from there too where the platform
# has one. The kit's cell Liberty gave 0.14 ns less setup slack on the routed lane.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $platform/sg13g2_stdcell_[dict get $names cells].lib]
foreach sram {256x32 256x48 64x64} {
  set name RM_IHPSG13_1P_${sram}_c2_bm_bist_[dict get $names sram].lib
  if {[file readable $platform/$name]} {
    lappend libraries $platform/$name
  } else {
    lappend libraries $kit/sg13g2_sram/lib/$name
  }
}
lappend libraries views/adc_phy_[dict get $names phy].lib

set design timc_lane
set netlists [list [setting LANE_NETLIST]]
set parasitics [list [setting LANE_SPEF]]
if {[setting TOP_NETLIST] ne "" || [setting TOP_SPEF] ne ""} {
  set design timc
  lappend netlists [setting TOP_NETLIST]
  lappend parasitics [setting TOP_SPEF]
}
set constraints constraints/$design/func.sdc
foreach file [list {*}$libraries {*}$netlists {*}$parasitics $constraints] {
  if {$file eq "" || ![file readable $file]} {
    miss "missing input file '$file'"
  }
}
if {$misses} {
  finish
}
puts "     $design at $corner: [join [list {*}$netlists {*}$parasitics] {, }]"

# link
foreach file $libraries {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design $design
set unlinked {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf]} {
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
}
if {[llength $unlinked]} {
  miss "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 4]"
} else {
  pass "$leaves cells linked"
}

# Parasitics, the lane's once for each copy. The top's are read first, because a lane's nets
# at its pins join the top's networks there, which a later read of the top would replace.
set lanes {}
if {$design eq "timc"} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "timc_lane"} {
      lappend lanes [get_full_name $inst]
    }
  }
  set lanes [lsort $lanes]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    miss "lane instances are '$lanes', not u_lane0 to u_lane3"
  }
  read_spef [setting TOP_SPEF]
  foreach lane $lanes {
    read_spef -path $lane [setting LANE_SPEF]
  }
} else {
  read_spef [setting LANE_SPEF]
}

# The constraints read the mean clock arrival at the registers, so clocks are propagated
# before they are read.
set ::clock_tree_built 1
source $constraints

# Drivers of nets without a load, such as the tree's dummy loads, carry no parasitics and
# time nothing, so they are left out of the count.
set limit [setting FLAT_UNANNOTATED 5]
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  miss "unparsed parasitic annotation report"
} else {
  # drivers stand one space in, the loads of a partly annotated driver two spaces
  set bare {}
  set drivers [string range $text 0 [string first "partially unannotated" $text]]
  foreach line [split $drivers "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend bare $name
    } elseif {[$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  set text "[llength $bare] loaded nets without parasitics, $partial partly annotated (at most $limit)"
  if {[llength $bare] + $partial > $limit} {
    miss "$text: [lrange $bare 0 4]"
  } else {
    pass $text
  }
}

# worst and total slack
proc slack_figure {command pattern} {
  set text [sta::redirect_string_begin; eval $command; sta::redirect_string_end]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    miss "unparsed report of '$command': [string trim $text]"
    return ""
  }
  return $value
}
foreach {check side} {setup max hold min} {
  set worst [slack_figure "report_worst_slack -$side -digits 3" "worst slack $side (\\S+)"]
  set total [slack_figure "report_tns -$side -digits 3" "tns $side (\\S+)"]
  if {$worst eq "" || $total eq ""} {
    continue
  }
  # the worst path must agree with the summary, which a pin query earlier in a session can upset
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || abs([get_property $path slack] - $worst) > 0.0015} {
    miss "$check at $corner: the worst path disagrees with WNS $worst"
  }
  puts "FIGURE ${check}_wns_${corner}_ns $worst"
  puts "FIGURE ${check}_tns_${corner}_ns $total"
  set text [format "%s at %s: WNS %.3f ns, TNS %.3f ns" $check $corner $worst $total]
  if {$worst < 0} {
    miss $text
  } else {
    pass $text
  }
  report_checks -path_delay $side -format full_clock_expanded -digits 3
}

# paths across each lane's edge
proc worst_path {side direction pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1 -endpoint_path_count 1] 0]
}
set crossings {}
foreach lane $lanes {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $lane/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk lane_index[0] lane_index[1]}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {check side} {setup max hold min} {
    foreach {way pins} [list into $inputs out_of $outputs] {
      set path [worst_path $side through $pins]
      if {$path eq ""} {
        miss "no $check path [string map {_ { }} $way] $lane"
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        miss "no $check slack [string map {_ { }} $way] $lane"
        continue
      }
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      puts [format "     %s %-8s %s at %s: %.3f ns, %s to %s" $check [string map {_ { }} $way] $lane $corner $slack $from $to]
      dict lappend crossings $check [list $slack $from $to]
    }
  }
}
proc terminal {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}
foreach check [dict keys $crossings] {
  lassign [lindex [lsort -real -index 0 [dict get $crossings $check]] 0] slack from to
  puts "     worst $check path across a lane's edge"
  if {[catch {report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -from [terminal $from] \
         -to [terminal $to] -format full_clock_expanded -digits 3} error]} {
    miss "no report of the worst $check path across a lane's edge: $error"
  }
}

# clock arrival, late edge, at each group of sinks
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    miss "no clock arrival at [get_full_name $pin]"
    return ""
  }
  return $value
}
proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set groups [dict create]
set sinks [dict create]
set srams {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match *lgcp* $master]} {
    continue
  }
  set level $design
  regexp {^(u_lane[0-3])/} [get_full_name $pin] -> level
  set time [arrival $pin]
  if {$time eq ""} {
    continue
  }
  # The PHY's clock pin is judged with its insertion below, and stays out of the flops: counted
  # among them, it gave the top's flops a spread of 2.13 ns at the slow corner, where the flops
  # alone spread 0.94 ns.
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [list [get_full_name $pin] $level $time]
  } elseif {[string match sg13g2_* $master]} {
    dict lappend groups $level $time
    dict lappend sinks $level [list $time [get_full_name $pin] $master]
  }
}
set means [dict create]
dict for {level values} $groups {
  lassign [summary $values] low mean high
  dict set means $level $mean
  puts [format "     clock %s flops at %s: %d sinks, %.3f to %.3f ns, mean %.3f, skew %.3f" \
    $level $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  puts "FIGURE clock_${level}_mean_${corner}_ns [format %.3f $mean]"
  puts "FIGURE clock_${level}_skew_${corner}_ns [format %.3f [expr {$high - $low}]]"
  set ordered [lsort -real -index 0 [dict get $sinks $level]]
  foreach {end sink} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
    puts [format "     clock %s %s sink at %s: %s (%s) at %.3f ns" $level $end $corner {*}[lrange $sink 1 2] [lindex $sink 0]]
  }
}

# Each level's registers at the ports are held near their mean, as sign-off holds them within
# one level: 300 ps for registers and 500 ps where a macro's clock pin is one end. An SRAM may be
# clocked early by any amount, which the plan intends for hold at its inputs.
set register_bar 0.30
set macro_bar 0.50
if {![dict exists $means $design]} {
  miss "no register of $design has a clock arrival"
  finish
}
proc against {what time level early late} {
  global means corner
  set offset [expr {$time - [dict get $means $level]}]
  set text [format "%s at %.3f ns, %+.3f ns from the mean of the %s flops at %s" $what $time $offset $level $corner]
  if {$early ne ""} {
    append text [format " (within %.2f)" $late]
  } else {
    append text [format " (at most %.2f later)" $late]
  }
  if {$offset > $late || ($early ne "" && $offset < -$early)} {
    miss $text
  } else {
    pass $text
  }
}
foreach lane $lanes {
  if {![dict exists $means $lane]} {
    miss "no flop of $lane has a clock arrival"
    continue
  }
  set roots [get_pins -quiet -of_objects [get_nets -quiet $lane/clk] -filter "direction == input"]
  set pin_times [lmap pin $roots {arrival $pin}]
  if {[llength $pin_times] == 0 || "" in $pin_times} {
    miss "no clock arrival at the pin of $lane"
  } else {
    set at_pin [tcl::mathfunc::min {*}$pin_times]
    puts [format "     clock %s pin at %.3f ns, its own tree adds %.3f ns" $lane $at_pin [expr {[dict get $means $lane] - $at_pin}]]
  }
  against "$lane flops" [dict get $means $lane] $design $register_bar $register_bar
}
foreach sram $srams {
  lassign $sram name level time
  against "SRAM $name" $time [expr {[dict exists $means $level] ? $level : $design}] "" $macro_bar
}

# the PHY's own insertion at this corner, which its clock pin does not show: the mean of the
# clock tree path arcs of its Liberty view
if {$design eq "timc"} {
  source flow/lib/liberty_insertion.tcl
  set phy_lib views/adc_phy_[dict get $names phy].lib
  set paths [liberty_clock_tree_paths [list $phy_lib] adc_phy clk]
  set pin [get_pins -quiet u_phy/clk]
  if {[llength $paths] != 2} {
    miss "no min and max clock tree path of adc_phy/clk in $phy_lib"
  } elseif {$pin eq ""} {
    miss "no clock pin u_phy/clk"
  } elseif {[set time [arrival $pin]] eq ""} {
    miss "no clock arrival at u_phy/clk"
  } else {
    set phy_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    against [format "PHY clock pin plus its %.3f ns" $phy_insertion] [expr {$time + $phy_insertion}] $design $macro_bar $macro_bar
  }
}

finish
