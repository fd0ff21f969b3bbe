# ----------------------------------------------------------------------
# spares.tcl (one-macro halo derivative of the 1 GHz grade)
# The grade's values, which the derivative keeps
# ----------------------------------------------------------------------
source flow/settings/1g/[file tail [info script]]
