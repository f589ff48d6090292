source $::env(FLOORPLAN_LIB)
source $::env(SCAN_LIB)

# scan flops go in before the power grid, which scan_replace does not survive on this kit
scan_swap

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [dbu_to_micron [$die xMax]]
set die_height [dbu_to_micron [$die yMax]]
set core_south [dbu_to_micron [$core yMin]]
set core_west [dbu_to_micron [$core xMin]]
set core_east [dbu_to_micron [$core xMax]]
set core_north [dbu_to_micron [$core yMax]]

# Lanes in two rows of two above the top strip. The west column stands at R0 and the east
# column is mirrored, so that every lane's pins lie next to the centre line. Lane 3 is
# south-west and lane 0 south-east, which puts the output groups in the order of the pins.
set lanes [insts_of_master timc_lane]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] lanes"
}
set lane_width [dbu_to_micron [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [dbu_to_micron [[[lindex $lanes 0] getMaster] getHeight]]
set west_x $core_west
set east_x [expr {$core_east - $lane_width}]
set north_y [expr {$core_north - $lane_height}]
set south_y [expr {$north_y - $::env(BLOCK_CHANNEL) - $lane_height}]
set strip_north $south_y
set places [dict create \
  3 [list $west_x $south_y R0] 2 [list $west_x $north_y R0] \
  0 [list $east_x $south_y MY] 1 [list $east_x $north_y MY]]
foreach lane $lanes {
  if {![regexp {([0-3])} [$lane getName] -> index] || ![dict exists $places $index]} {
    error "no lane number in the instance name [$lane getName]"
  }
  lassign [dict get $places $index] x y orient
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient
  $lane setPlacementStatus FIRM
  dict unset places $index
}

# The channels between the lanes carry the north lanes' wires, and a cell there reaches the strip
# only through the centre channel or over a south lane on TopMetal1. Global placement keeps out
# of them, while diodes and repair buffers may still be legalized into them.
set channel [keep_out $core_west [expr {$south_y + $lane_height}] $core_east $north_y]
$channel setSoft
set channel [keep_out [expr {$west_x + $lane_width}] $south_y $east_x $core_north]
$channel setSoft

# PHY at the middle of the south edge, with room below it for the straight adc_* routes.
# Its keep-out takes no cells on the north, east and west sides.
set phy [only_inst_of_master adc_phy]
set phy_width [dbu_to_micron [[$phy getMaster] getWidth]]
set phy_height [dbu_to_micron [[$phy getMaster] getHeight]]
set phy_x [snap_down [expr {($die_width - $phy_width) / 2}] 0.48]
set phy_y [expr {$core_south + 2 * 3.78}]
place_macro -macro_name [$phy getName] -location [list $phy_x $phy_y] -orientation R0
$phy setPlacementStatus FIRM
set phy_box [$phy getBBox]
set phy_x [dbu_to_micron [$phy_box xMin]]
set keep_out $::env(PHY_KEEP_OUT)
keep_out [expr {$phy_x - $keep_out}] $core_south \
  [expr {[dbu_to_micron [$phy_box xMax]] + $keep_out}] [expr {[dbu_to_micron [$phy_box yMax]] + $keep_out}]

# Routing between the hub and the strip beside the PHY turns round the keep-out's northern
# corners, and detailed routing left nearly all its violations within 30 um of them, among cells
# placed up to the corner (runs/top-route.rst). PHY_CORNER_MARGIN gives the half-width and
# half-height (um) of a box round each corner that takes no cells.
if {[info exists ::env(PHY_CORNER_MARGIN)] && $::env(PHY_CORNER_MARGIN) ne ""} {
  lassign $::env(PHY_CORNER_MARGIN) half_width half_height
  set corner_y [expr {[dbu_to_micron [$phy_box yMax]] + $keep_out}]
  foreach corner_x [list [expr {$phy_x - $keep_out}] [expr {[dbu_to_micron [$phy_box xMax]] + $keep_out}]] {
    keep_out [expr {$corner_x - $half_width}] [expr {$corner_y - $half_height}] \
      [expr {$corner_x + $half_width}] [expr {$corner_y + $half_height}]
  }
}

# The profile table sits in the east part of the strip near the cfg and rbk pins, unrotated so
# that its pins face the configuration logic below it. A channel above it keeps lane 0's pins
# reachable. Placing puts its pins on tracks, which can move it by up to a track, so it starts a
# site in from the core's edge.
set halo $::env(MACRO_HALO)
set profile [only_inst_of_master RM_IHPSG13_1P_64x64_c2_bm_bist]
set profile_width [dbu_to_micron [[$profile getMaster] getWidth]]
set profile_height [dbu_to_micron [[$profile getMaster] getHeight]]
set profile_x [snap_down [expr {$core_east - $profile_width - 0.48}] 0.48]
set profile_y [expr {$strip_north - 60 - $profile_height}]
place_macro -macro_name [$profile getName] -location [list $profile_x $profile_y] -orientation R0
$profile setPlacementStatus FIRM
set profile_box [$profile getBBox]
if {[$profile_box xMax] > [$core xMax]} {
  error "[$profile getName] stands outside the core after placing"
}
keep_out [expr {[dbu_to_micron [$profile_box xMin]] - $halo}] [expr {[dbu_to_micron [$profile_box yMin]] - $halo}] \
  $core_east [expr {[dbu_to_micron [$profile_box yMax]] + $halo}]

# Pins on the south edge. adc_data and adc_clk stand right below the PHY's own pins. The
# outputs of lanes 3 and 2 come west of the PHY, those of lanes 1 and 0 east of it, each
# lane's bits I0, Q0, I1, Q1 and so on, then out_valid, configuration, readback and scan.
set pitch 4.8
foreach pin [$phy getITerms] {
  set name [[$pin getMTerm] getName]
  if {![string match adc_* $name]} {
    continue
  }
  set box [$pin getBBox]
  set x [dbu_to_micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer Metal4 -location [list $x 0.5] -pin_size {0.26 1.0} -force_to_die_boundary

  # the analog pins run straight to the PHY's own, so no port buffer or repair touches them
  [$pin getNet] setDoNotTouch 1
}

set west [concat \
  [interleave [bus_bits out_i3] [bus_bits out_q3]] \
  [interleave [bus_bits out_i2] [bus_bits out_q2]] \
  rst_n clk]
set west_end [expr {$phy_x - $keep_out - 10}]
place_south_pins $west Metal4 [snap_down [expr {$west_end - ([llength $west] - 1) * $pitch}] 0.48] $pitch

set east [concat \
  [interleave [bus_bits out_i1] [bus_bits out_q1]] \
  [interleave [bus_bits out_i0] [bus_bits out_q0]] \
  out_valid [bus_bits cfg_data] cfg_valid cfg_ready \
  [bus_bits rbk_data] rbk_valid rbk_ready \
  scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]
set east_start [snap_up [expr {$phy_x + $phy_width + $keep_out + 10}] 0.48]
set east_end [place_south_pins $east Metal4 $east_start $pitch]
if {$east_end > $core_east} {
  error "the east pin group runs past the die to x $east_end"
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] top ports have a pin"
}
