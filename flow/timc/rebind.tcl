# The top is routed on a copy of the lane's abstract without its obstructions on Metal2 to
# Metal5 (flow/lib/routing_view.tcl), because global routing takes a block's obstructions on the
# layer below the top routing layer as closing that layer too, and the top blocks those layers
# over the lanes itself, but at the lanes' pins (flow/timc/route_prepare.tcl). The finished
# layout is read again from its DEF into a database whose lane is the lane's own abstract, so that
# the final database, its checks and its views all see the lane's real obstructions.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set swapped 0
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "timc_lane.lef"} {
    set lef $::env(LANE_ABSTRACT)
    incr swapped
  }
  read_lef $lef
}
if {$swapped != 1} {
  utl::error FLW 990 "$swapped lane abstracts among ADDITIONAL_LEFS, not one"
}
read_def [file join $::env(RESULTS_DIR) 6_1_fill.def]

# every signal net of two or more pins keeps its wires
set block [ord::get_db_block]
set unrouted 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 991 "$unrouted of $nets signal nets lost their wires in the DEF"
}
# The ECO's own filler placement leaves some sites empty (on the latest build this session fills
# them with 137 fillers after the first round and 12 after the second), among them two beside
# each other in neighbouring rows, next to
# buffers on nets whose diodes limit_diode_loads had taken out, where sign-off's DRC found an
# NWell notch (NW.b) at (726.24, 207.90) um. Why the ECO's session leaves them has not been read.
# This session reads the layout afresh, and its filler placement fills every empty site.
filler_placement $::env(FILL_CELLS)
# This session has no global connection rules, so the new fillers' supply pins are tied here.
set fillers $::env(FILL_CELLS)
set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supply $type] && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $supply $type]
      incr tied
    }
  }
}
utl::info FLW 998 "$tied supply pins of new fillers tied to VDD and VSS"
set obstructions [llength [[[ord::get_db] findMaster timc_lane] getObstructions]]
utl::info FLW 992 "[llength [$block getInsts]] instances and $nets signal nets on the lane's own abstract ($obstructions obstructions)"
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
