# ADC lane slacks and DAC edge offsets at the pins, slow and fast corner

set root [file dirname [file dirname [file normalize [info script]]]]
set out [expr {[info exists ::env(LANE_OUT)] ? $::env(LANE_OUT) : "$root/build/lanes"}]

set adc_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_frame}
set dac_ports {dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_data[5] dac_frame}
set corners {slow fast}

# Windows from the specification
set adc_spread_limit 0.5
set dac_early_limit -0.5
set dac_late_limit 1.5

# One corner: write the reports
if {[info exists ::env(LANE_CORNER)]} {
  set corner $::env(LANE_CORNER)
  set design $::env(LANE_DESIGN)
  # Extracted parasitics, when given, else an estimate from placement
  set spef_key LANE_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($spef_key)] ? $::env($spef_key) : ""}]
  source $root/scripts/corner_session.tcl

  proc write_line {file text} {
    set report [open $file a]
    puts $report $text
    close $report
  }

  # The timer writes its reports straight into the file, so the labels are appended between them
  file mkdir $out
  set file $out/lanes_$corner.rpt
  close [open $file w]
  write_line $file "corner $corner $cells"
  write_line $file "parasitics $parasitics"

  # Each lane feeds one rising-edge and one falling-edge capture register
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach lane $adc_ports {
    set ends [lmap end [get_fanout -from [get_ports $lane] -endpoints_only -flat] {
      if {![dict exists $data_pins [get_full_name $end]]} continue
      set end
    }]
    write_line $file "lane $lane endpoints [llength $ends]"
    foreach end $ends {
      foreach side {max min} {
        write_line $file "section adc $lane [get_full_name $end] $side"
        report_checks -from [get_ports $lane] -to $end -path_delay $side -format full_clock_expanded -digits 4 >> $file
      }
    }
  }

  # Each DAC lane against the dac_clk edge of the same rx_clk edge
  foreach lane $dac_ports {
    foreach edge {rise fall} {
      foreach side {max min} {
        write_line $file "section dac $lane $edge $side"
        report_checks -${edge}_from [get_clocks rx_clk] -to [get_ports $lane] -path_delay $side \
          -format full_clock_expanded -digits 4 >> $file
      }
    }
  }
  write_line $file "end"
  exit 0
}

# Both corners, each in a session of its own, since generated clocks mix corners in one.
# LANE_REPORTS names reports to parse instead.
if {![info exists ::env(LANE_REPORTS)]} {
  set reports {}
  foreach corner $corners {
    set ::env(LANE_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr} message]} {
      puts stderr "lane_table: the $corner corner session failed: $message"
      exit 1
    }
    lappend reports $out/lanes_$corner.rpt
  }
  unset ::env(LANE_CORNER)
} else {
  set reports $::env(LANE_REPORTS)
}

# Parse one report_checks text into a dict; any line of another form is an error
proc parse_path {lines where} {
  set path [dict create phase launch]
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]] || [regexp {^\s*Delay\s+Time\s+Description} $line]} {
      continue
    }
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): (.*)$} $line -> key value]} {
      dict set path $key $value
      continue
    }
    if {[regexp {^\s+\((.*)\)$} $line]} {
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+data (arrival|required) time$} $line -> time kind]} {
      # The summary under the path repeats both times, the arrival negated
      if {![dict exists $path $kind]} {
        dict set path $kind $time
      }
      if {$kind eq "arrival" && [dict get $path phase] eq "launch"} {
        dict set path phase capture
      }
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
      dict set path phase done
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time text]} {
      set phase [dict get $path phase]
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock edge]} {
        # rx_clk' is the inverted clock, so its rising edge is the falling edge of rx_clk
        if {[string index $clock end] eq "'"} {
          set clock [string range $clock 0 end-1]
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        if {![dict exists $path $phase.edge_time]} {
          dict set path $phase.clock $clock
          dict set path $phase.edge $edge
          dict set path $phase.edge_time $time
        }
      } elseif {$text eq "clock reconvergence pessimism"} {
        dict set path $phase.common $delay
      } elseif {$text eq "input external delay"} {
        dict set path external $time
      } elseif {[regexp {^(\S+)/CLK \(} $text -> register]} {
        dict set path $phase.register $register
        dict set path $phase.clock_pin $time
      } elseif {[regexp {^dac_clk \(out\)$} $text]} {
        dict set path $phase.dac_clk $time
      } elseif {![regexp {^(clock source latency|clock network delay \((propagated|ideal)\)|output external delay|clock uncertainty|library (setup|hold) time|\S+ \(\S+\))$} $text]} {
        error "$where: unparsed line: $line"
      }
      continue
    }
    error "$where: unparsed line: $line"
  }
  return $path
}

