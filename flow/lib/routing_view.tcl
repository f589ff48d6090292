# tclsh flow/lib/routing_view.tcl ABSTRACT.lef OUT.lef LAYER...
# Global routing copies a block's obstructions on the layer below the top routing layer onto the
# top routing layer, and halves that layer's capacity above them. Over the lanes that closed
# TopMetal1 wherever a lane has Metal5 metal. The top's copy of the lane abstract therefore keeps
# no obstruction on the layers named here, and the top blocks those layers over the lanes with
# obstructions of its own (flow/timc/route_prepare.tcl).
lassign $argv source target
set layers [lrange $argv 2 end]
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set in_obs 0
set skipping 0
set dropped 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && $word eq "LAYER"} {
    set skipping [expr {[lindex $line 1] in $layers}]
  }
  if {$skipping} {
    if {$word eq "RECT"} {
      incr dropped
    }
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts stderr "no obstruction on $layers in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "dropped $dropped obstruction shapes on $layers from $source"
