# ----------------------------------------------------------------------
# checks.tcl
# Targets of the project's own layout checks beyond the flow settings
# ----------------------------------------------------------------------

# SLVT cells stay at or under this share of all standard cells, in %
# (requirements, targets: SLVT at most 25% of cells)
set SLVT_SHARE_LIMIT 25
