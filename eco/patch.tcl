# Status ECO, first stage: the new and changed cones in the routed layout of release 1.0

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_spef [file rootname $::env(FLOW_INPUT)].spef

# released cells and their placement status, and the fillers with their places
set released [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set released [$inst getName] [$inst getPlacementStatus]
  }
}
set filler_file [open $stage_dir/fillers.txt w]
puts $filler_file [join $fillers \n]
close $filler_file
set released_file [open $stage_dir/released.txt w]
puts $released_file [join [dict keys $released] \n]
close $released_file
puts "eco: [dict size $released] released cells, [llength $fillers] fillers"

remove_fillers
global_route -start_incremental

source $::env(ECO_CONES)

# Net of a reference: a new net by name, or the net on a pin of a released cell
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$kind eq "oldpin"} {
    # A released gate's output, or the net that carries its name where repair took the gate out
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      set net [$block findNet [lindex $reference 3]]
    }
    if {$net eq "NULL"} {
      error "eco: released net [lindex $reference 3] of $name/$pin not found"
    }
    return $net
  }
  if {$inst eq "NULL"} {
    error "eco: released cell $name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: released cell $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_eco_$pin"]
    $iterm connect $net
  }
  return $net
}

# new gates and registers
foreach cell [concat $eco_cells $eco_flops] {
  lassign $cell name master
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  odb::dbInst_create $block [$db findMaster $master] $name
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
}

# Changed registers take their new cone. The old one is swept afterwards.
set dropped {}
foreach connection $eco_rewired {
  lassign $connection name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend dropped [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# Gates left without a load are removed, back to registers, macros and pads.
proc is_logic {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_* $master] && ![regexp {^sg13g2_(s?df|dl|lgcp|slgcp|sighold|IOPad|fill|decap|antenna)} $master]}]
}
set removed {}
set lost_pins [dict create]
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL"} {
    continue
  }
  dict set lost_pins [$net getName] 1
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      incr readers
    }
  }
  if {$readers > 0 || $driver eq "NULL" || ![is_logic $driver] || ![dict exists $released [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend dropped [$input getName]
    }
  }
  lappend removed [$driver getName]
  dict unset released [$driver getName]
  set name [$net getName]
  odb::dbInst_destroy $driver
  dict unset lost_pins $name
  odb::dbNet_destroy $net
}
set removed_file [open $stage_dir/removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "eco: [llength $removed] gates of the old cones removed"

# Each new cell starts at the centre of its placed neighbours. Cells reached only through other
# new cells follow them over a few rounds.
set new_cells {}
foreach cell [concat $eco_cells $eco_flops] {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
set core [$block getCoreArea]
set places [dict create]
foreach inst $new_cells {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] 0]
}
proc place_rounds {cells rounds} {
  upvar places places
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $places $neighbour]} {
            lassign [dict get $places $neighbour] x y known
            if {!$known} {
              continue
            }
          } else {
            lassign [$neighbour getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1]
      }
    }
  }
}
place_rounds $new_cells 30

