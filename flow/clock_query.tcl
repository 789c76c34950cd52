# CLOCK ARRIVALS
# The arrival of a clock's rising edge at a pin in one corner, midway between
# the early and late paths, in ps. Path iterators read stale arrivals after
# an edit, so the search is brought up to date first.
proc clock_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated $clock arrival at $pin_name in corner $corner"
  }
  return [expr {[sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]}]
}
