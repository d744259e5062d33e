# Scan flops in place of plain flops

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $old_master]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  # the output Q always gets a net, so that it can feed the scan input
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
