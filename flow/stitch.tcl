# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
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

# Clock branch and edge of a flop in shift mode. The clock is followed back through buffers,
# inverters and clock gates, and through a test clock mux on its test input. The first mux met
# names the branch, and core_clk stands for the flops behind no mux. The kit has no falling-edge
# flop, so a flop is on the falling edge if its clock passes an odd number of inverters.
proc clock_branch {inst} {
  set branch core_clk
  set falling 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      if {$branch eq "core_clk"} {
        set branch [$driver getName]
      }
      set net [[$driver findITerm A1] getNet]
    } else {
      break
    }
  }
  return [list $branch [expr {$falling ? "fall" : "rise"}]]
}

# A synchronizer's first stage must not end a chain, or the crossing check sees the scan output
# as a second reader of a metastable register. The database keeps the brackets of a bus bit
# escaped (stage1\[1\]).
proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# Lockup latch behind the last flop of a clock branch. It holds the bit while the launching clock
# is high, so the next branch may be clocked up to half a shift period late or early.
proc lockup_latch {launch data name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set reset [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# The clock gate, if any, that a flop's clock passes; the tree is not built yet, so it drives the
# flop's clock pin, or a buffer that does.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [$driver getName]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops behind one clock gate follow each other in the chain, at the place of the first of them,
# so that a chain link between two clock branches of a gate and the free tree, which the tree
# balances only coarsely, comes once a gate and not between neighbours of every word.
proc gate_grouped {entries} {
  global gates
  set members [dict create]
  foreach entry $entries {
    set gate [dict get $gates [lindex $entry 0]]
    if {$gate ne ""} {
      dict lappend members $gate $entry
    }
  }
  set order {}
  set placed [dict create]
  foreach entry $entries {
    set gate [dict get $gates [lindex $entry 0]]
    if {$gate eq ""} {
      lappend order $entry
    } elseif {![dict exists $placed $gate]} {
      dict set placed $gate 1
      lappend order {*}[dict get $members $gate]
    }
  }
  return $order
}

set flops {}
set branches [dict create]
set gates [dict create]
set guarded 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
    dict set branches $inst [clock_branch $inst]
    dict set gates $inst [clock_gate_of $inst]
    incr guarded [first_stage $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
puts "scan: $guarded synchronizer first stages kept off the chain ends"

# Chain i runs from scan_in[i] to scan_out[i]. The core is cut into four columns of equal flop
# count, and each chain climbs the west half of its column and comes back down the east half, so
# that it starts and ends near the test pads on the south edge. Within a chain the flops of one
# clock branch and edge stay together in that order, falling-edge groups first. The branch of the
# last falling group leads the rising groups, so that the change of edge needs no latch, and
# core_clk comes last.
set core_box [$block getCoreArea]
set test_mode [pad_net pad_test_mode p2c]
set report [open $stage_dir/scan_chains.rpt w]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set groups [dict create]
  foreach entry [gate_grouped [concat $up $down]] {
    set inst [lindex $entry 0]
    dict lappend groups [dict get $branches $inst] $inst
  }

  set falling {}
  set rising {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key branch edge
    if {$edge eq "fall"} {
      lappend falling $key
    } elseif {$branch eq "core_clk"} {
      set core_group $key
    } else {
      lappend rising $key
    }
  }
  if {[info exists core_group]} {
    lappend rising $core_group
    unset core_group
  }
  foreach key [lreverse $falling] {
    set link [list [lindex $key 0] rise]
    if {[lsearch -exact $rising $link] >= 0} {
      set falling [concat [lsearch -all -inline -not -exact $falling $key] [list $key]]
      set rising [concat [list $link] [lsearch -all -inline -not -exact $rising $link]]
      break
    }
  }
  set keys [concat $falling $rising]
  # The rx_clk and spi_clk branches have no functional crossing, so the constraints leave a path
  # between them timed at the nearest pair of edges (3.125 ns apart). A link from one of them to
  # the other therefore takes core_clk between them, whose crossings with both are bounded.
  for {set index 0} {$index < [llength $keys] - 1} {incr index} {
    set here [lindex $keys $index 0]
    set next [lindex $keys [expr {$index + 1}] 0]
    if {$here ne $next && $here ne "core_clk" && $next ne "core_clk"} {
      set core_at [lsearch -exact -index 0 $keys core_clk]
      if {$core_at > $index + 1} {
        set core_key [lindex $keys $core_at]
        set keys [linsert [lreplace $keys $core_at $core_at] [expr {$index + 1}] $core_key]
      }
    }
  }

  # A group that ends the chain or feeds a lockup latch must not end on a synchronizer's first
  # stage, since that stage may drive nothing but the next flop of its own clock.
  for {set index 0} {$index < [llength $keys]} {incr index} {
    set key [lindex $keys $index]
    set next [lindex $keys [expr {$index + 1}]]
    if {$next ne "" && ([lindex $next 0] eq [lindex $key 0] || [lindex $next 1] ne [lindex $key 1])} {
      continue
    }
    set members [dict get $groups $key]
    if {[first_stage [lindex $members end]]} {
      set moved 0
      foreach candidate [lreverse [lrange $members 0 end-1]] {
        if {![first_stage $candidate]} {
          dict set groups $key [concat [lsearch -all -inline -not -exact $members $candidate] [list $candidate]]
          set moved 1
          break
        }
      }
      if {!$moved} {
        error "scan: chain $chain, group $key holds only synchronizer first stages"
      }
    }
  }

  # A latch goes between two branches on the same edge. From a falling-edge flop to a
  # rising-edge one the bit has half a period anyway, and a latch gated by the launching clock
  # would open only at the capturing edge.
  set net [pad_net pad_scan_in$chain p2c]
  set order {}
  set falling_count 0
  set crossings 0
  set latches 0
  set previous ""
  foreach key $keys {
    lassign $key branch edge
    if {$previous ne ""} {
      lassign $previous previous_branch previous_edge
      if {$branch ne $previous_branch} {
        incr crossings
        if {$edge eq $previous_edge} {
          set net [lockup_latch [lindex $order end] $net scan_lockup_${chain}_$latches]
          incr latches
        }
      }
    }
    foreach inst [dict get $groups $key] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
      lappend order $inst
    }
    if {$edge eq "fall"} {
      incr falling_count [llength [dict get $groups $key]]
    }
    set previous $key
  }
  incr latch_count $latches

  # The chain's last flop drives the scan output through an AND with test_mode, which keeps the
  # output pad low in functional mode, where the last flop may hold no reset value. The gate
  # takes over from the pad's tie cell and sits at the core edge next to the pad.
  set pad [$block findInst pad_scan_out$chain]
  set output [$pad findITerm c2p]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_x]
  [$gate findITerm X] connect $gated
  $output connect $gated
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] falling $falling_count"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain has [llength $order] flops, $falling_count on the falling edge, groups [join $keys {, }],\
    $crossings crossings between clock branches, $latches lockup latches, last [[lindex $order end] getName]"
}
close $report
puts "scan: $latch_count lockup latches"
