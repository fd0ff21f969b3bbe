# ----------------------------------------------------------------------
# port_buffers.tcl
# Buffers between the ports and their logic
# ----------------------------------------------------------------------

# The buffer of a port (a delay cell of hold repair too), or the port's
# own net where nothing uses it
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    return $net
  }
  set others [$net getITerms]
  if {[llength $others] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[[lindex $others 0] getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [[lindex $others 0] getInst]
    }
  }
  return ""
}

# Signal ports that reach logic without a buffer, clock ports aside
proc unbuffered_ports {clock_ports} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
    if {[port_buffer $bterm] eq ""} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
