# PORT REGISTER SKEW
# The build does not run this step. It is sourced in the edit step of
# flow/eco.tcl, after the far load buffers, for a tree that leaves a port
# register late. A port register whose clock arrives at SS more than 40 ps
# after the mean of its clock's port registers goes to the nearest leaf net
# of that clock within 10 um whose buffer output is at least 20 ps earlier
# than its own leaf's. Sign-off allows 5% of the period (44.4 ps for tclk).
# Only the func session moves pins, since capture has the same trees.
proc clock_arrival {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "pin $pin_name not found"
  }
  set latest ""
  foreach transition {rise} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner name edge]} {
        continue
      }
      if {$corner ne "slow" || $name ne $clock || $edge ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}
set moved_clock_pins 0
if {$mode eq "func"} {
  # Registers whose D pin an input port reaches, or which drive an output
  # port, through combinational cells alone. The clock, scan and test mode
  # ports are left out, since func holds or propagates them, and so are the
  # resets, which carry no port budget and in test mode reach every flop.
  set port_registers [dict create]
  set queue {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![regexp {^(tclk|pclk|aclk|sclk|scan_.*|test_mode|.*_reset_n)$} [$bterm getName]]
        && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set queue {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set port_registers [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  foreach clock {tclk pclk aclk} {
    set arrivals [dict create]
    dict for {name inst} $port_registers {
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival "$name/CLK" $clock]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
      }
    }
    if {![dict size $arrivals]} {
      error "no port register of $clock found"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "ECO %s port registers of %s: %d, mean clock arrival %.1f ps" $mode $clock [dict size $arrivals] $mean]
    set leaves {}
    foreach inst [$block getInsts] {
      if {[regexp "^clkbuf_(leaf_\\d+_${clock}_root|split_\\d+)\$" [$inst getName]]} {
        lappend leaves $inst
      }
    }
    dict for {name arrival} $arrivals {
      if {$arrival - $mean <= 40.0} {
        continue
      }
      set inst [dict get $port_registers $name]
      set clock_iterm [$inst findITerm CLK]
      set old_net [$clock_iterm getNet]
      set old_leaf ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set old_leaf [$iterm getInst]
        }
      }
      if {$old_leaf eq ""} {
        error "port register $name has no leaf buffer"
      }
      set old_time [clock_arrival "[$old_leaf getName]/Y" $clock]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > 10.0 || $leaf eq $old_leaf} {
          continue
        }
        set time [clock_arrival "[$leaf getName]/Y" $clock]
        if {$time ne "" && $time <= $old_time - 20.0 && ($best eq "" || $distance < $best_distance)} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts [format "ECO %s port register %s at %.1f ps over the mean: no earlier leaf within 10 um" $mode $name [expr {$arrival - $mean}]]
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect [[$best findITerm Y] getNet]
      incr moved_clock_pins
      puts [format "ECO %s port register %s at %.1f ps over the mean: from %s to %s, %.1f um away" $mode $name \
              [expr {$arrival - $mean}] [$old_leaf getName] [$best getName] $best_distance]
    }
  }
}
puts "ECO $mode port register clock pins moved: $moved_clock_pins"
