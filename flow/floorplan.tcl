# Floorplan of the flat chip

source flow/setup.tcl

# The RTL places some kit cells by hand: the ADC delay chains, the DAC launch cells, the local
# clock inverters, the test clock muxes and the clock gates. Their delays are part of the timing
# plan, and repair takes a delay cell for a buffer that it may remove, so none of them is touched.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp $hand_placed [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/scan.tcl

set dbu [$block getDbUnitsPerMicron]

# core size from cells and macros, scan flops included
set utilization 0.56
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Each level's outline is frozen with its RTL at the rows that 56% gave then. A later netlist keeps
# it, and its own starting utilization is printed below. For maewo_ocr14, 56% gave 447 rows, and 448
# is the nearest count whose height is a whole number of sites (3528), so the core is exactly square.
set frozen_rows [dict create maewo_ocr 424 maewo_ocr14 448]
set rows [dict get $frozen_rows $top]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_height / $site_width) * $site_width}]

# Seal ring 70 um and bond pads 70 um outside the 180 um pads, then about 43 um for the
# core ring and the pad wires. The offset is a multiple of the site and the row.
set seal_offset 70.0
set bond_size 70.0
set pad_length 180.0
set core_offset 362.88
set die_width [expr {$core_width + 2 * $core_offset}]
set die_height [expr {$core_height + 2 * $core_offset}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]

# Tracks on the cells' grid, 0.48 um across and 0.42 um along the rows on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / double($dbu)}]
set cy0 [expr {[$core yMin] / double($dbu)}]
set cx1 [expr {[$core xMax] / double($dbu)}]
set cy1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, start %.1f%% (%.0f rows at 56%%)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {ceil($side / $row_height)}]]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_offset + $bond_size}]

# The pad of a port is the instance whose pin "pad" is on the port's net.
proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "floorplan: no pad on port $port"
}

proc supply_pads {kind edge} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^pad_${kind}_${edge}\[0-9\]+\$" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places the pads of one edge in the given order, 10 um apart so that a filler stands between
# any two, with the anchor pad centred on the given coordinate and the row held inside its corners.
proc place_edge {row pads anchor centre low high} {
  set pitch 90.0
  set width 80.0
  set index [lsearch -exact $pads $anchor]
  set start [expr {$centre - $index * $pitch - $width / 2}]
  set length [expr {[llength $pads] * $pitch - ($pitch - $width)}]
  set start [expr {min(max($start, $low), $high - $length)}]
  set start [expr {round($start)}]
  foreach pad $pads {
    place_pad -row $row -location $start $pad
    set start [expr {$start + $pitch}]
  }
}

# Rows of the pad ring run between the corner cells.
set row_low [expr {$seal_offset + $bond_size + $pad_length}]
set row_high [expr {$die_width - $row_low}]

# Macros, found by their wrapper's instance name. Pins lie on the lower edge of the macro in R0,
# so R0 faces them south and MX faces them north.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro in $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro rows, north to south, set the heights of the two logic bands.
set north_height [lindex [macro_size [find_macro delay128_ram]] 1]
set upper_height [expr {max([lindex [macro_size [find_macro rx_block_ram]] 1], [lindex [macro_size [find_macro history_ram]] 1])}]
set lower_height [lindex [macro_size [find_macro spectrum_ram]] 1]
set south_height [lindex [macro_size [find_macro coef_ram]] 1]
set band [expr {($cy1 - $cy0 - $north_height - $upper_height - $lower_height - $south_height) / 2}]
set upper_band_centre [expr {$cy1 - $north_height - $band / 2}]
set lower_band_centre [expr {$cy0 + $south_height + $band / 2}]
set die_centre [expr {$die_width / 2}]

# north edge, clock at the centre with the host pins beside it
set signals {}
foreach port {rst_n spi_clk core_clk spi_cs_n spi_mosi spi_miso} {
  lappend signals [port_pad $port]
}
set pads [concat [supply_pads vdd n] [supply_pads iovdd n] $signals [supply_pads iovss n] [supply_pads vss n]]
place_edge IO_NORTH $pads pad_core_clk $die_centre $row_low $row_high

# west edge, ADC lanes around rx_clk at the height of the upper band
set signals {}
foreach port {adc_data[0] adc_data[1] adc_data[2] rx_clk adc_data[3] adc_data[4] adc_data[5] adc_frame} {
  lappend signals [port_pad $port]
}
set pads [concat [supply_pads vdd w] [supply_pads vss w] [supply_pads iovdd w] [supply_pads iovss w] $signals]
place_edge IO_WEST $pads [port_pad rx_clk] $upper_band_centre $row_low $row_high

# east edge, DAC lanes around dac_clk at the height of the lower band, between IO supply pairs
set signals {}
foreach port {dac_data[0] dac_data[1] dac_data[2] dac_clk dac_data[3] dac_data[4] dac_data[5] dac_frame} {
  lappend signals [port_pad $port]
}
set io_supply [concat [supply_pads iovdd e] [supply_pads iovss e]]
set io_low [lsort -dictionary [lsearch -all -inline $io_supply *0]]
set io_high [lsort -dictionary [lsearch -all -inline -not $io_supply *0]]
set pads [concat $io_low $signals $io_high [supply_pads vdd e] [supply_pads vss e]]
place_edge IO_EAST $pads [port_pad dac_clk] $lower_band_centre $row_low $row_high

# south edge, test pins
set signals {}
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] test_mode scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  lappend signals [port_pad $port]
}
set pads [concat [supply_pads vdd s] [supply_pads iovdd s] $signals [supply_pads iovss s] [supply_pads vss s]]
place_edge IO_SOUTH $pads [port_pad test_mode] $die_centre $row_low $row_high

