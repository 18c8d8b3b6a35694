# reads pin_order.txt into a dict of edge and bit names, in order
proc read_pin_order {file_name} {
  set order [dict create north {} west {} south {}]
  set file [open $file_name]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2} {
      error "$file_name:$number: expected an edge and a port, got '$line'"
    }
    lassign $line edge name
    if {![dict exists $order $edge]} {
      error "$file_name:$number: unknown edge $edge"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus low high]} {
      if {$low > $high} {
        error "$file_name:$number: bits of $bus must ascend"
      }
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict lappend order $edge "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $name]} {
      dict lappend order $edge $name
    } else {
      error "$file_name:$number: cannot read port '$name'"
    }
  }
  close $file

  set seen {}
  dict for {edge names} $order {
    foreach name $names {
      if {[dict exists $seen $name]} {
        error "$file_name: $name is listed twice"
      }
      dict set seen $name $edge
    }
  }
  return $order
}
