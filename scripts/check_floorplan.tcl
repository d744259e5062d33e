# Placed design and flow settings against the floorplan and scan targets

# Targets of each level: the outline frozen with its RTL (core rows, core and die sides in um), and
# whether a half-density channel runs up power_ram's east end. The levels share the pins, pads,
# macros and the rest of the floorplan, so every other target below holds for each of them.
set levels {
  maewo_ocr   {rows 424 core 1602.72 die 2328.48 power_ram_channel no}
  maewo_ocr14 {rows 448 core 1693.44 die 2419.20 power_ram_channel yes}
}
set level $::env(TOP)
if {![dict exists $levels $level]} {
  puts "FAIL no floorplan targets for level $level"
  exit 1
}
set outline [dict get $levels $level]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]

# flow settings
proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text - value]} {
    fail "setting not found in $file: $pattern"
    return ""
  }
  return $value
}
set utilization [setting flow/floorplan.tcl {^set utilization ([0-9.]+)$}]
set frozen_rows [setting flow/floorplan.tcl {^set frozen_rows \[dict create ([^]]+)\]$}]
set signal_layers [setting flow/setup.tcl {^set signal_layers (\S+)$}]

# The floorplan starts at 56% of cells and macros over a square core, and repairs may add up
# to ten points by placement.
if {$utilization ne "0.56"} {
  fail "floorplan utilization is $utilization, the target is 0.56"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  [expr {100 * $placed}] $cell_area $macro_area [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
if {$placed < 0.55 || $placed > 0.66} {
  fail [format "placed utilization %.1f%% is outside 55%% to 66%%" [expr {100 * $placed}]]
}
if {abs(($cx1 - $cx0) - ($cy1 - $cy0)) > 4.0} {
  fail "core is not square"
}

# outline and rows of the level
if {[catch {dict get $frozen_rows $level} rows] || $rows != [dict get $outline rows]} {
  fail "the floorplan script freezes [expr {[string is integer -strict $rows] ? $rows : "no"}] rows for $level, the target is [dict get $outline rows]"
}
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
puts [format "outline: %d rows, core %.2f x %.2f um, die %.2f x %.2f um" \
  [dict size $row_heights] [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $die_width $die_height]
if {[dict size $row_heights] != [dict get $outline rows]} {
  fail "the core has [dict size $row_heights] rows, the target of $level is [dict get $outline rows]"
}
foreach {name size} [list "core width" [expr {$cx1 - $cx0}] "core height" [expr {$cy1 - $cy0}] \
    "die width" $die_width "die height" $die_height] {
  set target [dict get $outline [lindex $name 0]]
  if {abs($size - $target) > 0.005} {
    fail [format "%s is %.2f um, the target of %s is %.2f um" $name $size $level $target]
  }
}

# Planned row, orientation and pin edge of each macro. Pins lie on the lower edge in R0.
set plan {
  delay128_ram north R0 west
  delay64_ram north R0 east
  rx_block_ram spine_upper MX west
  history_ram spine_upper MX launch
  spectrum_ram spine_lower R0 west
  reorder_ram spine_lower R0 launch
  power_ram lower_band MX west
  coef_ram south MX west
  out_half_ram south MX east
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, the plan has nine"
}
# Halos and the layers of signal wires are read from the DEF text.
set halos {}
set wire_layers {}
set section ""
set handle [open $::env(CHECK_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line - section]} {
    continue
  } elseif {[string match "END *" $line]} {
    set section ""
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) .*\+ HALO (\d+) (\d+) (\d+) (\d+)} $line - name left bottom right top]} {
    dict set halos $name [list $left $bottom $right $top]
  } elseif {$section eq "NETS" && [regexp {^\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)} $line - layer]} {
    dict incr wire_layers $layer
  }
}
close $handle
foreach {wrapper row orientation side} $plan {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${wrapper}\[./\]macro\$" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "macro of $wrapper not found"
    continue
  }
  set box [$found getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict set boxes $wrapper [list $x0 $y0 $x1 $y1]
  if {[$found getOrient] ne $orientation} {
    fail "$wrapper is [$found getOrient], the plan has $orientation (pins facing [expr {$orientation eq "R0" ? "south" : "north"}])"
  }
  if {($side eq "west" && abs($x0 - $cx0) > 1.0) || ($side eq "east" && abs($x1 - $cx1) > 1.0)} {
    fail "$wrapper is not at the $side edge of the core"
  }
  # The spine's east macros face the upper DAC pads and leave a DAC launch row (about 55 um of
  # cells and their halo) free at the east edge.
  if {$side eq "launch" && ($cx1 - $x1 < 60.0 || $cx1 - $x1 > 100.0)} {
    fail [format "%s stands %.1f um from the east edge, not 60 to 100 um for the DAC launch row" $wrapper [expr {$cx1 - $x1}]]
  }

  # The pin-edge halo is read from the DEF, because the database keeps a halo only as a box.
  if {![dict exists $halos [$found getName]]} {
    fail "$wrapper has no halo"
  } else {
    lassign [dict get $halos [$found getName]] left bottom right top
    set pin_halo [um [expr {$orientation eq "R0" ? $bottom : $top}]]
    if {$pin_halo < 20.0} {
      fail "$wrapper pin-edge halo is $pin_halo um, at least 20 um is needed for the channel"
    }
  }
}

