# ----------------------------------------------------------------------
# eco2.tcl
# ECO 2 gates, pin moves and layers
# ----------------------------------------------------------------------
# A net of the grade's layout is named by a pin on it (INSTANCE/PIN), a
# new net by a name of its own.

# ======================================================================
# Registers of the change
# ======================================================================

# The comparison of the patched RTL's synthesis with the grade's netlist
# must find exactly these registers changed, and no output port.
set ECO2_REGISTERS {
  u_ahb.hrdata_q[1]$_SDFFE_PP0P_
  u_ahb.hrdata_q[24]$_SDFFE_PP0P_
  u_ahb.hrdata_q[25]$_SDFFE_PP0P_
  u_cdc.config_dirty$_SDFF_PP1_
}

# ======================================================================
# Cells of the grade that the change reuses
# ======================================================================

# Each must still be the cell, and join the pins, that the change was
# written for.
#                   instance   cell                   pin  joins
set ECO2_EXPECT {
                    _056346_   AND3x1_ASAP7_75t_L     {A  u_cdc.config_sent_dirty$_SDFFE_PP0P_/QN
                                                       B  u_cdc.config_dirty$_SDFF_PP1_/QN
                                                       C  _056345_/Y}
                    _056345_   INVx1_ASAP7_75t_L      {A  u_cdc.status_configured$_SDFFE_PP0P_/QN}
                    _056336_   INVx1_ASAP7_75t_L      {A  u_cdc.u_status_armed_sync.stage2_q$_DFF_P_/QN}
                    _088010_   OA211x2_ASAP7_75t_L    {A2 u_cdc.config_dirty$_SDFF_PP1_/QN}
                    _088011_   INVx1_ASAP7_75t_L      {A  _088010_/Y
                                                       Y  u_cdc.config_dirty$_SDFF_PP1_/D}
                    _056447_   OAI22x1_ASAP7_75t_L    {B1 u_ahb.hrdata_q[24]$_SDFFE_PP0P_/QN
                                                       Y  u_ahb.hrdata_q[24]$_SDFFE_PP0P_/D}
                    _056448_   AND2x2_ASAP7_75t_L     {A  _053807_/Y
                                                       Y  u_ahb.hrdata_q[25]$_SDFFE_PP0P_/D}
                    _053806_   INVx1_ASAP7_75t_L      {A  u_ahb.hrdata_q[24]$_SDFFE_PP0P_/QN}
                    _053807_   INVx1_ASAP7_75t_L      {A  u_ahb.hrdata_q[25]$_SDFFE_PP0P_/QN}
}

# ======================================================================
# Spare gates
# ======================================================================

# STATUS[1]: the status term of the read gains the synchronised armed
# level, and config_dirty is set while the core is seen in reset, by
# gating its hold term ahead of the inverter that feeds it.
#                   gate          cell                  pin  joins
set ECO2_GATES {
                    status_ready  NOR2x1_ASAP7_75t_L    {A  u_cdc.status_configured$_SDFFE_PP0P_/QN
                                                         B  u_cdc.u_status_armed_sync.stage2_q$_DFF_P_/QN
                                                         Y  eco2_status_ready}
                    dirty_hold    AND2x2_ASAP7_75t_L    {A  _088010_/Y
                                                         B  _056336_/Y
                                                         Y  eco2_dirty_hold}
}

# ======================================================================
# Pin moves
# ======================================================================

# The revision: bit 25 takes bit 24's read term with its own feedback,
# and bit 24 takes bit 25's hold term with its own, so CAPABILITY[31:24]
# reads 2 with no gate added.
#                   pin                                  joins
set ECO2_MOVES {
                    _056346_/C                           eco2_status_ready
                    _088011_/A                           eco2_dirty_hold
                    _056447_/B1                          u_ahb.hrdata_q[25]$_SDFFE_PP0P_/QN
                    u_ahb.hrdata_q[25]$_SDFFE_PP0P_/D  _056447_/Y
                    u_ahb.hrdata_q[24]$_SDFFE_PP0P_/D  _056448_/Y
                    _056448_/A                           _053806_/Y
}

# ======================================================================
# Layers
# ======================================================================

# New wiring stays on M2 and M3. A pin leaves its net by the cut onto
# it, with the wiring that then leads nowhere, which lies on M2 and M3
# for every pin that the change moves. The change so draws on V1, M2, V2
# and M3, and every other layer is held.
set ECO2_BOTTOM_LAYER M2
set ECO2_TOP_LAYER    M3
