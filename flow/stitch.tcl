# Scan chains stitched by location

set block [ord::get_db_block]
set chain_count 4

proc pad_net {pad pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${pad}_$pin"]
    $iterm connect $net
  }
  return $net
}

# Falling-edge flops lead each chain, so that every flop shifts once a clock without lockup latches.
# The kit has no falling-edge flop, so a flop is on the falling edge if its clock passes an odd
# number of inverters.
proc falling_edge {inst} {
  set falling 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $falling
}

# A synchronizer's first stage must not end a chain, or the crossing check sees the scan output
# as a second reader of a metastable register.
proc first_stage {inst} {
  return [regexp {\.stage1(\[[0-9]+\])?\$} [$inst getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

# Chain i runs from scan_in[i] to scan_out[i]. The core is cut into four columns of equal flop
# count, and each chain climbs the west half of its column and comes back down the east half, so
# that it starts and ends near the test pads on the south edge.
set report [open $stage_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set falling {}
  set rising {}
  foreach entry [concat $up $down] {
    if {[falling_edge [lindex $entry 0]]} {
      lappend falling [lindex $entry 0]
    } else {
      lappend rising [lindex $entry 0]
    }
  }
  set order [concat $falling $rising]
  if {[first_stage [lindex $order end]]} {
    foreach candidate [lreverse [lrange $order 0 end-1]] {
      if {![first_stage $candidate]} {
        set order [concat [lsearch -all -inline -not -exact $order $candidate] [list $candidate]]
        break
      }
    }
  }

  set net [pad_net pad_scan_in$chain p2c]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # the chain's last flop takes over the scan output from its tie cell
  set output [[$block findInst pad_scan_out$chain] findITerm c2p]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] falling [llength $falling]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain has [llength $order] flops, [llength $falling] on the falling edge"
}
close $report
