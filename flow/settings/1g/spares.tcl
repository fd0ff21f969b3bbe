# ----------------------------------------------------------------------
# spares.tcl (1 GHz grade)
# Spare cell groups of the grade
# ----------------------------------------------------------------------

# ======================================================================
# Group
# ======================================================================

# Kinds after ECO 1 (scan flop, AND, OR, AO, NAND, NOR, inverter,
# buffer, hold delay), in the order in which they stand in a row. ECO 1
# put 16 AND2 gates on one counter, so a group holds four, and its hold
# cells were HB2 delay cells, which the platform bars from the repairs
# but not from a metal-only ECO.
#                         cell                  count
set SPARE_GROUP_CELLS {
                          SDFHx1_ASAP7_75t_L    1
                          AND2x2_ASAP7_75t_L    4
                          AND3x1_ASAP7_75t_L    1
                          AND4x1_ASAP7_75t_L    1
                          OR2x2_ASAP7_75t_L     1
                          AO21x1_ASAP7_75t_L    1
                          AO31x2_ASAP7_75t_L    1
                          AO32x1_ASAP7_75t_L    1
                          AO33x2_ASAP7_75t_L    1
                          OA21x2_ASAP7_75t_L    1
                          NAND2x1_ASAP7_75t_L   1
                          NOR2x1_ASAP7_75t_L    1
                          INVx1_ASAP7_75t_L     2
                          BUFx4f_ASAP7_75t_L    1
                          HB2xp67_ASAP7_75t_L   1
}

# Every input of a group is tied low by its own tie cell
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_L

# ======================================================================
# Grid
# ======================================================================

# 74 rows and 370 sites, so that every point falls on the site grid
# and mid-row. A row site then lies at most half a pitch from the
# nearest point in x and in y, 20 um in all; beside the macros, where
# points move or drop, the floorplan of release 1.3 gave 20.6 um at most.
set SPARE_PITCH          19.98

# First point from the core's lower left corner, in um (53 sites, 15.5
# rows), which centres the 12 by 10 points on the core
set SPARE_GRID_ORIGIN    {2.862 4.185}

# A point on a macro, its halo or a blockage moves its group to the
# nearest free row place within this distance, in um, or is dropped.
# The moved group is dropped too where it would stand closer than the
# spacing to another group, since the rows there are already served.
set SPARE_GRID_TOLERANCE 19.98
set SPARE_GROUP_SPACING  9.99
