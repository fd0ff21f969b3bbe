# ----------------------------------------------------------------------
# floorplan.tcl (1 GHz grade)
# Pins of the grade
# ----------------------------------------------------------------------
# The grade takes release 1.2's place on the chip: outline, pin shapes,
# pin order and edges equal release 1.2's. The outline follows from the
# frozen cell area and the macros, which the grade keeps; the pins are
# made as release 1.2's final layout has them.

set PIN_PLACEMENT_FILE flow/settings/1g/pin_placement.tcl
