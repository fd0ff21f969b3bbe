# ----------------------------------------------------------------------
# 2_scan_swap.tcl
# Every register to its scan twin
# ----------------------------------------------------------------------
# The twins keep D, CLK and QN; SE joins scan_en and SI stays open until
# the chains are stitched after global placement.

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {flop scan_flop} $SCAN_SWAP {
    if {[regexp "^${flop}_(.*)" $master_name -> suffix]} {
      set twin [$db findMaster ${scan_flop}_$suffix]
    }
  }
  if {$twin eq ""} continue

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Floorplan: $swapped registers swapped to scan twins"

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "Scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
