# Pin list of the final layout: every pad with its port or supply net, edge, order and centres

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Pad cells and bond pads. Corner and filler cells of the ring are spacers and carry no pin.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD_* [$master getType]] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  } elseif {[$master getType] eq "COVER" && [$inst findITerm pad] ne "NULL"} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] == 0 || [llength $pads] != [llength $bond_pads]} {
  puts stderr "pin_list: [llength $pads] pad cells and [llength $bond_pads] bond pads"
  exit 1
}

# Each pad cell takes the nearest bond pad, which lies just outside it. The bond pad's net is the
# pad's port, or its supply net for a supply pad, which has no pad pin of its own.
set rows {}
set taken [dict create]
foreach pad $pads {
  lassign [centre [$pad getBBox]] x y
  set nearest ""
  set distance 0
  foreach bond_pad $bond_pads {
    lassign [centre [$bond_pad getBBox]] bond_x bond_y
    set d [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $bond_pad
      set distance $d
    }
  }
  if {[dict exists $taken [$nearest getName]]} {
    puts stderr "pin_list: [$pad getName] and [dict get $taken [$nearest getName]] share the bond pad [$nearest getName]"
    exit 1
  }
  dict set taken [$nearest getName] [$pad getName]
  lassign [centre [$nearest getBBox]] bond_x bond_y

  set net [[$nearest findITerm pad] getNet]
  if {$net eq "NULL"} {
    puts stderr "pin_list: bond pad [$nearest getName] of [$pad getName] is not connected"
    exit 1
  }
  set signal [$pad findITerm pad]
  if {$signal ne "NULL" && [$signal getNet] ne $net} {
    puts stderr "pin_list: [$pad getName] and its bond pad [$nearest getName] are on different nets"
    exit 1
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    puts stderr "pin_list: net [$net getName] of [$pad getName] reaches no port"
    exit 1
  }
  switch [$net getSigType] {
    POWER {set direction power}
    GROUND {set direction ground}
    default {set direction [string tolower [$bterm getIoType]]}
  }

  # The edge is the side of the die nearest the pad cell.
  set box [$pad getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$edge in {north south} ? $x : $y}]

  lappend rows [list $edge $along [$bterm getName] [$pad getName] [[$pad getMaster] getName] $direction \
    [um $x] [um $y] [um $bond_x] [um $bond_y]]
}

# Table, edge by edge, each from its west or south end
set lines {}
lappend lines "The die is [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um\
with its origin at the lower left corner."
lappend lines "Coordinates are the centres of the pad cell and of its bond pad, in um. Pads are counted along"
lappend lines "each edge from its west end (north and south edges) or from its south end (east and west edges)."
lappend lines "A supply pad gives its supply net as the port."
lappend lines ""
set format "%-6s %5s  %-12s %-14s %-20s %-9s %10s %10s %10s %10s"
lappend lines [format $format edge order port pad cell direction pad_x pad_y bond_x bond_y]
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -index 1 -real [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row - - port pad cell direction pad_x pad_y bond_x bond_y
    lappend lines [format $format $edge [incr order] $port $pad $cell $direction $pad_x $pad_y $bond_x $bond_y]
  }
}

set file [open $::env(PIN_LIST) w]
puts $file [join $lines "\n"]
close $file
puts "pin_list: [llength $rows] pads"
