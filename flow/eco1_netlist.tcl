# ----------------------------------------------------------------------
# eco1_netlist.tcl
# ECO 1 cells and connections on the released layout
# ----------------------------------------------------------------------
# The cells below are written out by hand from eco/rtl.patch, each next
# to the released cells that it copies: the nets of the released layout
# are named as it has them, and each is checked against its driver first,
# so that a changed base stops the step instead of wiring a wrong net.

# Sourced by flow/eco1_1_edit.tcl once the router follows the edits.

# ======================================================================
# Released nets that the ECO reads
# ======================================================================

#          net                 driver instance
eco_expect net3276             input3276
eco_expect net3277             input3277
eco_expect net3263             input3263
eco_expect net490              rebuffer490
eco_expect net493              rebuffer493
eco_expect _019157_            _056577_
eco_expect _052199_            _087918_
eco_expect _052200_            _087919_
eco_expect _052178_            _087897_
eco_expect _052298_            _088017_
eco_expect _019126_            _056546_
eco_expect _019118_            _056538_
eco_expect _019128_            _056548_
eco_expect _019117_            _056537_
eco_expect _019251_            _056671_
eco_expect _019158_            _056578_
eco_expect _052433_            _088150_

# ======================================================================
# hclk: COMMAND[1] and the pending clear
# ======================================================================

# config_write takes COMMAND[1] too: the AOI21 that gives its complement
# reads hwdata[0] | hwdata[1] in place of hwdata[0]
eco_cell OR2x2_ASAP7_75t_L eco1_command_clear_any_cell {
  A net3276
  B net3277
  Y eco1_command_clear_any
}
eco_reconnect _056578_ A2 eco1_command_clear_any

# clear_exchanges_pending, as clear_pending with hwdata[1]
eco_cell SDFHx1_ASAP7_75t_L {u_cdc.clear_exchanges_pending$_SDFF_PP0_} {
  D  eco1_clear_exchanges_pending_next
  QN eco1_clear_exchanges_pending_n
}
eco_cell INVx1_ASAP7_75t_L eco1_clear_exchanges_pending_cell {
  A eco1_clear_exchanges_pending_n
  Y eco1_clear_exchanges_pending
}
eco_cell AO33x2_ASAP7_75t_L eco1_clear_exchanges_pending_next_cell {
  A1 net490
  A2 _052200_
  A3 eco1_clear_exchanges_pending
  B1 net490
  B2 net3277
  B3 _019157_
  Y  eco1_clear_exchanges_pending_next
}

# config_snapshot[9], as config_snapshot[8]
eco_cell SDFHx1_ASAP7_75t_L {u_cdc.config_snapshot[9]$_DFFE_PP_} {
  D  eco1_config_snapshot_9_next
  QN eco1_config_snapshot_9_n
}
eco_cell INVx1_ASAP7_75t_L eco1_config_snapshot_9_cell {
  A eco1_config_snapshot_9_n
  Y eco1_config_snapshot_9
}
eco_cell AO32x1_ASAP7_75t_L eco1_config_snapshot_9_next_cell {
  A1 _052200_
  A2 eco1_config_snapshot_9
  A3 eco1_config_snapshot_9
  B1 eco1_clear_exchanges_pending
  B2 _052199_
  Y  eco1_config_snapshot_9_next
}

# ======================================================================
# hclk: revision in CAPABILITY[31:24]
# ======================================================================

# hrdata_q[24] loads 1 on a read of CAPABILITY: offset 1 is haddr[7:3]
# low and haddr[2] high, while the AND2 before keeps the bit otherwise
eco_cell AND4x1_ASAP7_75t_L eco1_capability_select_cell {
  A _019126_
  B _019118_
  C net3263
  D net493
  Y eco1_capability_select
}
eco_cell AO31x2_ASAP7_75t_L eco1_read_revision_cell {
  A1 eco1_capability_select
  A2 _019128_
  A3 _019117_
  B  _019251_
  Y  eco1_read_revision
}
eco_reconnect {u_ahb.hrdata_q[24]$_SDFFE_PP0P_} D eco1_read_revision

# ======================================================================
# core_clk: clear_exchanges and the counter
# ======================================================================

# clear_exchanges, as clear_counters with config_snapshot[9], and with
# the hold cell that its twin needed in release 1.1
eco_cell AND3x1_ASAP7_75t_L eco1_clear_exchanges_capture_cell {
  A eco1_config_snapshot_9
  B _052178_
  C _052298_
  Y eco1_clear_exchanges_capture
}
eco_cell HB2xp67_ASAP7_75t_L eco1_clear_exchanges_hold_cell {
  A eco1_clear_exchanges_capture
  Y eco1_clear_exchanges_next
}
eco_cell SDFHx1_ASAP7_75t_L {u_cdc.clear_exchanges$_SDFF_PP0_} {
  D  eco1_clear_exchanges_next
  QN eco1_clear_exchanges_n
}
eco_cell BUFx4f_ASAP7_75t_L eco1_keep_exchanges_cell {
  A eco1_clear_exchanges_n
  Y eco1_keep_exchanges
}

# Each bit of exchange_count takes 0 while clear_exchanges is high, as
# the error counters do with clear_counters
for {set bit 0} {$bit < 16} {incr bit} {
  set flop "u_cdc.exchange_count\[$bit\]\$_DFFE_PP_"
  set next [eco_pin_net $flop D]
  eco_cell AND2x2_ASAP7_75t_L eco1_exchange_count_next_${bit}_cell [list \
    A $next \
    B eco1_keep_exchanges \
    Y eco1_exchange_count_next_$bit]
  eco_reconnect $flop D eco1_exchange_count_next_$bit
}

# ======================================================================
# New flops on leaf nets and scan chains
# ======================================================================

# Each new flop goes on a leaf net of its clock beside its drivers and
# loads, and into that leaf net's chain right after a flop of the same
# leaf whose link to the next flop of the leaf is direct.
#             flop                                       leaf net                  after
eco_hang_flop {u_cdc.clear_exchanges_pending$_SDFF_PP0_} clknet_leaf_0__016997_   {u_cdc.clear_pending$_SDFF_PP0_}
eco_hang_flop {u_cdc.config_snapshot[9]$_DFFE_PP_}       clknet_leaf_1__016997_   {u_cdc.config_snapshot[8]$_DFFE_PP_}
eco_hang_flop {u_cdc.clear_exchanges$_SDFF_PP0_}         clknet_leaf_30__016998_  {u_cdc.exchange_count[12]$_DFFE_PP_}

eco_report_edits
