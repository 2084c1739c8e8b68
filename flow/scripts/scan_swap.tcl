# Scan flops in place of every flop

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Flops kept through the floorplan's dead-logic removal are free again
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    puts "scan_swap: [$inst getName] released"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan flop to become"
  }
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # SI takes the flop's own D until the chains are stitched, so the flop
  # captures D with scan_en at either value and needs no tie cell.
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

puts "Scan swap: $swapped flops now SDFHx1, SE on [$scan_enable getName]"
