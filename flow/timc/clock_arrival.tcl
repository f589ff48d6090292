# clock arrival at the top's sinks and the macros' Liberty insertion, for the clock report and the ECO

source [file join $::env(TIMC_ROOT) flow/lib/liberty_insertion.tcl]

# mean of the min and max clock tree paths of a macro's clock pin in the corner's Liberty, 0 for a
# macro whose view gives none (the SRAMs)
proc internal_insertion {master pin corner} {
  set values [liberty_clock_tree_paths $::env([string toupper $corner]_LIB_FILES) $master $pin]
  if {[llength $values] == 2} {
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  return 0.0
}

# rising clock arrival at a pin in ns, midway between early and late
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# mean clock arrival (ns) at the top's own flops at a corner
proc flop_mean_arrival {corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at the flops at the $corner corner"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# clock arrival (ns) inside each instance of a macro, its pin's arrival and the insertion that its
# Liberty gives, averaged over the instances
proc macro_mean_arrival {pattern pin corner} {
  set times {}
  foreach inst [get_cells -filter "ref_name=~$pattern"] {
    set time [arrival [get_pins [get_full_name $inst]/$pin] $corner]
    if {$time eq ""} {
      error "no clock arrival at [get_full_name $inst]/$pin at the $corner corner"
    }
    lappend times [expr {$time + [internal_insertion [get_property $inst ref_name] $pin $corner]}]
  }
  if {[llength $times] == 0} {
    error "no instance of $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
