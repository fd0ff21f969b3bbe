# ----------------------------------------------------------------------
# spares.tcl
# Spare cells
# ----------------------------------------------------------------------
# Releases 1.0 to 1.2 carry no spare cells; a grade that does lists its
# groups here in a file of its own (flow/settings/1g/spares.tcl).

set SPARE_GROUP_CELLS {}

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
