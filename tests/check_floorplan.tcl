# CHECK_ODB=PLACED.odb CHECK_CONFIG=flow/LEVEL/config.mk openroad -exit tests/check_floorplan.tcl

if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_CONFIG)]} {
  puts stderr "set CHECK_ODB to the placed database and CHECK_CONFIG to its level's config.mk"
  exit 2
}
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)

# flow settings, as the level's config.mk exports them
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    miss "setting $key is not in the configuration"
    return ""
  }
  return [dict get $settings $key]
}

read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
if {$design ne [setting DESIGN_NAME]} {
  miss "the database holds $design, the configuration [setting DESIGN_NAME]"
}

# routing layers
set expected_layers [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
set allowed_layers [dict create timc_lane {Metal2 Metal5} timc {Metal2 TopMetal1}]
if {![dict exists $allowed_layers $design]} {
  miss "no rules for design $design"
} elseif {$expected_layers ne [dict get $allowed_layers $design]} {
  miss "signal layers $expected_layers, the plan's are [dict get $allowed_layers $design]"
} else {
  pass "signal layers $expected_layers"
}
set top_signal_layer [[[$block getTech] findLayer [lindex $expected_layers 1]] getRoutingLevel]

# macros: found by master, unrotated, flush with the core's north edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [setting MACRO_HALO]
proc covered {x1 y1 x2 y2} {
  global block
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 &&
        [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    miss "macro $name is not fixed"
  }
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  if {$design eq "timc_lane"} {
    if {[$inst getOrient] ne "R0"} {
      miss "SRAM $name is [$inst getOrient], not R0"
    } elseif {abs([$box yMax] - [$core yMax]) > $micron} {
      miss "SRAM $name ends at y [um [$box yMax]], the core's north edge is at [um [$core yMax]]"
    } else {
      pass "SRAM $name unrotated on the north edge"
    }
  }

  # keep-out: a hard blockage that covers the halo on every side facing the core
  set want [list [expr {max([$core xMin], [$box xMin] - $halo * $micron)}] \
    [expr {max([$core yMin], [$box yMin] - $halo * $micron)}] \
    [expr {min([$core xMax], [$box xMax] + $halo * $micron)}] \
    [expr {min([$core yMax], [$box yMax] + $halo * $micron)}]]
  if {[covered {*}$want]} {
    pass "keep-out of $halo um around $name"
  } else {
    miss "no placement blockage covers $halo um around $name"
  }
}
if {$design eq "timc_lane"} {
  set masters [lsort [lmap inst $macros {[$inst getMaster] getName}]]
  if {$masters ne {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}} {
    miss "lane macros are $masters"
  }
}

if {$design eq "timc"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set text [format "block %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
  if {abs($width / $height - 1.5) > 0.01} {
    miss $text
  } else {
    pass $text
  }

  # lanes: two rows of two, the east column mirrored, lane 3 south-west and lane 0 south-east
  set lanes [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "timc_lane" && [regexp {([0-3])} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  if {[dict size $lanes] != 4} {
    miss "found [dict size $lanes] lanes"
  } else {
    set expected {0 {east south MY} 1 {east north MY} 2 {west north R0} 3 {west south R0}}
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set south_top [[[dict get $lanes 3] getBBox] yMax]
    dict for {index want} $expected {
      set inst [dict get $lanes $index]
      set box [$inst getBBox]
      set column [expr {[$box xMax] <= $middle ? "west" : "east"}]
      set row [expr {[$box yMin] >= $south_top ? "north" : "south"}]
      if {[list $column $row [$inst getOrient]] ne $want} {
        miss "lane $index is $column $row [$inst getOrient], the plan has $want"
      }
    }
    set west [[[dict get $lanes 3] getBBox] xMax]
    set east [[[dict get $lanes 0] getBBox] xMin]
    set south [[[dict get $lanes 3] getBBox] yMax]
    set north [[[dict get $lanes 2] getBBox] yMin]
    foreach {what gap} [list "between the columns" [expr {$east - $west}] "between the rows" [expr {$north - $south}]] {
      if {$gap > 40 * $micron || $gap <= 0} {
        miss [format "channel %s is %.2f um" $what [um $gap]]
      } else {
        pass [format "channel %s is %.2f um" $what [um $gap]]
      }
    }
  }

  # PHY at the middle of the south edge, its keep-out clear of cells on three sides
  set phy ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "adc_phy"} {
      set phy $inst
    }
  }
  if {$phy eq ""} {
    miss "no PHY"
  } else {
    set box [$phy getBBox]
    set keep [expr {[setting PHY_KEEP_OUT] * $micron}]
    if {[setting PHY_KEEP_OUT] < 20} {
      miss "PHY keep-out of [setting PHY_KEEP_OUT] um, the specification's is 20"
    }
    if {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > 10 * $micron ||
        [$box yMin] - [$die yMin] > 40 * $micron} {
      miss "the PHY is not at the middle of the south edge"
    }
    if {[covered [expr {[$box xMin] - $keep}] [$box yMin] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]} {
      pass "PHY keep-out of [setting PHY_KEEP_OUT] um on its north, east and west sides"
    } else {
      miss "no placement blockage covers the PHY's keep-out"
    }

    # TopMetal1 of the grid stays off the lanes, the PHY and its keep-out
    set clear [list [list [expr {[$box xMin] - $keep}] [$box yMin] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]]
    foreach inst [dict values $lanes] {
      set area [$inst getBBox]
      lappend clear [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} || [$net getName] eq "VDDPHY"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
            continue
          }
          foreach area $clear {
            lassign $area x1 y1 x2 y2
            if {[$wire xMin] < $x2 && [$wire xMax] > $x1 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
              incr over
            }
          }
        }
      }
    }
    if {$over} {
      miss "$over TopMetal1 supply shapes over a lane, the PHY or its keep-out"
    } else {
      pass "no TopMetal1 supply over a lane, the PHY or its keep-out"
    }

    # VDDPHY: its own pin on the south edge, reaching the PHY's supply pin and nothing else
    set supply [$block findNet VDDPHY]
    set phy_pin [$phy findITerm VDDPHY]
    if {$supply eq "NULL" || [$phy_pin getNet] ne $supply} {
      miss "the PHY's VDDPHY pin is not on net VDDPHY"
    } elseif {[llength [$supply getITerms]] != 1 || [llength [$supply getBTerms]] != 1} {
      miss "VDDPHY reaches [llength [$supply getITerms]] instance pins and [llength [$supply getBTerms]] ports"
    } else {
      set reach [[$phy_pin getBBox] yMax]
      set stray 0
      foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire yMax] > $reach || [$wire yMin] < [$die yMin]} {
            incr stray
          }
        }
      }
      set bpin [lindex [[lindex [$supply getBTerms] 0] getBPins] 0]
      set pin_box [lindex [$bpin getBoxes] 0]
      if {$stray} {
        miss "$stray VDDPHY shapes reach past the PHY's pin"
      } elseif {[$pin_box yMin] != [$die yMin]} {
        miss "the VDDPHY pin is not on the south edge"
      } else {
        pass "VDDPHY enters on the south edge and reaches only the PHY"
      }
    }
  }
}