# Rows north to south, and the pin edges facing a logic band of at least 100 um
if {[dict size $boxes] == 9} {
  lassign [dict get $boxes delay128_ram] - north_bottom - north_top
  lassign [dict get $boxes rx_block_ram] - spine_middle - -
  lassign [dict get $boxes spectrum_ram] - spine_bottom - spine_top
  lassign [dict get $boxes history_ram] - - - history_top
  lassign [dict get $boxes coef_ram] - south_bottom - south_top
  lassign [dict get $boxes power_ram] - power_bottom - power_top
  if {abs($north_top - $cy1) > 4.0 || abs($south_bottom - $cy0) > 4.0} {
    fail "north and south rows are not on the core's edges"
  }
  if {$spine_middle - $spine_top > 4.0 || $spine_middle < $spine_top - 0.01} {
    fail "spine rows are not back to back"
  }
  if {$north_bottom - $history_top < 100.0 || $spine_bottom - $south_top < 100.0} {
    fail "a logic band is under 100 um high"
  }
  if {$power_bottom < $south_top + 40.0 || $power_top > $spine_bottom - 40.0} {
    fail "power_ram is not inside the lower band"
  }

  # the spine gap holds a placement blockage and no cells
  lassign [dict get $boxes spectrum_ram] - - gap_x0 -
  lassign [dict get $boxes reorder_ram] gap_x1 - - -
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && [um [$box xMin]] <= $gap_x0 + 1 && [um [$box xMax]] >= $gap_x1 - 1 \
        && [um [$box yMin]] <= $spine_bottom + 1 && [um [$box yMax]] >= $spine_middle + 100} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the spine gap has no placement blockage"
  }

  # half density east of power_ram, from the south pin channel to power_ram's pin halo
  lassign [dict get $boxes power_ram] - - power_x1 -
  set channel 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100
        && abs([um [$box xMin]] - $power_x1 - 5.0) < 1.0 && [um [$box yMin]] <= $power_bottom
        && [um [$box yMax]] >= $power_top} {
      set channel 1
    }
  }
  if {$channel && [dict get $outline power_ram_channel] eq "no"} {
    fail "a partial blockage stands at power_ram's east end, which the floorplan of $level leaves free"
  } elseif {!$channel && [dict get $outline power_ram_channel] eq "yes"} {
    fail "no half-density channel at power_ram's east end, which the floorplan of $level has"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
      set box [$inst getBBox]
      if {[um [$box xMin]] > $gap_x0 && [um [$box xMax]] < $gap_x1 && [um [$box yMin]] > $spine_bottom && [um [$box yMax]] < $spine_middle + 130} {
        fail "cell [$inst getName] lies in the spine gap"
        break
      }
    }
  }
}

# pin sides
# Edge of each placed terminal of a port, with the centre of the last one
proc port_side {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
    return [list none 0 0]
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list \
      west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
      south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    lappend edges [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  }
  if {[llength $edges] == 0} {
    fail "port $name has no placed terminal"
    return [list none 0 0]
  }
  return [list [lsort -unique $edges] $x $y]
}
set sides {
  north {core_clk rst_n spi_clk spi_cs_n spi_mosi spi_miso}
  west {rx_clk adc_frame adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]}
  east {dac_clk dac_frame dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_data[5]}
  south {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}
