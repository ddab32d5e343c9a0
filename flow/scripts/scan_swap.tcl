# Scan-ready flops: each DFFHQN becomes the SDFH of its size and flavour, with SE on scan_en.
# Until the chains are stitched SI takes the flop's own D net, so the flop does the same in
# either state of SE and needs no tie cell.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 900 "scan_swap: no net scan_en"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]

  # The masters differ in pins, so the flop is made again under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan_swap: $swapped flops now scan flops"
dict for {master count} $kept {
  puts "scan_swap: $count $master kept"
}