# no standard cell inside a hard blockage
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside keep-outs"
} else {
  pass "no cell inside a keep-out"
}

# utilization: standard cells, fill and decap aside, over the core less macros and keep-outs
set cell_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set blocked 0.0
set rows [$block getRows]
set free_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row $rows {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
    set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked [expr {$blocked + [um $dx] * [um $dy]}]
    }
  }
}
set free_area [expr {$free_area - $blocked}]
if {$free_area <= 0} {
  miss "no free row area"
} elseif {$design eq "timc_lane"} {
  set utilization [expr {$cell_area / $free_area}]
  set target [setting UTILIZATION_TARGET]
  set growth [setting TREE_REPAIR_GROWTH]
  if {$target != 0.52} {
    miss "utilization target $target, the plan's is 0.52"
  }
  # before the tree, the placed cells must leave room for the tree and repair
  if {$clock_buffers == 0} {
    set low [expr {$target / (1.0 + $growth) - 0.04}]
    set high $target
  } else {
    set low [expr {$target - 0.02}]
    set high [expr {$target + 0.02}]
  }
  set text [format "utilization %.3f (%.0f um2 of cells in %.0f um2 of free rows), between %.3f and %.3f" \
    $utilization $cell_area $free_area $low $high]
  if {$utilization < $low || $utilization > $high} {
    miss $text
  } else {
    pass $text
  }
}

# pins: signals on the south edge, supplies on the top supply layer
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" && $design eq "timc_lane"} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_signal_layer} {
    miss "pin $name on [$layer getName], above the signal layers"
  }
  if {[$box yMin] != [$die yMin]} {
    miss "pin $name is not on the south edge"
    continue
  }
  lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
}
set south [lsort -integer -index 0 $south]
set order [lmap pair $south {lindex $pair 1}]
puts "     [llength $order] signal pins on the south edge"

proc position {name} {
  global order
  return [lsearch -exact $order $name]
}

