# Antenna repair on the global route with a margin on the ratio (ANTENNA_GRT_MARGIN, % below the
# rule; 20 unless set), because the detailed route comes out longer than its guides. With
# ANTENNA_GRT_DIODES_ONLY = 1 every net over the bar gets diodes and no layer jumpers, since the
# detailed router need not keep a jumper's layer change.
set margin 20
if {[info exists ::env(ANTENNA_GRT_MARGIN)] && $::env(ANTENNA_GRT_MARGIN) ne ""} {
  set margin $::env(ANTENNA_GRT_MARGIN)
}
set mode {}
if {[info exists ::env(ANTENNA_GRT_DIODES_ONLY)] && $::env(ANTENNA_GRT_DIODES_ONLY) eq "1"} {
  set mode -diode_only
}
repair_antennas -iterations 5 -ratio_margin $margin {*}$mode
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]
