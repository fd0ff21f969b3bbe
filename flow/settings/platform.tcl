# ----------------------------------------------------------------------
# platform.tcl
# ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------

set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR      $PLATFORM_DIR/lib/NLDM
set LEF_DIR      $PLATFORM_DIR/lef

# ======================================================================
# Views
# ======================================================================

set MACROS {fakeram7_64x256 fakeram_256x128 fakeram_256x64}

set TECH_LEF   $LEF_DIR/asap7_tech_1x_201209.lef
set SC_LEF     [list $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_LEFS [lmap macro $MACROS { string cat $LEF_DIR/$macro.lef }]

# Standard cells of one corner: LVT first, then SLVT. RVT is not used.
proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs \
      $::LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::LIB_DIR/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::LIB_DIR/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The macros have one typical view, which serves every corner under a
# 10% derate in the constraints.
set MACRO_LIBS     [lmap macro $MACROS { string cat $LIB_DIR/$macro.lib }]
set SLOW_LIB_FILES [concat [corner_libs SS] $MACRO_LIBS]
set FAST_LIB_FILES [concat [corner_libs FF] $MACRO_LIBS]

set RC_FILE   $PLATFORM_DIR/setRC.tcl
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules

# ======================================================================
# Cells
# ======================================================================

# Every register must have a scan twin: DFFHQx4 has none, and the
# negative-edge, set/reset and latch cells are not scanned. SDFH and ICG
# cells appear only through the scan swap and the clock gate wrapper.
set DONT_USE_CELLS {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}

set SCAN_SWAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set PLACE_SITE    asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TIEHI_CELL    {TIEHIx1_ASAP7_75t_L H}
set TIELO_CELL    {TIELOx1_ASAP7_75t_L L}
set FILL_CELLS    {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
