# ----------------------------------------------------------------------
# layout_hooks.tcl
# Layout tool commands that the flow calls by name
# ----------------------------------------------------------------------
# The layout scripts under flow/ keep to OpenROAD's commands. The few
# steps that need this layout tool's own commands or options call the
# procedures below, so another tool changes this file alone.

# ======================================================================
# Trial edits
# ======================================================================

proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}

# ======================================================================
# Hold repair
# ======================================================================

# Pads only the ends that miss the aim. Without the option the repair
# also keeps slack in hand at ends that meet it narrowly.
set HOLD_REPAIR_OPTIONS {-hold_missed_only}

proc repair_hold_timing {aim} {
  repair_timing -hold -hold_margin $aim {*}$::HOLD_REPAIR_OPTIONS
}

# ======================================================================
# Repair on extracted wires
# ======================================================================

# Repairs setup, hold and limits on extracted parasitics, routes the
# changes and extracts again, and undoes a round that makes timing worse
proc repair_extracted {rules setup_aim hold_aim} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_aim -hold_margin $hold_aim -hold_args $::HOLD_REPAIR_OPTIONS
}
