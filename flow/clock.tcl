# Clock trees and timing repair

source flow/setup.tcl

set block [ord::get_db_block]

# Port clock leaves
# The eight DAC launch pairs and the seven ADC capture pairs each get one buffer per rx_clk edge,
# which drives the rising-edge registers or the pairs' own clock inverters, and nothing else. The
# tree builder balances each leaf as one sink and can no longer spread the registers of one
# edge over branches of different depth, so the lanes and dac_clk leave, and the lanes are
# captured, on one clock arrival per edge. The leaves are kept out of repair.
proc port_clock_leaf {name pins} {
  set block [ord::get_db_block]
  set insts {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "clock: no instance for the port clock pin $pin"
    }
    lappend insts $inst
    $inst setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
    -buffer_name $name -net_name ${name}_net]
  foreach inst $insts {
    $inst setDoNotTouch [regexp $::hand_placed [$inst getName]]
  }
  set leaf [$block findInst [get_full_name $buffer]]
  $leaf setDoNotTouch 1
  lappend ::port_leaves $leaf
  puts "clock: [get_full_name $buffer] drives [llength $pins] pins"
}

set port_leaves {}
set dac_cells {u_dac_lane0 u_dac_lane1 u_dac_lane2 u_dac_lane3 u_dac_lane4 u_dac_lane5 u_dac_frame u_dac_clock}
set adc_cells {u_adc_lane0 u_adc_lane1 u_adc_lane2 u_adc_lane3 u_adc_lane4 u_adc_lane5 u_adc_frame}
foreach {kind cells} [list dac $dac_cells adc $adc_cells] {
  set rising {}
  set falling {}
  foreach cell $cells {
    lappend rising [get_full_name [get_pins u_rx_port.$cell.rise_q*/CLK]]
    lappend falling u_rx_port.$cell.u_clock_inverter.inverter_cell/A
  }
  port_clock_leaf ${kind}_rise_leaf $rising
  port_clock_leaf ${kind}_fall_leaf $falling
}

# DAC edge offsets
# The output pads rise slower than they fall into 8 pF, so a lane that falls while dac_clk rises
# comes early in its window, most at the fast corner, and a lane that rises while dac_clk falls
# comes late, most at the slow corner. One buffer between the rising leaf and the lanes' rising
# registers, and one between the falling leaf and the clock inverter of dac_clk, move both edges
# towards the middle of the -0.5 to +1.5 ns window. A buffer slows down with the corner as the
# pad does.
set lane_rise_pins [lmap cell [lrange $dac_cells 0 end-1] {get_full_name [get_pins u_rx_port.$cell.rise_q*/CLK]}]
port_clock_leaf dac_rise_lane_offset $lane_rise_pins
port_clock_leaf dac_fall_clock_offset [list u_rx_port.u_dac_clock.u_clock_inverter.inverter_cell/A]
foreach leaf $port_leaves {
  [[$leaf findITerm X] getNet] setDoNotTouch 1
}

