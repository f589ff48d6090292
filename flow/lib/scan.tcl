proc scan_block {} {
  return [ord::get_db_block]
}

# net that a port drives inside the block, behind its input buffer if it has one
proc port_inner_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# every flop becomes its scan twin, with its enable on scan_en; the chains are stitched after placement
proc scan_swap {} {
  set_dft_config -max_chains $::env(SCAN_CHAINS)
  scan_replace

  set enable [port_inner_net scan_en]
  set count 0
  foreach inst [scan_flops] {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr count
  }
  if {$count == 0} {
    error "no flop was swapped to a scan flop"
  }
  utl::info FLW 901 "scan: $count flops swapped, enables on [$enable getName]"
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# flops of one strip in a U: up the west half, down the east half, so both ends lie near the south edge
proc u_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lrange $by_x 0 [expr {$half - 1}]]
  set down [lrange $by_x $half end]
  set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $up]
  set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $down]
  return [concat $up $down]
}

# Flops of one strip in a U of serpentines: the west half in rows from south to north, each row
# walked the other way from the one before, then the east half from north to south. The rows are
# about as tall as the spacing that makes a link's sideways and upright steps equal, so that a
# link spans a few flops' pitch. A walk that sorts a half by y alone jumps across the whole half at
# every link, which on the top sent 547 scan nets across its centre line and 220 of them around the
# PHY's keep-out (runs/top-route.rst).
proc snake_rows {flops north_first} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [inst_x $flop]
    lappend ys [inst_y $flop]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $south)}]
  set row_height [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {([inst_y $flop] - $south) / $row_height}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$north_first} {
    set order [lreverse $order]
  }
  set walk {}
  set eastward 1
  foreach row $order {
    set members [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    set walk [concat $walk $members]
    set eastward [expr {!$eastward}]
  }
  return $walk
}

proc snake_u_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [snake_rows [lrange $by_x 0 [expr {$half - 1}]] 0]
  set down [snake_rows [lrange $by_x $half end] 1]
  return [concat $up $down]
}

# SCAN_ORDER names the walk inside each chain's strip: u (sorted by y in each half) or snake
proc chain_order {flops} {
  set order u
  if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
    set order $::env(SCAN_ORDER)
  }
  switch -- $order {
    u {return [u_order $flops]}
    snake {return [snake_u_order $flops]}
    default {error "unknown SCAN_ORDER $order"}
  }
}

# A chain's last flop drives its scan output pin, so the U is walked the other way round when
# its start lies nearer that pin.
proc end_near_pin {chain name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return $chain
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set to_first [expr {abs([inst_x $first] - $x) + abs([inst_y $first] - $y)}]
  set to_last [expr {abs([inst_x $last] - $x) + abs([inst_y $last] - $y)}]
  if {$to_first < $to_last} {
    return [lreverse $chain]
  }
  return $chain
}

# the scan output must not come from a synchronizer's first stage, so such a flop moves off the end
proc move_off_end {chain pattern} {
  if {$pattern eq ""} {
    return $chain
  }
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain matches $pattern"
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $keep]
}

# a tie cell whose net lost its last load goes with it
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return
  }
  set inst [[lindex $pins 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# the RTL ties the scan outputs low; each is driven from its chain's last flop through a buffer at the pin
proc connect_scan_out {name flop} {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set out_net [$bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $name]
    $bterm connect $out_net
  }

  set q_pin [$flop findITerm Q]
  set q_net [$q_pin getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$flop getName]_q"]
    $q_pin connect $q_net
  }

  foreach pin [$out_net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $q_net
      remove_idle_tie $old
      return
    }
    $pin disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[string map {[ _ ] {}} $name]"]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $out_net
}

# chains by location: the die is cut into one strip per chain from west to east, each walked as a U.
# bits names the scan_in and scan_out bit of each chain.
proc scan_stitch {bits {not_last ""}} {
  set chains [llength $bits]
  set flops [scan_flops]
  if {[llength $flops] < $chains} {
    error "[llength $flops] scan flops for $chains chains"
  }
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set size [expr {int(ceil(double([llength $by_x]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set members [chain_order [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
    set members [end_near_pin $members "scan_out\[$bit\]"]
    set members [move_off_end $members $not_last]

    set previous [port_inner_net "scan_in\[$bit\]"]
    foreach flop $members {
      set pin [$flop findITerm SCD]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set q_pin [$flop findITerm Q]
      set previous [$q_pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [scan_block] "[$flop getName]_q"]
        $q_pin connect $previous
      }
    }
    connect_scan_out "scan_out\[$bit\]" [lindex $members end]
    utl::info FLW 902 "scan: chain $bit has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  global_connect
}
