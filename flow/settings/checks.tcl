# ----------------------------------------------------------------------
# checks.tcl
# Targets of the project's own layout checks beyond the flow settings
# ----------------------------------------------------------------------

# SLVT cells stay at or under this share of all standard cells, in %
# (requirements, targets: SLVT at most 25% of cells)
set SLVT_SHARE_LIMIT 25

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