set planned {}
dict for {side ports} $sides {
  foreach port $ports {
    lassign [port_side $port] actual x y
    if {$actual ne $side && $actual ne "none"} {
      set actual [join $actual " and "]
      fail "port $port is on the $actual edge, the plan has $side"
    }
    lappend planned $port
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [lsearch -exact $planned [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no planned edge"
  }
}
lassign [port_side core_clk] - x -
if {abs($x - ([um [$die xMin]] + [um [$die xMax]]) / 2) > 100.0} {
  fail "core_clk is not at the centre of the north edge"
}
if {[dict size $boxes] == 9} {
  lassign [port_side rx_clk] - - y
  if {$y < $history_top || $y > $north_bottom} {
    fail "rx_clk is not at the height of the upper band"
  }
  lassign [port_side dac_clk] - - y
  if {$y < $south_top || $y > $spine_bottom} {
    fail "dac_clk is not at the height of the lower band"
  }
}

# Each edge has at least one supply pad of each kind and the east edge two IO pairs. An IO filler
# stands between every two pads, since some supply pads break the kit's rules where they abut a pad.
set edge_pads {north {} east {} south {} west {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge eq "north" || $edge eq "south" ? [list [um [$box xMin]] [um [$box xMax]]] : [list [um [$box yMin]] [um [$box yMax]]]}]
  dict lappend edge_pads $edge [list $master {*}$along [$inst getName]]
}
dict for {edge pads} $edge_pads {
  foreach {kind least} {IOPadVdd 1 IOPadVss 1 IOPadIOVdd 1 IOPadIOVss 1} {
    if {$edge eq "east" && [string match IOPadIO* $kind]} {
      set least 2
    }
    set count [llength [lsearch -all -index 0 $pads sg13g2_$kind]]
    if {$count < $least} {
      fail "$edge edge has $count sg13g2_$kind pads, at least $least are planned"
    }
  }
  set previous ""
  foreach pad [lsort -real -index 1 $pads] {
    lassign $pad master low high name
    if {$previous ne "" && $low - [lindex $previous 2] < 1.0} {
      fail "pads [lindex $previous 3] and $name abut with no filler between them"
    }
    set previous $pad
  }
}

# Four scan chains run from scan_in[i] through scan flops to scan_out[i], with every scan flop on
# one chain and none ending on a synchronizer's first stage.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
proc pad_pin_net {pad pin} {
  global block
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    fail "pad $pad is missing"
    return NULL
  }
  return [[$inst findITerm $pin] getNet]
}
# The scan input that a net reaches, also through buffers and inverter pairs that repair put in
# and lockup latches
proc scan_load {net depth {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
  }
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set inverter [expr {[string match sg13g2_inv_* [$master getName]] && [$iterm isInputSignal]}]
      if {$inverter || [regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [$iterm isInputSignal]
          || [string match sg13g2_dllrq_* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [scan_load [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ $inverter}]]
            if {$found ne "NULL"} {
              return $found
            }
          }
        }
      }
    }
  }
  return NULL
}

# Whether a net is test_mode, directly or behind buffers
proc test_mode_net {net} {
  set test_mode [pad_pin_net pad_test_mode p2c]
  for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne $test_mode} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL" && $net eq $test_mode}]
}

# Whether a net drives the given net, directly or through buffers, inverter pairs, lockup latches
# and the AND gate with test_mode in front of the scan output
proc reaches {net end depth {inverted 0}} {
  if {$net eq $end} {
    return [expr {!$inverted}]
  }
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set inverter [expr {[string match sg13g2_inv_* $master] && [$iterm isInputSignal]}]
      if {$inverter || [regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]
          || [string match sg13g2_dllrq_* $master] && $pin eq "D"
          || [string match sg13g2_and2_* $master] && $pin in {A B}
             && [test_mode_net [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && [reaches [$output getNet] $end [expr {$depth + 1}] [expr {$inverted ^ $inverter}]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# A flop on the falling edge has an odd number of inverters on its clock, and such flops lead each chain.
proc falling_edge {inst} {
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
    } else {
      break
    }
  }
  return $falling
}

set on_chains 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_pin_net pad_scan_in$chain p2c]
  set end [pad_pin_net pad_scan_out$chain c2p]
  set length 0
  set last ""
  set rising_seen 0
  while {$net ne "NULL" && ![reaches $net $end 0]} {
    set next [scan_load $net 0]
    if {$next eq "NULL"} {
      break
    }
    set last [$next getInst]
    set net [[$last findITerm Q] getNet]
    incr length
    if {[falling_edge $last]} {
      if {$rising_seen} {
        fail "scan chain $chain has the falling-edge flop [$last getName] behind a rising-edge one"
      }
    } else {
      set rising_seen 1
    }
    if {$length > $scan_flops} {
      break
    }
  }
  if {$net eq "NULL" || ![reaches $net $end 0] || $length == 0 || $length > $scan_flops} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (after $length flops)"
    continue
  }
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops"
  incr on_chains $length
}
if {$on_chains != $scan_flops} {
  fail "$on_chains of $scan_flops scan flops are on the four chains"
}

# Signals route on Metal1 to Metal5, and the grid uses Metal1 rails, Metal5 over the SRAMs and the
# TopMetal1 and TopMetal2 straps.
if {![regexp {^Metal[1-5]-Metal[1-5]$} $signal_layers]} {
  fail "signal layers are $signal_layers, the plan has Metal1 to Metal5"
}
dict for {layer count} $wire_layers {
  if {![regexp {^Metal[1-5]$} $layer]} {
    fail "$count signal wires on $layer"
  }
}
if {[dict size $wire_layers]} {
  puts "signal wires on [join [lsort [dict keys $wire_layers]] {, }]"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set grid_layers [[$shape getTechLayer] getName] [$net getName] 1
      }
    }
  }
}
foreach layer [dict keys $grid_layers] {
  if {[lsearch -exact {Metal1 Metal5 TopMetal1 TopMetal2} $layer] < 0} {
    fail "grid wires on $layer"
  }
}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  foreach net {VDD VSS} {
    if {![dict exists $grid_layers $layer $net]} {
      fail "no $net grid wires on $layer"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: outline, utilization, keep-outs, pin sides, macro orientation, scan chains and layers of $level as planned"
