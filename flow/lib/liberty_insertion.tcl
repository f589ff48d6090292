# A macro's internal clock insertion from the text of its Liberty views: the cell_rise values of
# its clock pin's min_clock_tree_path and max_clock_tree_path arcs, in that order, as far as the
# first file that defines the cell gives them (an empty list where it gives neither). Stops with
# an error when no file defines the cell.
proc liberty_clock_tree_paths {libs master pin} {
  foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
      continue
    }
    if {![regexp -indices "pin *\\(\"?$pin\"?\\)" $text found]} {
      return {}
    }
    set chunk [string range $text [lindex $found 0] [expr {[lindex $found 0] + 4000}]]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {[regexp -indices "timing_type *: *$kind" $chunk at] &&
          [regexp {cell_rise *\(scalar\) *\{\s*values *\("([0-9.]+)"} [string range $chunk [lindex $at 0] end] -> value]} {
        lappend values $value
      }
    }
    return $values
  }
  error "no Liberty of $master among: $libs"
}
