# Clock insertion from the pad and skew of core_clk and rx_clk, slow and fast corner

set root [file dirname [file dirname [file normalize [info script]]]]
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "$root/build/clocks"}]
set corners {slow fast}

# Limits from the specification
set insertion_limit 3.5
set skew_limits {core_clk 0.6 rx_clk 0.5}

# One corner: write the reports
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set design $::env(CLOCK_DESIGN)
  # Extracted parasitics, when given, else an estimate from placement
  set spef_key CLOCK_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($spef_key)] ? $::env($spef_key) : ""}]
  source $root/scripts/corner_session.tcl

  proc write_line {file text} {
    set report [open $file a]
    puts $report $text
    close $report
  }

  file mkdir $out
  set file $out/clocks_$corner.rpt
  close [open $file w]
  write_line $file "corner $corner $cells"
  write_line $file "parasitics $parasitics"

  # Every edge-triggered sink of each clock, with its arrivals
  foreach clock [dict keys $skew_limits] {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    # The macros' BIST clock pins have no clock-to-output arc, so they are added by name.
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
      if {[string match *BIST_CLK [get_full_name $pin]] && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
        lappend pins $pin
      }
    }
    write_line $file "clock $clock sinks [llength $pins]"
    foreach pin $pins {
      set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "macro" : "register"}]
      write_line $file "section $clock $kind [get_full_name $pin]"
      sta::redirect_file_append_begin $file
      report_arrival -digits 4 $pin
      sta::redirect_file_end
    }
  }
  write_line $file "end"
  exit 0
}

# Both corners, each in a session of its own. CLOCK_REPORTS names reports to parse instead.
if {![info exists ::env(CLOCK_REPORTS)]} {
  set reports {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr} message]} {
      puts stderr "clock_report: the $corner corner session failed: $message"
      exit 1
    }
    lappend reports $out/clocks_$corner.rpt
  }
  unset ::env(CLOCK_CORNER)
} else {
  set reports $::env(CLOCK_REPORTS)
}

set failed 0
foreach file $reports {
  if {[catch {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle

    # Late arrival of each sink, grouped by the port edge that clocks it. Insertion counts from that
    # edge at the port, and skew is the spread among the registers of one edge.
    set header [dict create]
    set arrivals [dict create]
    set reached [dict create]
    set section ""
    set ended 0
    set number 0
    foreach line $lines {
      incr number
      if {[string trim $line] eq ""} {
        continue
      } elseif {[regexp {^(corner|parasitics) (.*)$} $line -> key value]} {
        dict set header $key $value
      } elseif {[regexp {^clock (\S+) sinks (\d+)$} $line -> clock count]} {
        dict set header sinks,$clock $count
      } elseif {[regexp {^section (\S+) (register|macro) (\S+)$} $line -> clock kind pin]} {
        set section [list $clock $kind $pin]
        dict set header seen,$clock [expr {[dict exists $header seen,$clock] ? [dict get $header seen,$clock] + 1 : 1}]
      } elseif {$line eq "end"} {
        set ended 1
      } elseif {[regexp {^\((\S+) ([v^])\) r (---|[-\d.]+):(---|[-\d.]+) f (---|[-\d.]+):(---|[-\d.]+)$} $line -> clock mark early late]} {
        if {$section eq ""} {
          error "$file:$number: arrivals outside a section"
        }
        lassign $section owner kind pin
        # Every sink here is a rising-edge register or macro pin, so the rising arrival at the pin counts
        if {$clock eq $owner && $late ne "---"} {
          dict lappend arrivals $clock,[expr {$mark eq "^" ? "rise" : "fall"}],$kind [list $late $pin]
          dict set reached $clock $pin 1
        }
      } else {
        error "$file:$number: unparsed line: $line"
      }
    }
    if {!$ended} {
      error "$file: the report ends early"
    }
    foreach key {corner parasitics} {
      if {![dict exists $header $key]} {
        error "$file: the report has no $key line"
      }
    }
    set corner [lindex [dict get $header corner] 0]
    puts "\nClock insertion and skew at the $corner corner ([lindex [dict get $header corner] 1]), parasitics [dict get $header parasitics]"
    puts [format "%-9s %-5s %-9s %6s %9s %9s %9s" clock edge sinks count min max skew]

    dict for {clock skew_limit} $skew_limits {
      if {![dict exists $header sinks,$clock]} {
        error "$file: no section for $clock"
      }
      set seen [expr {[dict exists $header seen,$clock] ? [dict get $header seen,$clock] : 0}]
      if {$seen != [dict get $header sinks,$clock]} {
        error "$file: $clock has [dict get $header sinks,$clock] sinks but $seen sections"
      }
      set groups 0
      foreach edge {rise fall} {
        foreach kind {register macro} {
          if {![dict exists $arrivals $clock,$edge,$kind]} continue
          incr groups
          set period [expr {$clock eq "core_clk" ? 8.695 : 31.25}]
          set offset [expr {$edge eq "rise" ? 0.0 : $period / 2}]
          set times [lmap entry [dict get $arrivals $clock,$edge,$kind] { expr {[lindex $entry 0] - $offset} }]
          set low [tcl::mathfunc::min {*}$times]
          set high [tcl::mathfunc::max {*}$times]
          set skew [expr {$high - $low}]
          set mark ""
          if {$high > $insertion_limit} {
            append mark "  INSERTION"
          }
          if {$mark ne ""} {
            incr failed
          }
          puts [format "%-9s %-5s %-9s %6d %9.3f %9.3f %9.3f%s" $clock $edge $kind [llength $times] $low $high $skew $mark]
          lappend edge_times($edge) {*}$times
        }
        # The skew limit holds over every sink of one edge, the SRAMs' clock pins and the
        # registers behind clock gates included.
        if {[info exists edge_times($edge)]} {
          set low [tcl::mathfunc::min {*}$edge_times($edge)]
          set high [tcl::mathfunc::max {*}$edge_times($edge)]
          set skew [expr {$high - $low}]
          set mark [expr {$skew > $skew_limit ? "  SKEW" : ""}]
          if {$mark ne ""} {
            incr failed
          }
          puts [format "%-9s %-5s %-9s %6d %9.3f %9.3f %9.3f%s" $clock $edge all [llength $edge_times($edge)] $low $high $skew $mark]
          unset edge_times($edge)
        }
      }
      if {!$groups} {
        error "$file: no arrival of $clock at any sink"
      }
      # Sinks behind a test mux that case analysis turns to the other clock
      set idle [expr {$seen - ([dict exists $reached $clock] ? [dict size [dict get $reached $clock]] : 0)}]
      if {$idle} {
        puts [format "%-9s %-5s %-9s %6d" $clock - idle $idle]
      }
    }
  } message]} {
    puts stderr "clock_report: $message"
    exit 1
  }
}

if {$failed} {
  puts "\nclock_report: $failed limits missed (insertion $insertion_limit ns, skew [join $skew_limits { }] ns)"
  exit 1
}
puts "\nclock_report: insertion and skew within the limits"
exit 0
