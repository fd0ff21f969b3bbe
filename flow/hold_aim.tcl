# ----------------------------------------------------------------------
# hold_aim.tcl
# Hold repair towards the aims of flow/settings/cts.tcl
# ----------------------------------------------------------------------
# A pin's clock uncertainty replaces that of its clock, so the SRAM clock
# pins get the clock's own hold uncertainty plus the difference between
# the SRAM aim and the general aim, in both modes, while a repair runs.

proc sram_clock_pins {} {
  set pins {}
  foreach {group offset patterns} $::CLOCK_SCHEDULE {
    foreach pin [get_pins $patterns] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The hold uncertainty of a mode's clock at the SRAM pins, as the
# constraints set it, read back from a path to the first pin
proc mode_hold_uncertainty {scene} {
  set pin [lindex [sram_clock_pins] 0]
  set macro [[[sta::sta_to_db_pin $pin] getInst] getName]
  with_output_to_variable text {report_checks -to [get_cells $macro] -path_delay min -scene $scene -format full}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "hold aim: no hold uncertainty on the paths into $macro at $scene"
  }
  return $uncertainty
}

proc sram_hold_aim_on {} {
  set extra [expr {$::HOLD_MARGIN_SRAM - $::HOLD_MARGIN}]
  set ::hold_aim_base {}
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    set base [mode_hold_uncertainty $scene]
    dict set ::hold_aim_base $mode $base
    set_clock_uncertainty -hold [expr {$base + $extra}] [sram_clock_pins]
    puts [format "Hold aim: SRAM clock pins at %.1f ps of hold uncertainty in %s mode, against %.1f ps" \
      [mode_hold_uncertainty $scene] $mode $base]
  }
  set_mode func
}

proc sram_hold_aim_off {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
  set_mode func
}

# One hold repair towards the aims, with the HB cells freed for it alone
proc repair_hold {} {
  sram_hold_aim_on
  unset_dont_use $::HOLD_CELLS
  repair_hold_timing $::HOLD_MARGIN
  set_dont_use $::HOLD_CELLS
  sram_hold_aim_off
}