# Launch register outputs
# The output of each DAC launch register drives the XOR and, behind one buffer, its partner's
# feedback and the scan chain, so that every lane's register sees the same load.
foreach cell $dac_cells {
  foreach register {rise_q fall_q} {
    set output [get_pins u_rx_port.$cell.$register*/Q]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {![string match u_rx_port.$cell.combine_cell/* [get_full_name $pin]]} {
        lappend loads [get_full_name $pin]
      }
    }
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $loads] \
        -buffer_name ${cell}_${register}_tap -net_name ${cell}_${register}_tap
    }
  }
}

# Port lane paths
# Timing repair in a session with both corners sees dac_clk, a generated clock, with the slow
# corner's latency at the fast one, and pads the DAC lanes between their launch registers and the
# XOR for hold misses that no single corner has. Those cells push the lanes late in their window.
# The nets of every launch and capture cell are therefore kept as synthesis wrote them.
set lane_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_rx_port\.u_(dac|adc)_(lane[0-9]|frame|clock)\.} [$inst getName]] || ![regexp $hand_placed [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr lane_nets
    }
  }
}
puts "clock: $lane_nets nets of the port lanes kept out of repair"

# The test clock muxes pass core_clk to the rx_clk and spi_clk registers in shift mode only. Their
# test inputs are taken off core_clk while the trees are built, or the builder follows core_clk
# through them and hangs those registers on the core_clk tree.
set core_clock_net NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
    set core_clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$core_clock_net eq "NULL"} {
  error "clock: the core_clk pad drives no net"
}
set test_muxes {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend test_muxes $inst
  }
}
if {[llength $test_muxes] == 0} {
  error "clock: no test clock mux on core_clk"
}
foreach inst $test_muxes {
  $inst setDoNotTouch 0
  [$inst findITerm A1] disconnect
}

# Clock pins of the SRAM macros, which are clocked ahead of the registers below
set sram_clock_lead 0.20
set sram_clock_lead_max 0.26
set sram_macros {}
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend sram_macros [$inst getName]
  # A BIST clock pin counts where the wrapper ties it to its port's clock net.
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^([AB]_)?CLK$} $pin] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins [$inst getName] [$inst getName]/$pin
    } elseif {[regexp {^([AB]_)?BIST_CLK$} $pin -> port] && [$iterm getNet] ne "NULL"
        && [$iterm getNet] eq [[$inst findITerm ${port}CLK] getNet]} {
      dict lappend sram_clock_pins [$inst getName] [$inst getName]/$pin
    }
  }
}

# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The builder copies a mux that drives many sinks, and a copy has no test input either. A copy
# belongs to the test mux whose functional clock reaches it through the buffers and inverters of
# the tree.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set mux_groups [dict create]
foreach original $test_muxes {
  dict set mux_groups [$original getName] {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$inst findITerm A1] getNet] ne "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm A0] getNet]]
  foreach original $test_muxes {
    if {$source eq [clock_source [[$original findITerm A0] getNet]]} {
      dict lappend mux_groups [$original getName] $inst
      break
    }
  }
}

# Test clock chains
# In shift mode the test muxes would take core_clk straight from the pad, ahead of the core_clk
# tree, and clock the rx_clk and spi_clk registers up to 0.8 ns before the core registers at the
# slow corner. Every functional path from those registers into the core then misses hold in
# shift, since the kit's flops check hold at D whatever the scan enable selects. Each mux group
# therefore takes its test clock through a chain of clock buffers, grown until the median
# arrival of its registers meets the median of the core registers. Buffers slow down with the
# corner as the tree does, so the chain keeps the branches together at both corners.
read_shift_mode
estimate_parasitics -placement

proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# rising-edge register clock pins of each functional clock, measured in shift at the slow corner
set clock_pins [dict create]
foreach clock {core_clk rx_clk spi_clk} {
  dict set clock_pins $clock [all_registers -rise_clock $clock -clock_pins -edge_triggered]
}
set_mode shift

dict for {original muxes} $mux_groups {
  set branch [lindex [split $original .] 0]
  set branch_pins [dict get $clock_pins [expr {$branch eq "rx_clock_mux" ? "rx_clk" : "spi_clk"}]]
  foreach inst $muxes {
    $inst setDoNotTouch 0
    [$inst findITerm A1] connect $core_clock_net
  }
  # A chain's last buffer drives the test inputs of its muxes, so more than eight copies take
  # parallel chains of at most eight muxes each, from west to east.
  set muxes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $muxes]
  set chain_count [expr {([llength $muxes] + 7) / 8}]
  set chain_size [expr {([llength $muxes] + $chain_count - 1) / $chain_count}]
  set stages 0
  while {1} {
    set core_arrival [median_arrival [dict get $clock_pins core_clk]]
    set branch_arrival [median_arrival $branch_pins]
    set gap [expr {$core_arrival - $branch_arrival}]
    puts [format "clock: %s branch %.3f ns, core %.3f ns, gap %.3f ns after %d buffers" \
      $branch $branch_arrival $core_arrival $gap $stages]
    if {$stages > 0 && ($gap < 0.06 || $stages >= 12)} {
      break
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set members [lrange $muxes [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
      set loads [lmap inst $members {get_full_name [get_pins [$inst getName]/A1]}]
      set name ${branch}_test_clock_$stages
      if {$chain > 0} {
        append name _$chain
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -buffer_name $name -net_name $name]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    incr stages
    estimate_parasitics -placement
  }
  foreach inst $muxes {
    $inst setDoNotTouch 1
  }
  puts "clock: [llength $muxes] muxes of $branch take the test clock through $chain_count chains of $stages buffers"
}
set_mode func

# SRAM clock arrival
# The SRAMs check hold on their address, data and enable pins for up to 1.03 ns at the slow
# corner (0.40 ns at the fast one), where a register launching from the same tree gives about
# half of that, and the repair padded about 530 such inputs with buffers. Part of that hold is met
# by clocking the macros early. A tree built with the macros' pins set early delays every
# register to make room (3.5 mW more clock power on the workload), so the tree is built balanced
# and each macro then takes its clock from higher up: its pins move from their leaf to a tap
# buffer of their own, which stands beside a buffer of the tree further up and takes that
# buffer's input, one level at a time, until the macro comes SRAM_CLOCK_LEAD ahead of the median
# core register at the slow corner. Where a level overshoots SRAM_CLOCK_LEAD_MAX, clock buffers
# in series after the tap take it back, so that the skew limit, which counts the macros, holds.
# The read data leaves the macro earlier by as much, and the address and data paths into it,
# which have several nanoseconds to spare, lose it.
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set register_median [median_arrival $register_pins]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
proc sram_lead {pins} {
  global register_median
  return [expr {$register_median - [median_arrival [get_pins $pins]]}]
}
foreach macro $sram_macros {
  set inst [$block findInst $macro]
  set pin_names [dict get $sram_clock_pins $macro]
  set iterms [lmap name $pin_names {$inst findITerm [file tail $name]}]
  set leaf_net [[lindex $iterms 0] getNet]
  set name [string map {. _} $macro]_clock_tap
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm VDD] connect [$block findNet VDD]
  [$tap findITerm VSS] connect [$block findNet VSS]
  $tap setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm X] connect $tap_net
  # one level up at a time
  set source $leaf_net
  set levels 0
  set blocked 0
  while {$levels < 6} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set passed [$driver getInst]
    set upper [[$passed findITerm A] getNet]
    # The tap stops below a tree net that already drives eight loads, the fanout limit.
    set upper_loads [llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isOutputSignal}] 1]]
    if {$upper_loads >= 8} {
      set blocked 1
      break
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $upper
    $tap setLocation {*}[$passed getLocation]
    estimate_parasitics -placement
    incr levels
    if {[sram_lead $pin_names] >= $sram_clock_lead} {
      break
    }
    set source $upper
  }
  if {$levels == 0 && !$blocked} {
    error "clock: $macro has no tree buffer above its clock pins"
  }
  # clock buffers in series while the lead overshoots
  set series 0
  while {[sram_lead $pin_names] > $sram_clock_lead_max && $series < 4} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_names] \
      -buffer_name ${name}_$series -net_name ${name}_$series]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr series
    estimate_parasitics -placement
  }
  $tap setDoNotTouch 1
  # a leaf buffer left without loads goes
  if {[llength [$leaf_net getITerms]] == 1} {
    set orphan [[$leaf_net getFirstOutput] getInst]
    [$orphan findITerm A] disconnect
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $leaf_net
  }
  estimate_parasitics -placement
  puts [format "clock: %s clock %.3f ns ahead of the median register (%.3f ns) at the slow corner, tapped %d levels up, %d buffers in series" \
    $macro [sram_lead $pin_names] $register_median $levels $series]
}

# Skew budget. The skew limit of 0.6 ns counts the macros' clock pins, so the earliest macro may
# lead the latest register by at most SRAM_SKEW_BUDGET at the slow corner on this stage's
# estimate. On the extracted layout of run 16 the registers came 0.14 ns and the tapped macros
# 0.34 ns earlier than this estimate (the long wires from the taps weigh less once extracted), so
# a budget of 0.52 ns here gave 0.717 ns there, and the budget is 0.30 ns. The earliest macro
# takes one more clock buffer in series until the budget holds.
set sram_skew_budget 0.30
set latest_register [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
for {set step 0} {$step < 20} {incr step} {
  set earliest 1e9
  foreach macro $sram_macros {
    set arrival [median_arrival [get_pins [dict get $sram_clock_pins $macro]]]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_macro $macro
    }
  }
  set skew [expr {$latest_register - $earliest}]
  if {$skew <= $sram_skew_budget} {
    break
  }
  set name [string map {. _} $earliest_macro]_clock_budget_$step
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [dict get $sram_clock_pins $earliest_macro]] \
    -buffer_name $name -net_name $name]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  estimate_parasitics -placement
  puts [format "clock: %s a buffer later, skew %.3f ns over the budget" $earliest_macro [expr {$skew - $sram_skew_budget}]]
}
puts [format "clock: latest register %.3f ns, earliest SRAM %.3f ns, skew %.3f ns (budget %.2f ns) at the slow corner" \
  $latest_register $earliest $skew $sram_skew_budget]

report_clock_skew -setup > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt

# Hold is padded here to 0.05 ns on placement estimates, and only at the ends under that margin,
# since the repair otherwise keeps slack in hand at every narrow end. The routed stages pad
# again on their own parasitics, so a larger margin here only adds buffers that the extracted
# layout does not need.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_by_scene $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

# every mux input connected, test clock muxes and their copies included
set open_inputs {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    foreach pin {A0 A1 S} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open_inputs [$inst getName]/$pin
      }
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "clock: [llength $open_inputs] mux inputs unconnected: [lrange $open_inputs 0 9]"
}

global_connect
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
