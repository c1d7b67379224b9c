# Every flop becomes its scan twin (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1)
#
# The twin has two more pins, so the master cannot be swapped in place. A new
# instance takes over the name and the nets, with scan enable on scan_en and
# scan data left for the stitch after global placement.  Constraints on flop
# pins go with the old instance, which is why the flow carries the synthesis
# SDC over the floorplan's.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan: the netlist has no port scan_en"
}
set scan_en [$scan_en getNet]

set count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_df} $master_name sg13g2_sdf twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr count
}

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
}
puts "scan: $count flops swapped for scan flops"
