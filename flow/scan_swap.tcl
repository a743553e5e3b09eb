# every flop becomes its scan twin, SE on scan_en and SI left open until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set excluded {}
foreach port $scan_exclude_inputs {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend excluded [[$iterm getInst] getName]
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(.*)$} $name -> edge drive rest]} continue
  if {[$inst getName] in $excluded} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_$rest]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $excluded] left out"
