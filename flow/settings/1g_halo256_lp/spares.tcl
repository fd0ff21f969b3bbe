# ----------------------------------------------------------------------
# spares.tcl (low-power level of the one-macro halo derivative)
# The derivative's values
# ----------------------------------------------------------------------
source flow/settings/1g_halo256/[file tail [info script]]
