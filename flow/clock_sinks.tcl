# ----------------------------------------------------------------------
# clock_sinks.tcl
# Clock arrivals at registers and schedule groups
# ----------------------------------------------------------------------
# Procedures shared by the clock tree stage and the clock report. An
# arrival is that of the rising clock edge, midway between its early and
# late values in one corner, in ps.

proc clock_arrival_at {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of each schedule group, from CLOCK_SCHEDULE
proc schedule_group_pins {group} {
  foreach {name offset patterns} $::CLOCK_SCHEDULE {
    if {$name eq $group} {
      return [get_pins $patterns]
    }
  }
  error "no schedule group $group"
}

proc schedule_group_offset {group} {
  foreach {name offset patterns} $::CLOCK_SCHEDULE {
    if {$name eq $group} {
      return $offset
    }
  }
  error "no schedule group $group"
}

# Clock pins of the edge-triggered registers of a clock that no group of
# the schedule holds; macros are left out.
proc unscheduled_register_pins {clock} {
  set scheduled {}
  foreach {name offset patterns} $::CLOCK_SCHEDULE {
    foreach pin [get_pins $patterns] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $scheduled [get_full_name $pin]]} continue
    if {[get_property [$pin instance] is_macro]} continue
    lappend pins $pin
  }
  return $pins
}

# {count mean min max} of the arrivals at the pins
proc arrival_spread {pins corner clock} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival_at $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
