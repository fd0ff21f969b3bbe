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
