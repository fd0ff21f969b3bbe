# ----------------------------------------------------------------------
# scan.tcl
# Scan chains by clock domain
# ----------------------------------------------------------------------

set SCAN_ENABLE   scan_en
set SCAN_IN       scan_in
set SCAN_OUT      scan_out

# Chains of each clock, in the order of their scan_in bits
#                   clock     chains
set SCAN_CHAINS {
                    core_clk  18
                    hclk       1
}
set SCAN_MAX_LENGTH 1000

# The walker's one-cycle loop carries its own clock offset, so its
# registers form one segment and the offset crosses a chain once.
set SCAN_SEGMENTS {
  u_gather.walker_*
}

# A chain must not end on the first stage of a synchroniser
set SCAN_NOT_LAST {
  *.stage1_q*
}

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
