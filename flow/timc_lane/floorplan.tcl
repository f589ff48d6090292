source $::env(FLOORPLAN_LIB)
source $::env(SCAN_LIB)

# scan flops go in before the power grid, which scan_replace does not survive on this kit
scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [dbu_to_micron [$core xMin]]
set core_east [dbu_to_micron [$core xMax]]
set core_north [dbu_to_micron [$core yMax]]
set die_width [dbu_to_micron [[$block getDieArea] xMax]]
set halo $::env(MACRO_HALO)

# SRAMs on the north edge, unrotated so that their bottom-edge pins face the logic.
# The state SRAM takes the west corner and the NCO table the east corner, above the pins.
set state_sram [only_inst_of_master RM_IHPSG13_1P_256x48_c2_bm_bist]
set nco_sram [only_inst_of_master RM_IHPSG13_1P_256x32_c2_bm_bist]
set nco_width [dbu_to_micron [[$nco_sram getMaster] getWidth]]

# placing puts the macro's pins on tracks, which can move it by up to a track, so the east one
# starts a site further in
foreach {sram x} [list $state_sram $core_west $nco_sram [expr {$core_east - $nco_width - 0.48}]] {
  set height [dbu_to_micron [[$sram getMaster] getHeight]]
  set width [dbu_to_micron [[$sram getMaster] getWidth]]
  set x [snap_down $x 0.48]
  set y [expr {$core_north - $height}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
  $sram setPlacementStatus FIRM

  # halo on the three sides that face the logic, around where the placer put the pins on tracks
  set box [$sram getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    error "[$sram getName] stands outside the core after placing"
  }
  keep_out [expr {max($core_west, [dbu_to_micron [$box xMin]] - $halo)}] [expr {[dbu_to_micron [$box yMin]] - $halo}] \
    [expr {min($core_east, [dbu_to_micron [$box xMax]] + $halo)}] $core_north
}

# Pins along the whole south edge, grouped by function from the west end to the clock at the
# east end, which lies next to the block's centre line and the top's hub. The corrected sample
# feeds the top's pair adders, and the sample and its quadrature and slope estimates come from
# the registers beside the PHY, so those groups stand nearest the hub. The scan chains fill the west and the east half of the lane,
# so each chain's ports stand at its own end of the edge. The east column is mirrored. The north
# lanes' wires cross the south lanes on TopMetal1 alone, so spreading the pins over the edge
# spreads those wires over all of its free tracks (runs/top-route.rst).
set pins [concat \
  rst_n [bus_bits lane_index] scan_en test_mode {scan_in[0]} {scan_out[0]} \
  ctl_req ctl_write [bus_bits ctl_addr] [bus_bits ctl_wdata] \
  [bus_bits ctl_rdata] ctl_ack ctl_init_done \
  err_sign_i err_sign_q err_update prf_apply \
  smp_valid [bus_bits smp_data] [bus_bits qdr_q] [bus_bits qdr_p] \
  [interleave [bus_bits cor_i] [bus_bits cor_q]] cor_valid \
  {scan_in[1]} {scan_out[1]} clk]
set pins_west [snap_up 10 0.48]
set pins_east [expr {$die_width - 10}]
set pitch [snap_down [expr {($pins_east - $pins_west) / ([llength $pins] - 1)}] 0.48]
if {$pitch < 0.96} {
  error "[llength $pins] pins leave a pitch of $pitch um on the south edge"
}

# the pitch is whole tracks, so the span falls short of the edge by up to a track a pin,
# which is split between both ends
set spare [expr {$pins_east - $pins_west - $pitch * ([llength $pins] - 1)}]
set pins_west [snap_down [expr {$pins_west + $spare / 2.0}] 0.48]
place_south_pins $pins Metal4 $pins_west $pitch
utl::info FLW 911 "pins: [llength $pins] on Metal4 from x $pins_west at $pitch um"

set placed [llength [$block getBTerms]]
if {$placed != [llength $pins]} {
  error "the lane has $placed ports, and the pin list names [llength $pins]"
}