if {$design eq "timc_lane"} {
  # one pitch from the west end of the edge to its east end
  set west [lindex $south 0 0]
  set east [lindex $south end 0]
  set gaps {}
  for {set index 1} {$index < [llength $south]} {incr index} {
    lappend gaps [expr {[lindex $south $index 0] - [lindex $south [expr {$index - 1}] 0]}]
  }
  set gaps [lsort -integer -unique $gaps]
  set reach [expr {50 * $micron}]
  if {[llength $gaps] != 1} {
    miss "lane pins not at one pitch: gaps from [um [lindex $gaps 0]] to [um [lindex $gaps end]] um"
  } elseif {$west - [$die xMin] > $reach || [$die xMax] - $east > $reach} {
    miss "lane pins span x [um $west] to [um $east], short of the south edge's ends"
  } else {
    pass "lane pins span the south edge at a pitch of [um [lindex $gaps 0]] um"
  }

  # groups from the outer end to the centre line, and the corrected sample bit by bit
  set groups {{ctl_*} {err_* prf_apply} {smp_*} {qdr_*} {cor_*}}
  set previous -1
  set previous_group ""
  foreach group $groups {
    set places {}
    foreach name $order {
      foreach pattern $group {
        if {[string match $pattern $name]} {
          lappend places [position $name]
        }
      }
    }
    if {[llength $places] == 0} {
      miss "no pins of group $group"
      continue
    }
    set first [tcl::mathfunc::min {*}$places]
    set last [tcl::mathfunc::max {*}$places]
    if {$last - $first + 1 != [llength $places]} {
      miss "pins of group $group are not together"
    }
    if {$first < $previous} {
      miss "group $group lies west of group $previous_group"
    }
    set previous $last
    set previous_group $group
  }
  set expected {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend expected "cor_i\[$bit\]" "cor_q\[$bit\]"
  }
  set seen [lsearch -all -inline $order {cor_[iq]*}]
  if {$seen ne $expected} {
    miss "corrected sample pins out of order: [lrange $seen 0 5] ..."
  } else {
    pass "corrected sample pins go I0, Q0, I1, Q1 to Q15"
  }
  if {[lindex $order end] ne "clk"} {
    miss "clk is not the pin nearest the centre line"
  }
  set tm1_area 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          set tm1_area [expr {$tm1_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
      }
    }
  }
  set free_top [expr {1.0 - $tm1_area / ([um [$die dx]] * [um [$die dy]])}]
  set text [format "TopMetal1 %.1f%% free of supply straps" [expr {100 * $free_top}]]
  if {$free_top < 0.75} {
    miss $text
  } else {
    pass $text
  }
}

if {$design eq "timc" && $phy ne ""} {
  set box [$phy getBBox]
  set below 0
  foreach pair $south {
    lassign $pair x name
    if {[string match adc_* $name] && ($x < [$box xMin] || $x > [$box xMax])} {
      miss "pin $name is not below the PHY"
    }
    if {[string match adc_* $name]} {
      incr below
    }
  }
  pass "$below adc pins below the PHY"

  # outputs from west to east: lane 3, lane 2, lane 1, lane 0, then out_valid, each lane I0, Q0, I1 ...
  set expected {}
  foreach lane {3 2 1 0} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend expected "out_i$lane\[$bit\]" "out_q$lane\[$bit\]"
    }
  }
  lappend expected out_valid
  set seen [lsearch -all -inline -regexp $order {^out_}]
  if {$seen ne $expected} {
    miss "output pins out of the range processor's order"
  } else {
    pass "output pins in the range processor's order"
  }
  set phy_west [lsearch -exact $order "adc_data\[0\]"]
  foreach {name side} {out_q2\[15\] west out_i1\[0\] east} {
    set place [lsearch -exact $order $name]
    if {($side eq "west" && $place > $phy_west) || ($side eq "east" && $place < $phy_west)} {
      miss "pin $name is not $side of the PHY"
    }
  }
}

# scan chains: from each scan_in bit through SCD and Q to its scan_out bit
proc follow {net} {
  # loads of a net, through any buffers that placement or repair put on it
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[follow $out]
      }
    } else {
      lappend loads [list pin $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

set chains [setting SCAN_CHAINS]
set chain_bits [setting SCAN_CHAIN_BITS]
if {[llength $chain_bits] != $chains} {
  miss "SCAN_CHAINS $chains and SCAN_CHAIN_BITS $chain_bits disagree"
}
if {$design eq "timc_lane" && $chains != 2} {
  miss "$chains scan chains in the lane, the plan has 2"
}
set stitched 0
foreach bit $chain_bits {
  set start [$block findBTerm "scan_in\[$bit\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    miss "no net on scan_in\[$bit\]"
    continue
  }
  set net [$start getNet]
  set length 0
  set last ""
  set ended ""
  while {$length <= [llength [$block getInsts]]} {
    set next {}
    foreach found [follow $net] {
      lassign $found kind load
      if {$kind eq "port"} {
        if {[string match "scan_out*" [$load getName]]} {
          set ended [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$ended ne "" || [llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "chain from scan_in\[$bit\] forks at [$net getName]"
      break
    }
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$ended ne "scan_out\[$bit\]"} {
    miss "chain from scan_in\[$bit\] ends after $length flops at [expr {$ended eq "" ? "no port" : $ended}]"
    continue
  }
  if {[info exists settings] && [dict exists $settings SCAN_NOT_LAST] && $last ne "" &&
      [string match [dict get $settings SCAN_NOT_LAST] [$last getName]]} {
    miss "chain $bit ends on [$last getName], a synchronizer stage"
  }
  pass "scan chain $bit: $length flops from scan_in\[$bit\] to scan_out\[$bit\]"
  incr stitched $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  } elseif {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    miss "flop [$inst getName] was not swapped for a scan flop"
  }
}
if {$stitched != $flops} {
  miss "chains hold $stitched of $flops scan flops"
} else {
  pass "every one of $flops scan flops is on a chain"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: passed"