proc need {path keys where} {
  foreach key $keys {
    if {![dict exists $path $key]} {
      error "$where: the report has no $key"
    }
  }
}

# Every row is marked against its window and goes to the table as well as to the log
set failed 0
set table {}
proc row {text} {
  global table
  lappend table $text
  puts $text
}
proc verdict {missed} {
  global failed
  if {$missed} {
    incr failed
    return missed
  }
  return met
}

foreach file $reports {
  if {[catch {
    set handle [open $file]
    set text [read $handle]
    close $handle

    # Split the report into its sections
    set sections [dict create]
    set name ""
    set header [dict create]
    set ended 0
    foreach line [split $text "\n"] {
      if {[regexp {^(corner|parasitics) (.*)$} $line -> key value]} {
        dict set header $key $value
      } elseif {[regexp {^lane (\S+) endpoints (\d+)$} $line -> lane count]} {
        dict set header endpoints,$lane $count
      } elseif {[regexp {^section (.*)$} $line -> name]} {
        if {[dict exists $sections $name]} {
          error "$file: section $name appears twice"
        }
        dict set sections $name {}
      } elseif {$line eq "end"} {
        set ended 1
        set name ""
      } elseif {$name ne ""} {
        dict lappend sections $name $line
      } elseif {[string trim $line] ne ""} {
        error "$file: unparsed line outside a section: $line"
      }
    }
    need $header {corner parasitics} $file
    if {!$ended} {
      error "$file: the report ends early"
    }
    set corner [lindex [dict get $header corner] 0]
    # The SPEF goes by its name alone, so that the table does not depend on the build folder.
    regsub {\((.*/)?([^/]*)\)$} [dict get $header parasitics] {(\2)} parasitics
    if {[llength $table]} {
      row ""
    }
    row "Lane table at the $corner corner ([lindex [dict get $header corner] 1]), parasitics $parasitics"

    # ADC lanes
    row ""
    row "ADC capture. Slacks count beyond the 0.8 ns that every lane must keep, and the data and clock"
    row "delays run from the pins to the capture register (ns)."
    row [format "%-12s %-5s %9s %9s %9s %9s %9s %9s  %s" lane edge setup hold data_max clock_max data_min clock_min window]
    set spreads [dict create]
    foreach lane $adc_ports {
      need $header [list endpoints,$lane] $file
      if {[dict get $header endpoints,$lane] != 2} {
        error "$file: $lane reaches [dict get $header endpoints,$lane] registers, not one on each edge"
      }
      set found [dict create]
      dict for {name lines} $sections {
        lassign $name kind section_lane end side
        if {$kind ne "adc" || $section_lane ne $lane} continue
        set path [parse_path $lines "$file: $name"]
        need $path {slack arrival external capture.edge capture.edge_time capture.clock_pin} "$file: $name"
        set edge [dict get $path capture.edge]
        set data [expr {[dict get $path arrival] - [dict get $path external]}]
        set clock [expr {[dict get $path capture.clock_pin] - [dict get $path capture.edge_time]}]
        dict set found $edge $side [list [dict get $path slack] $data $clock]
        dict lappend spreads $edge,$side [expr {$data - $clock}]
      }
      foreach edge {fall rise} {
        foreach side {max min} {
          if {![dict exists $found $edge $side]} {
            error "$file: no $side section for the $edge-edge register of $lane"
          }
        }
        lassign [dict get $found $edge max] setup data_max clock_max
        lassign [dict get $found $edge min] hold data_min clock_min
        set mark [verdict [expr {$setup < 0 || $hold < 0}]]
        row [format "%-12s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $lane $edge $setup $hold $data_max $clock_max $data_min $clock_min $mark]
      }
    }

    # Spread of data minus clock over the lanes
    row ""
    row "Data minus clock delay over the seven ADC lanes, limit $adc_spread_limit ns"
    row [format "%-18s %-5s %9s %9s %9s  %s" registers paths lowest highest spread window]
    foreach key [lsort [dict keys $spreads]] {
      set values [dict get $spreads $key]
      if {[llength $values] != [llength $adc_ports]} {
        error "$file: [llength $values] lanes for $key"
      }
      lassign [split $key ,] edge side
      set lowest [tcl::mathfunc::min {*}$values]
      set highest [tcl::mathfunc::max {*}$values]
      set spread [expr {$highest - $lowest}]
      row [format "%-18s %-5s %9.3f %9.3f %9.3f  %s" "$edge-edge" $side $lowest $highest $spread [verdict [expr {$spread > $adc_spread_limit}]]]
    }

    # DAC lanes
    row ""
    row "DAC launch. The offset is the lane's edge minus its dac_clk edge at the pins, window $dac_early_limit to"
    row "+$dac_late_limit ns. The slacks are those of the output checks, and rx_clk runs from its pin to the launch"
    row "registers of the lane and of dac_clk (ns)."
    row [format "%-12s %-5s %9s %9s %9s %9s %11s %11s  %s" lane edge early late hold setup rx_at_lane rx_at_clock window]
    foreach lane $dac_ports {
      foreach edge {rise fall} {
        set values [dict create]
        foreach side {max min} {
          set name "dac $lane $edge $side"
          if {![dict exists $sections $name]} {
            error "$file: no section $name"
          }
          set path [parse_path [dict get $sections $name] "$file: $name"]
          need $path {slack arrival launch.edge_time launch.clock_pin capture.dac_clk capture.edge_time capture.clock_pin capture.common} "$file: $name"
          # The shared part of rx_clk moves lane and dac_clk together, so its derate is credited back
          set clock_edge [expr {[dict get $path capture.dac_clk] + [dict get $path capture.common]}]
          dict set values $side offset [expr {[dict get $path arrival] - $clock_edge}]
          dict set values $side slack [dict get $path slack]
          dict set values $side launch [expr {[dict get $path launch.clock_pin] - [dict get $path launch.edge_time]}]
          dict set values $side clock [expr {[dict get $path capture.clock_pin] - [dict get $path capture.edge_time]}]
        }
        set early [dict get $values min offset]
        set late [dict get $values max offset]
        set mark [verdict [expr {$early < $dac_early_limit || $late > $dac_late_limit \
          || [dict get $values min slack] < 0 || [dict get $values max slack] < 0}]]
        row [format "%-12s %-5s %9.3f %9.3f %9.3f %9.3f %11.3f %11.3f  %s" $lane $edge $early $late \
          [dict get $values min slack] [dict get $values max slack] [dict get $values max launch] [dict get $values max clock] $mark]
      }
    }
  } message]} {
    puts stderr "lane_table: $message"
    exit 1
  }
}

row ""
if {$failed == 1} {
  row "One row misses its window."
} elseif {$failed} {
  row "$failed rows miss their window."
} else {
  row "Every row meets its window."
}

# The table file is written only once every report has been read.
if {[info exists ::env(LANE_TABLE)]} {
  set handle [open $::env(LANE_TABLE) w]
  puts $handle [join $table "\n"]
  close $handle
}
exit [expr {$failed > 0}]
