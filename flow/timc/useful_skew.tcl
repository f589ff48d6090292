# Useful skew for the ECO (sourced by flow/timc/eco.tcl when ECO_USEFUL_SKEW is set).
#
# On the second round's sign-off run the setup miss (-0.363 ns at the slow corner, 27 endpoints)
# is the logic and wire of the top's interpolators and estimates, not clock skew: launch and
# capture flops of the failing paths lie within 0.14 ns of each other on the tree, while the
# paths that leave the failing flops have 0.33 to 5.3 ns of setup slack at the slow corner, and
# their data inputs 0.31 to 1.18 ns and their scan inputs 0.18 to 0.39 ns of hold slack at the
# fast corner (runs/top-adapt-route.rst, Useful skew). So a failing flop can take its clock
# later: a delay cell between its leaf net and its clock pin moves its capture edge by the cell's
# delay, and what leaves the flop loses as much.
#
# Each endpoint below ECO_SKEW_TARGET (ns) of setup slack is a flop's data input whose flop is tried
# with the delay cells from the smallest up. A cell is kept when the paths that leave the flop keep
# ECO_SKEW_MARGIN (ns) of setup slack and its data input keeps as much hold slack, both at the
# worst corner; the first kept cell that brings the endpoint to the target stays, else the largest
# that was kept. The target lies above 0, since the routing after the ECO moves slack by some
# hundredths of a ns: the third round's first start, with a target of 0, left an endpoint that it
# had not touched at -0.019 ns. Every figure is measured in the session after the
# cell is in, on the round's extracted parasitics; the new clock net has none, and the detailed
# placement after it puts the cell beside its flop. The scan input's hold is left to the hold repair
# that follows, which buffers the scan path where the later capture edge needs it.

proc skew_masters {} {
  set masters {}
  foreach name {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 960 "useful skew: no master $name"
    }
    lappend masters $master
  }
  return $masters
}

proc skew_slack {pin kind} {
  set value [get_property [get_pins $pin] $kind]
  if {$value eq "" || $value eq "INF"} {
    return 1e30
  }
  return $value
}

# the flop's clock pin moves onto a delay cell that the leaf net drives
proc skew_insert {inst master name} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$cell findITerm X] connect $net
  [$cell findITerm A] connect $leaf
  return [list $cell $net $leaf]
}

proc skew_remove {inst entry} {
  lassign $entry cell net leaf
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $clock_pin connect $leaf
}

proc useful_skew {} {
  set block [ord::get_db_block]
  set margin [expr {[env_var_exists_and_non_empty ECO_SKEW_MARGIN] ? $::env(ECO_SKEW_MARGIN) : 0.05}]
  set target [expr {[env_var_exists_and_non_empty ECO_SKEW_TARGET] ? $::env(ECO_SKEW_TARGET) : 0.0}]
  set masters [skew_masters]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  utl::info FLW 961 "useful skew: [llength $endpoints] endpoints below $target ns of setup slack"
  set skewed [dict create]
  set index 0
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set inst ""
    if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "D"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      utl::info FLW 962 "useful skew: $endpoint is no flop's data input, left"
      continue
    }
    set name [$inst getName]
    set cell [get_cells -of_objects $pin]
    set output [get_full_name $cell]/Q
    if {[dict exists $skewed $name]} {
      continue
    }
    set before [skew_slack $endpoint slack_max]
    if {$before >= $target} {
      continue
    }
    # each delay cell in turn, measured and taken out again
    set choice ""
    foreach master $masters {
      set entry [skew_insert $inst $master skew_trial]
      set figures [list $master [skew_slack $endpoint slack_max] [skew_slack $output slack_max] [skew_slack $endpoint slack_min]]
      skew_remove $inst $entry
      lassign $figures - setup leaving hold
      if {$leaving < $margin || $hold < $margin || $setup <= $before} {
        break
      }
      set choice $figures
      if {$setup >= $target} {
        break
      }
    }
    if {$choice eq ""} {
      utl::info FLW 965 [format "useful skew: %s stays at %.3f ns, no delay cell fits" $name $before]
      continue
    }
    lassign $choice master setup leaving hold
    # a later round numbers its cells after those of the rounds before
    while {[$block findInst skew_[incr index]] ne "NULL" || [$block findNet skew_${index}_net] ne "NULL"} {}
    dict set skewed $name [skew_insert $inst $master skew_$index]
    utl::info FLW 966 [format "useful skew: %s behind %s: setup %.3f -> %.3f ns, leaving %.3f ns, hold %.3f ns" \
      $name [$master getName] $before $setup $leaving $hold]
  }
  utl::info FLW 967 "useful skew: [dict size $skewed] flops take their clock through a delay cell"
  # the leaf nets and the new clock nets are routed again
  set ::skew_nets {}
  dict for {name entry} $skewed {
    lassign $entry cell net leaf
    foreach routed [list $leaf $net] {
      if {[$routed getWire] ne "NULL"} {
        odb::dbWire_destroy [$routed getWire]
      }
      lappend ::skew_nets $routed
    }
  }
  global_connect
}

useful_skew
