# Checks that stop the flow after placement

set failures {}

# constraints read cleanly, every endpoint timed
if {[regexp -line {^.*(not found|matches no|no (ports|pins|cells|nets|clocks) match).*$} $sdc_messages line]} {
  lappend failures "constraint matches nothing: $line"
}
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts $setup_messages

# A port that a clock is defined on (the forwarded dac_clk) is a clock source, not a data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line - name]} {
    if {[lsearch -exact $clock_ports $name] < 0} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
foreach pattern {unclocked {not connected to a clock} {combinational loop}} {
  if {[regexp -line "^Warning: There .*$pattern.*\$" $setup_messages line]} {
    lappend failures "check_setup: $line"
  }
}

# macros fixed inside the core, on the placement grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# Kit cells of the RTL: as many as in the synthesized netlist, and all untouched
set netlist [open [file join [file dirname $stage_dir] synth $top.v]]
set expected 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sg13g2_\S+ \\?(\S+)\s} $line - name] && [regexp $hand_placed $name]} {
    incr expected
  }
}
close $netlist
set kept 0
foreach inst [$block getInsts] {
  if {[regexp $hand_placed [$inst getName]]} {
    incr kept
    if {![$inst isDoNotTouch]} {
      lappend failures "kit cell [$inst getName] is not dont_touch"
    }
  }
}
puts "checks: $kept of $expected kit cells of the RTL"
if {$kept != $expected} {
  lappend failures "$kept kit cells of the RTL are left of $expected in the synthesized netlist"
}

# supply pins and grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies clean"
