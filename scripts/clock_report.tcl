set modes {func capture}
set corners {slow typical fast}
set insertion_limit 350.0
set skew_limit 80.0
set scan_enable_limit [expr {3 * 888.8}]

# TREE SINKS
# Every register and SRAM clock pin below a root mux, found through the
# tree's buffers and inverters.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_sinks $output]
      }
    }
  }
  return $found
}

# Latest arrival at the pin, in ps by corner, launched by a rising edge of
# the clock: the clock itself at a clock pin, data elsewhere. Insertion is the
# latest of these at any sink and skew their spread, both with the mode's
# derates.
proc late_arrivals {pin_name clock transitions kind} {
  if {$kind eq "clock"} {
    set pattern {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)}
  } else {
    set pattern {^\S+ (\S+) \S+ (\S+) ([v^]) clk_src}
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "pin $pin_name not found"
  }
  set found [dict create]
  foreach transition $transitions {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp $pattern [$path tag] -> tag_corner name edge]} {
        continue
      }
      # One corner is loaded in a session; the tag names it "default".
      set corner $::session_corner
      if {$name ne $clock || $edge ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  return $found
}

if {[info exists ::env(CLOCK_MODE)]} {
  # ONE MODE AT ONE CORNER
  # With several corners in one session, a clock's latency can mix them, so
  # each corner has a session of its own, with that corner's libraries alone.
  # The mode's own SDC is read as after the tree, so every clock is
  # propagated and the port budgets follow the registers.
  set mode $::env(CLOCK_MODE)
  set ::session_corner $::env(CLOCK_CORNER)
  set corners [list $::session_corner]
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set_thread_count $::env(FLOW_THREADS)
  set process [dict get {slow SS typical TT fast FF} $::session_corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_db $::env(CLOCK_DB)
  set block [ord::get_db_block]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_ROOT)/constraints/chalet_dbc_$mode.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  foreach {clock mux} {
    tclk u_clock_reset.tclk_controller.mode_mux.and_or
    pclk u_clock_reset.pclk_controller.mode_mux.and_or
  } {
    set root [$block findInst $mux]
    if {$root eq "NULL"} {
      error "root mux $mux not found"
    }
    set sinks [tree_sinks [[$root findITerm Y] getNet]]
    if {![llength $sinks]} {
      error "no sink below $mux"
    }
    set times [dict create]
    foreach sink $sinks {
      set arrivals [late_arrivals $sink $clock rise clock]
      foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
          error "$sink has no $clock arrival at the $corner corner in $mode"
        }
        dict lappend times $corner [list [dict get $arrivals $corner] $sink]
      }
    }
    foreach corner $corners {
      set sorted [lsort -real -index 0 [dict get $times $corner]]
      lassign [lindex $sorted 0] earliest earliest_pin
      lassign [lindex $sorted end] latest latest_pin
      puts [format "MEASURE %s %s %s %d %.1f %.1f %s %s" $mode $clock $corner [llength $sinks] \
        $latest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
    }
  }

  # SCAN ENABLE
  # Measured in capture, the mode it serves. The enable is freed from its
  # case value and launched at time zero, so its arrival is the delay from
  # the pin to each SE pin.
  if {$mode eq "capture"} {
    unset_case_analysis [get_ports scan_enable]
    set_input_delay 0 -clock tclk [get_ports scan_enable]
    sta::worst_slack_cmd max
    set latest [dict create]
    set count 0
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SE]
      if {$iterm eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set pin "[$inst getName]/SE"
      set arrivals [late_arrivals $pin tclk {rise fall} data]
      foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
          error "$pin has no scan_enable arrival at the $corner corner"
        }
        set time [dict get $arrivals $corner]
        if {![dict exists $latest $corner] || $time > [lindex [dict get $latest $corner] 0]} {
          dict set latest $corner [list $time $pin]
        }
      }
      incr count
    }
    if {!$count} {
      error "no SE pin found"
    }
    foreach corner $corners {
      lassign [dict get $latest $corner] time pin
      puts [format "MEASURE_SE %s %d %.1f %s" $corner $count $time $pin]
    }
  }
  exit 0
}

# ALL MODES AND CORNERS
# Each mode is measured in a session of its own, because the SDCs of two
# modes can't be read into one, and each corner too.
set results [dict create]
set failures {}
foreach mode $modes {
  foreach corner $corners {
    set status [catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner openroad -no_init -no_splash -exit \
                         -threads $::env(FLOW_THREADS) [info script] 2>@1} output]
    set file [open $::env(FLOW_BUILD)/clock_report_${mode}_$corner.log w]
    puts $file $output
    close $file
    if {$status} {
      lappend failures "$mode session at $corner failed, see clock_report_${mode}_$corner.log"
    }
    foreach line [split $output "\n"] {
      set fields [split $line " "]
      if {[lindex $fields 0] eq "MEASURE" && [llength $fields] == 9} {
        lassign [lrange $fields 1 end] measured clock measured_corner sinks latest skew latest_pin
        dict set results $measured $clock $measured_corner [list $sinks $latest $skew $latest_pin]
      } elseif {[lindex $fields 0] eq "MEASURE_SE" && [llength $fields] == 5} {
        lassign [lrange $fields 1 end] measured_corner count latest pin
        dict set results scan_enable $measured_corner [list $count $latest $pin]
      }
    }
  }
}

# JUDGEMENT
# A figure that is missing counts as a miss.
foreach mode $modes {
  foreach clock {tclk pclk} {
    foreach corner $corners {
      if {![dict exists $results $mode $clock $corner]} {
        lappend failures "$clock in $mode at $corner: no figure"
        continue
      }
      lassign [dict get $results $mode $clock $corner] sinks insertion skew latest
      puts [format "CLOCK %-7s %s %-4s sinks %d insertion %.1f ps skew %.1f ps latest %s" \
        $mode $clock $corner $sinks $insertion $skew $latest]
      if {$insertion > $insertion_limit} {
        lappend failures "$clock in $mode at $corner: insertion $insertion ps over $insertion_limit"
      }
      if {$skew > $skew_limit} {
        lappend failures "$clock in $mode at $corner: skew $skew ps over $skew_limit"
      }
    }
  }
}
foreach corner $corners {
  if {![dict exists $results scan_enable $corner]} {
    lappend failures "scan_enable at $corner: no figure"
    continue
  }
  lassign [dict get $results scan_enable $corner] count latest pin
  puts [format "SCAN_ENABLE %-4s pins %d latest %.1f ps limit %.1f ps at %s" $corner $count $latest $scan_enable_limit $pin]
  if {$latest > $scan_enable_limit} {
    lappend failures "scan_enable at $corner: $latest ps over $scan_enable_limit"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] clock targets missed on [file tail $::env(CLOCK_DB)]"
}
puts "CLOCK REPORT PASS [file tail $::env(CLOCK_DB)]"