# corners, fillers, bond pads and the ports on the pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_size}]] $pad_cells
place_io_terminals */pad
remove_io_rows

# Snaps a corner to whole sites from the core's left edge and whole rows from its bottom.
proc on_grid {x y} {
  global cx0 cy0 site_width row_height
  set x [expr {$cx0 + floor(($x - $cx0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$cy0 + floor(($y - $cy0) / $row_height + 1e-6) * $row_height}]
  return [list $x $y]
}

set pin_halo 30.0
set side_halo 5.0
set channel 30.0

proc put_macro {wrapper x y orientation} {
  global pin_halo side_halo channel
  set inst [find_macro $wrapper]
  lassign [macro_size $inst] width height
  lassign [on_grid $x $y] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Halo as left, bottom, right and top in the die's frame, a hard blockage over it, and half
  # density in the pin channel beyond it, where hold buffers of the SRAM inputs go
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set side [expr {round($side_halo * $dbu)}]
  set pin [expr {round($pin_halo * $dbu)}]
  if {$orientation eq "R0"} {
    odb::dbBox_create $inst $side $pin $side $side
  } else {
    odb::dbBox_create $inst $side $side $side $pin
  }
  set x0 [expr {$x - $side_halo}]
  set x1 [expr {$x + $width + $side_halo}]
  if {$orientation eq "R0"} {
    set halo [list $x0 [expr {$y - $pin_halo}] $x1 [expr {$y + $height + $side_halo}]]
    set pin_channel [list $x0 [expr {$y - $pin_halo - $channel}] $x1 [expr {$y - $pin_halo}]]
  } else {
    set halo [list $x0 [expr {$y - $side_halo}] $x1 [expr {$y + $height + $pin_halo}]]
    set pin_channel [list $x0 [expr {$y + $height + $pin_halo}] $x1 [expr {$y + $height + $pin_halo + $channel}]]
  }
  create_blockage -region [clip_to_core $halo] -inst [$inst getName]
  create_blockage -region [clip_to_core $pin_channel] -max_density 50
  return [list $x $y $width $height]
}

proc clip_to_core {box} {
  global cx0 cy0 cx1 cy1
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
}

# north row, pins south into the upper band
set width [lindex [macro_size [find_macro delay64_ram]] 0]
put_macro delay128_ram $cx0 [expr {$cy1 - $north_height}] R0
put_macro delay64_ram [expr {$cx1 - $width}] [expr {$cy1 - $north_height}] R0

# south row, pins north into the lower band
set width [lindex [macro_size [find_macro out_half_ram]] 0]
put_macro coef_ram $cx0 $cy0 MX
put_macro out_half_ram [expr {$cx1 - $width}] $cy0 MX

# DAC launch column
# The upper DAC pads (dac_data5 and dac_frame) face the east end of the spine. The spine's east
# macros stand back from the core edge by one launch row (the launch cells of a lane side by
# side, as placement puts them) and their side halo, so that every lane's launch cells sit
# beside their pad with the same stub.
set launch_row 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_rx_port\.u_dac_frame\.(driver_cell|u_lane_delay|combine_cell|fall_q|rise_q|u_clock_inverter)} [$inst getName]]} {
    set launch_row [expr {$launch_row + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
if {$launch_row == 0.0} {
  error "floorplan: no launch cells of dac_frame"
}
set launch_column [expr {ceil(($launch_row + 2 * $side_halo + 4.0) / $site_width) * $site_width}]
puts [format "floorplan: DAC launch row %.1f um, the spine's east macros stand %.1f um from the core edge" $launch_row $launch_column]

# spine back to back, upper half pins north, lower half pins south
lassign [on_grid $cx0 [expr {$cy0 + $south_height + $band + $lower_height}]] - spine
set width [lindex [macro_size [find_macro history_ram]] 0]
lassign [put_macro rx_block_ram $cx0 $spine MX] - - west_width west_height
put_macro history_ram [expr {$cx1 - $launch_column - $width}] $spine MX
set width [lindex [macro_size [find_macro reorder_ram]] 0]
lassign [put_macro spectrum_ram $cx0 [expr {$spine - $lower_height}] R0] - spine_bottom
lassign [put_macro reorder_ram [expr {$cx1 - $launch_column - $width}] [expr {$spine - $lower_height}] R0] east_start

# power_ram alone at the west end of the lower band, pins north toward the canceller
set height [lindex [macro_size [find_macro power_ram]] 1]
lassign [put_macro power_ram $cx0 [expr {$lower_band_centre - $height / 2}] MX] - power_y power_width power_height

# The wires between coef_ram's pins and the canceller turn north past power_ram's east end, where
# maewo_ocr14's global route overflowed with the cells packed up to the halo. Half density there
# leaves them room. maewo_ocr keeps the floorplan of its release.
if {$top ne "maewo_ocr"} {
  set power_east [expr {$cx0 + $power_width + $side_halo}]
  create_blockage -region [list $power_east [expr {$cy0 + $south_height + $pin_halo + $channel}] \
    [expr {$power_east + $channel}] [expr {$power_y + $power_height + $pin_halo}]] -max_density 50
}

# The spine gap carries the signals between the bands and holds no cells.
create_blockage -region [list [expr {$cx0 + $west_width}] $spine_bottom $east_start [expr {$spine + $west_height}]]

cut_rows -halo_width_x 1 -halo_width_y 1

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
report_design_area
