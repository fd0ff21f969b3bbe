# ----------------------------------------------------------------------
# place.tcl (1 GHz grade)
# Placement settings of the grade
# ----------------------------------------------------------------------

# The setup repair after the tree took out the buffer of scan_en (run 30)
set KEEP_HELD_PORT_BUFFERS 1
