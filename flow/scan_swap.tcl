# =============================================================================
# scan_swap.tcl    plain flops replaced by their scan twins
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and keeps its name and its
# clock, data and output nets. The scan enable joins scan_en now; the scan
# inputs are left open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops replaced"
