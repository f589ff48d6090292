source $::env(FLOORPLAN_LIB)

# the layer settings are read at the floorplan only, so they are applied again for routing
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [$block getTech]

# Over the profile SRAM, Metal2 and Metal3 are its own and Metal4 carries its upright supply pins
# between the grid's Metal5 straps, so a net across it cannot leave Metal4 and Metal5 there. On the
# route of v7 (runs/top-route.rst) detailed routing left 85 shorts and spacing violations over it,
# on nets from cells south of it to the channel north of it that the global route had put on
# Metal4 there. SRAM_ROUTE_ADJUSTMENT (layer and share of capacity held back, in pairs) holds
# those layers back over each SRAM.
if {[info exists ::env(SRAM_ROUTE_ADJUSTMENT)] && $::env(SRAM_ROUTE_ADJUSTMENT) ne ""} {
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
    foreach {layer share} $::env(SRAM_ROUTE_ADJUSTMENT) {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $share
    }
    utl::info FLW 968 "[$inst getName]: $::env(SRAM_ROUTE_ADJUSTMENT) held back over $area"
  }
}

# Only the TopMetal2 grid may cross the PHY's keep-out, so its west and east bands are blocked on
# every signal layer. The north band keeps the upright Metal2 and Metal4 tracks, which lead only
# to the PHY's own pins on its north edge. The PHY's abstract blocks the area above it.
set phy [only_inst_of_master adc_phy]
set phy_box [$phy getBBox]
set keep_out [micron_to_dbu $::env(PHY_KEEP_OUT)]
set south [[$block getDieArea] yMin]
set west [expr {[$phy_box xMin] - $keep_out}]
set east [expr {[$phy_box xMax] + $keep_out}]
set north [expr {[$phy_box yMax] + $keep_out}]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $lowest || $level > $highest} {
    continue
  }
  set bands [list [list $west $south [$phy_box xMin] $north] [list [$phy_box xMax] $south $east $north]]
  if {[$layer getDirection] eq "HORIZONTAL" || $level == $highest} {
    lappend bands [list [$phy_box xMin] [$phy_box yMax] [$phy_box xMax] $north]
  }
  foreach band $bands {
    odb::dbObstruction_create $block $layer {*}$band
    incr blocked
  }
}
utl::info FLW 960 "$blocked routing obstructions around the PHY"

# Signals cross the lanes on TopMetal1 alone, between the lanes' straps. The layers below belong
# to the lanes' own routing, which the top's copy of the lane abstract leaves out
# (flow/lib/routing_view.tcl), so they are blocked over each lane. Below the tops of the lane's
# pins, which stand on Metal4 at the south edge and are reached from outside the lane, Metal4 is
# open only over each pin and PIN_LANE_MARGIN either side of it: the lane's own Metal4 runs beside
# its pins there, and a top wire along the edge touched it (sign-off LVS at (1955.52, 1225.14) um).
# With 0.25 um a top wire keeps the layer's spacing of 0.21 um to the lane's wire 0.46 um from the
# pin, and a wire centred on the pin keeps it to the obstruction.
set pin_layer [$tech findLayer Metal4]
set pin_margin [micron_to_dbu 0.25]
foreach lane [insts_of_master timc_lane] {
  set box [$lane getBBox]
  set pin_top [$box yMin]
  set openings {}
  foreach pin [$lane getITerms] {
    foreach geometry [$pin getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $pin_layer} {
        set pin_top [expr {max($pin_top, [$rect yMax])}]
        lappend openings [list [expr {[$rect xMin] - $pin_margin}] [expr {[$rect xMax] + $pin_margin}]]
      }
    }
  }
  if {$pin_top == [$box yMin]} {
    error "[$lane getName] shows no pin on Metal4"
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < $lowest || $level >= [[$tech findLayer TopMetal1] getRoutingLevel]} {
      continue
    }
    set bottom [expr {$layer eq $pin_layer ? $pin_top : [$box yMin]}]
    odb::dbObstruction_create $block $layer [$box xMin] $bottom [$box xMax] [$box yMax]
  }
  set x [$box xMin]
  set pieces 0
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening from to
    if {$from > $x} {
      odb::dbObstruction_create $block $pin_layer $x [$box yMin] $from $pin_top
      incr pieces
    }
    set x [expr {max($x, $to)}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $pin_layer $x [$box yMin] [$box xMax] $pin_top
    incr pieces
  }
  utl::info FLW 962 "[$lane getName]: Metal4 open at [llength $openings] pins below $pin_top dbu, $pieces obstructions between them"
}

# Where global routing overflows, it drops the tree's non-default rules one net at a time and
# starts its passes again, which took longer than routing itself. The rules go beforehand.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The flow's incremental passes after the first one take no arguments from the settings, so
# they would stop on the congestion that the first pass was allowed to leave.
if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands ::global_route_congested] eq ""} {
  rename ::global_route ::global_route_congested
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_congested {*}$args]
  }
}

# The lane's abstract carries no antenna figures, so the router sees neither the gates behind
# its inputs nor the drivers behind its outputs. A diode goes beside every top gate that a lane
# output drives, and beside every lane input pin on the top's side.
set diodes 0
proc add_diode {net x y index} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] "lane_antenna_$index"]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach lane [insts_of_master timc_lane] {
  set lane_box [$lane getBBox]
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $net $x $y $diodes
          incr diodes
        }
      }
    } elseif {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "clk"} {
      set pin_box [$pin getBBox]
      add_diode $net [$pin_box xMin] [expr {[$lane_box yMin] - [micron_to_dbu 4.0]}] $diodes
      incr diodes
    }
  }
}
utl::info FLW 961 "$diodes antenna diodes on the lanes' nets"

global_connect
detailed_placement
check_placement -verbose

# The platform's estimate puts 0.086 fF/um on Metal5, half of what extraction finds there: fitted
# over the nets of the routed top (tests/layer_cap_fit.py on the route of runs/top-route.rst, the
# kit's nominal rules), the layers carry 0.156, 0.206, 0.157, 0.197 and 0.122 fF/um on Metal2 to
# TopMetal1, and nets above 60 fF came out of detailed routing with 1.38 to 1.45 times their
# estimated wire load. Repair on the global route takes the fitted figures (GRT_LAYER_RC: layer,
# kohm/um and pF/um in threes). set_layer_rc without a resistance sets it to zero, so each layer
# repeats the platform's resistance (the technology LEF's for TopMetal1).
if {[info exists ::env(GRT_LAYER_RC)] && $::env(GRT_LAYER_RC) ne ""} {
  foreach {layer resistance capacitance} $::env(GRT_LAYER_RC) {
    if {[$tech findLayer $layer] eq "NULL" || $capacitance eq ""} {
      utl::error FLW 966 "GRT_LAYER_RC: cannot read '$layer $resistance $capacitance'"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  report_layer_rc
  utl::info FLW 967 "layer resistance and capacitance for the global route's estimate: $::env(GRT_LAYER_RC)"
}

# Setup is repaired on the global route with a margin, since the extracted route reads slower:
# on the route of runs/top-route.rst the repair left -0.177 ns on global-route parasitics and the
# extraction after detailed routing read -1.16 ns, most of it on nets whose detours the estimate
# takes short. Only this stage takes the margin.
if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
  utl::info FLW 963 "setup repair on the global route with a margin of $::env(SETUP_SLACK_MARGIN) ns"
}