# Leaves of the released clock tree hold up to eight sinks, and few near the engine have room. A
# new register goes to the leaf with room nearest to the centre of its data pins and sits at that
# leaf's buffer, so its clock wire stays short. A flag register may sit some way from its logic,
# since each hop of the flags has a whole cycle.
set fanout_limit 8
proc sinks {net} {
  set driver [$net getFirstOutput]
  return [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
}
# Free area around each place, from the fillers of release 1.0 in tiles of 20 um. Some leaf
# buffers sit in narrow channels between the memories, where a new register finds no site and is
# legalized hundreds of microns away, so such a leaf is taken only where no other has room.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
set free_area [dict create]
foreach filler $fillers {
  lassign $filler - master x y
  set cell [$db findMaster $master]
  dict incr free_area "[expr {$x / $tile}] [expr {$y / $tile}]" [expr {[$cell getWidth] * [$cell getHeight]}]
}
proc free_near {x y} {
  upvar free_area free_area tile tile
  set area 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $tile + $dx}] [expr {$y / $tile + $dy}]"
      if {[dict exists $free_area $key]} {
        incr area [dict get $free_area $key]
      }
    }
  }
  return $area
}
set flop_area [expr {2 * [[$db findMaster sg13g2_sdfrbpq_1] getWidth] * [[$db findMaster sg13g2_sdfrbpq_1] getHeight]}]
set crowded_penalty [expr {1000 * [$block getDbUnitsPerMicron]}]
set leaf_of [dict create]
set room [dict create]
set space [dict create]
foreach entry [lsort -index 0 $eco_clocks] {
  lassign $entry name siblings
  set inst [$block findInst $name]
  lassign [dict get $places $inst] x y
  set best NULL
  set best_distance 0
  set seen [dict create]
  foreach other_name $siblings {
    set other [$block findInst $other_name]
    if {$other eq "NULL"} {
      error "eco: released register $other_name not found"
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $room $net]} {
      dict set room $net [expr {$fanout_limit - [sinks $net]}]
    }
    set driver [$net getFirstOutput]
    if {[dict get $room $net] <= 0 || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    if {![dict exists $space $net]} {
      dict set space $net [free_near $leaf_x $leaf_y]
    }
    set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[dict get $space $net] < $flop_area} {
      incr reach $crowded_penalty
    }
    if {$best eq "NULL" || $reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf with room for $name"
  }
  dict set room $best [expr {[dict get $room $best] - 1}]
  dict set space $best [expr {[dict get $space $best] - $flop_area}]
  dict set leaf_of $inst $best
  lassign [[[$best getFirstOutput] getInst] getLocation] leaf_x leaf_y
  dict set places $inst [list $leaf_x $leaf_y 1]
}
set logic_cells [lmap inst $new_cells {expr {[dict exists $leaf_of $inst] ? [continue] : $inst}}]
place_rounds $logic_cells 30
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Released cells are locked while the new ones are spread and legalized. Many new cells share a
# centre, and legalizing such a heap alone threw some of them hundreds of microns away, so the
# placer first spreads the new gates from their places, with the new registers held at their leaves.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {inst net} $leaf_of {
  [$inst findITerm CLK] connect $net
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -skip_io -density 0.8
dict for {inst net} $leaf_of {
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $released {
  [$block findInst $name] setPlacementStatus $status
}

# Distance between two cells, in database units
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Net of the nearest candidate register's pin whose net still has room under the fanout limit
proc nearest_net {inst candidates pin limit} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 0
  foreach name $candidates {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      error "eco: released register $name not found"
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set sinks [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
    if {$sinks >= $limit} {
      continue
    }
    set reach [distance $inst [expr {$driver eq "NULL" ? $other : [$driver getInst]}]]
    if {$best eq "NULL" || $reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net with room for [$inst getName] $pin"
  }
  return $best
}

# Reset and scan enable from the nearest register of the same reset with room for one more load
foreach entry $eco_resets {
  lassign $entry name siblings
  set inst [$block findInst $name]
  if {$siblings eq "tiehi"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $net
    [$inst findITerm RESET_B] connect $net
    lappend new_cells $tie
  } else {
    [$inst findITerm RESET_B] connect [nearest_net $inst $siblings RESET_B $fanout_limit]
  }
}
foreach entry $eco_clocks {
  lassign $entry name siblings
  set inst [$block findInst $name]
  [$inst findITerm SCE] connect [nearest_net $inst $siblings SCE $fanout_limit]
}

# Each new register joins the chain behind its nearest register on the same clock net. That
# register's scan successor (a scan input, a lockup latch or the scan output pad) moves behind
# the new one, so no lockup latch is needed.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
        || ($pin eq "c2p" && [string match pad_scan_out* [$inst getName]])} {
      return $iterm
    }
  }
  return NULL
}
set stitched 0
set behind [dict create]
foreach entry $eco_clocks {
  lassign $entry name siblings
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set nearest NULL
  set nearest_distance 0
  foreach other_name $siblings {
    set other [$block findInst $other_name]
    if {[chain_successor [[$other findITerm Q] getNet]] eq "NULL"} {
      continue
    }
    set reach [distance $inst $other]
    if {$nearest eq "NULL" || $reach < $nearest_distance} {
      set nearest $other
      set nearest_distance $reach
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no chain link for $name"
  }
  set link [[$nearest findITerm Q] getNet]
  set successor [chain_successor $link]
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  dict lappend behind [$nearest getName] $name
  incr stitched
}
puts "eco: $stitched new registers stitched into the scan chains"

# The chain report of release 1.0 with the new registers in their places, for the scan shift
# simulation and the chain report of the hand-off. A new register takes the edge of the one before
# it, so it joins the falling group at a chain's start where that one is in it.
proc chain_entries {name behind} {
  set entries [list $name]
  if {[dict exists $behind $name]} {
    foreach added [lreverse [dict get $behind $name]] {
      lappend entries {*}[chain_entries $added $behind]
    }
  }
  return $entries
}
set input [open $::env(ECO_CHAINS)]
set chains {}
foreach line [split [string trimright [read $input]] \n] {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } else {
    set chains [lreplace $chains end end [list [lindex $chains end 0] [concat [lindex $chains end 1] [list [string trim $line]]]]]
  }
}
close $input
set output [open $stage_dir/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain header members
  lassign $header - index scan_in scan_out - length - falling
  set entries {}
  set falling_count $falling
  set position 0
  foreach member $members {
    set expanded [chain_entries $member $behind]
    if {$position < $falling} {
      incr falling_count [expr {[llength $expanded] - 1}]
    }
    lappend entries {*}$expanded
    incr position
  }
  puts $output "chain $index $scan_in $scan_out length [llength $entries] falling $falling_count"
  foreach entry $entries {
    puts $output "  $entry"
  }
}
close $output
global_connect

# Wires of every net whose pins changed are taken off and routed again.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach connection $eco_rewired {
  set net [[[$block findInst [lindex $connection 0]] findITerm [lindex $connection 1]] getNet]
  dict set touched [$net getName] $net
}
foreach name [dict keys $lost_pins] {
  dict set touched $name [$block findNet $name]
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set names_file [open $stage_dir/new_cells.txt w]
puts $names_file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $names_file

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Extraction drops the router's patches, so the layout is written first.
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
report_timing_by_scene $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
