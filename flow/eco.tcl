source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/$::env(ECO_IN)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# Extracted from the routed wires by a session of its own, because
# extraction here would drop the router's patches, and read at both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$::env(ECO_SPEF)
}

# WORST SLACK AT EACH CORNER
# The mode SDCs create no generated clocks, so both corners in one session
# give each corner its own latencies.
proc eco_slacks {label} {
  foreach corner {slow fast} {
    set line "ECO_SLACK $label $::mode $corner"
    foreach side {max min} check {setup hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no $check path in $::mode at $corner"
      }
      append line [format " %s %.1f" $check $worst]
    }
    puts $line
  }
}
eco_slacks $::env(ECO_LABEL)

# SLEW AND CAPACITANCE
# Counted at both corners on every timing session, so that the report shows
# what the ECO's own route left. A net that the ECO adds has no extracted
# wire until the session after its route.
proc eco_electrical {label} {
  set line "ECO_ELECTRICAL $label $::mode"
  foreach check {max_slew max_capacitance} {
    set report ""
    tee -quiet -variable report [list report_check_types -$check -violators]
    set count [llength [regexp -all -line -inline {\(VIOLATED\)$} $report]]
    append line " $check $count"
  }
  puts $line
}
eco_electrical $::env(ECO_LABEL)
if {$::env(ECO_OUT) eq ""} {
  exit
}
flow_report eco_${mode}_before

# PLACEMENT AND CONNECTIONS BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
}

# Nets whose wires an earlier mode's session removed, left to this route
proc needs_wire {net} {
  return [expr {![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
set pending [dict create]
foreach net [$block getNets] {
  if {[needs_wire $net]} {
    dict set pending [$net getName] 1
  }
}
puts "ECO $mode nets without wires on entry: [dict size $pending]"

# REPAIR
foreach family {A B C F H I M N O X} {
  unset_dont_use ${family}*_ASAP7_75t_SL
}
# THRESHOLD VOLTAGE SWAPS
# A cell swapped to another threshold voltage keeps its footprint and pins,
# so its nets keep their routed wires, provided that the swap comes before
# the incremental global route: a cell swapped inside it loses the wires of
# its nets when that route ends. Slew, setup and hold misses are tried
# this way first. On runs 15 and 16 every ECO that added a buffer ended its
# route with 19 to 30 violations that it did not clear, most of them in the
# bank stage.
set db [ord::get_db]
set footprints [dict create]
proc vt_twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  return [$::db findMaster $stem$flavor]
}
proc footprint {master} {
  if {[dict exists $::footprints [$master getName]]} {
    return [dict get $::footprints [$master getName]]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set ::footprints [$master getName] [lsort $shapes]
  return [lsort $shapes]
}
proc swap_vt {inst flavor} {
  set twin [vt_twin [$inst getMaster] $flavor]
  if {$twin eq "NULL" || $twin eq [$inst getMaster] || [footprint $twin] ne [footprint [$inst getMaster]]} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# The output pins of each path, from the endpoint back, as names. A swap
# rebuilds its cell's timing arcs, so the path objects of a search made
# before it must not be read after it: on run 17 reading them crashed the
# timer (an assertion in its edge table) after the first setup swap.
proc path_outputs {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set outputs {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} {
        continue
      }
      lappend outputs [list [[$db_pin getInst] getName] [[$db_pin getMTerm] getName]]
    }
    lappend paths $outputs
  }
  return $paths
}
proc output_slack {inst_name mterm_name which} {
  set pin [sta::find_pin "$inst_name/$mterm_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $inst_name/$mterm_name"
  }
  return [get_property $pin $which]
}

# Drivers of nets over the slew limit go to SLVT.
set slew_swaps 0
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    puts "ECO $mode slew pin $pin_name not found, left to repair_design"
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isSequential] && [swap_vt $inst SL]} {
      incr slew_swaps
      puts "ECO $mode slew swap [$inst getName] [[$inst getMaster] getName]"
    }
  }
}
puts "ECO $mode slew drivers swapped to SLVT: $slew_swaps"

# Drivers still over the slew limit go up one drive strength of their own
# family and Vt a round, at most four rounds. On run 30 lane 2's
# trigger_done ran 55 um around the west bank macros from an INVx1 and read
# 330 ps at SS even in SLVT, and repair_design below, which estimates the
# net from placement, left it alone. The new footprint sends the cell
# through legalization and its nets through the route again.
proc next_drive {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)(_ASAP7_75t_(R|L|SL))$} [$master getName] -> family drive suffix tail]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^(.+)x([0-9]+)(f?)(_ASAP7_75t_(R|L|SL))$} [$candidate getName] -> other_family other_drive other_suffix other_tail]
          && $other_family eq $family && $other_suffix eq $suffix && $other_tail eq $tail && $other_drive > $drive
          && ($best eq "NULL" || $other_drive < $best_drive)} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set grown 0
  set grown_now [dict create]
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_report] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[[$inst getMaster] isSequential] || [dict exists $grown_now [$inst getName]]} {
        continue
      }
      set larger [next_drive [$inst getMaster]]
      if {$larger eq "NULL"} {
        puts "ECO $mode slew driver [$inst getName] [[$inst getMaster] getName] has no larger drive"
        continue
      }
      $inst swapMaster $larger
      dict set grown_now [$inst getName] 1
      incr grown
      puts "ECO $mode slew upsize [$inst getName] [$larger getName]"
    }
  }
  incr upsized $grown
  if {!$grown} {
    break
  }
}
puts "ECO $mode slew drivers upsized: $upsized"

# Cells on a setup path under the margin go to SLVT, from the endpoint back,
# while their own hold slack stays above 5 ps.
set setup_swaps 0
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set swapped 0
  foreach outputs [path_outputs [find_timing_paths -path_delay max -slack_max 12 -group_path_count 100 -endpoint_path_count 1]] {
    foreach output $outputs {
      lassign $output inst_name mterm_name
      set inst [$block findInst $inst_name]
      if {[dict exists $tried $inst_name] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set tried $inst_name 1
      set master [$inst getMaster]
      if {![string match *_SL [$master getName]] && [swap_vt $inst SL]} {
        if {[output_slack $inst_name $mterm_name slack_min] < 5} {
          $inst swapMaster $master
          continue
        }
        incr setup_swaps
        incr swapped
        puts "ECO $mode setup swap $inst_name [[$inst getMaster] getName]"
        break
      }
    }
  }
  if {!$swapped} {
    break
  }
}
puts "ECO $mode setup cells swapped to SLVT: $setup_swaps"

# Combinational cells on a hold miss go from LVT to RVT, from the endpoint
# back, while their own setup slack stays above the ECO's setup margin.
set hold_swaps 0
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set swapped 0
  foreach outputs [path_outputs [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100 -endpoint_path_count 1]] {
    foreach output $outputs {
      lassign $output inst_name mterm_name
      set inst [$block findInst $inst_name]
      if {[dict exists $tried $inst_name] || [[$inst getMaster] isSequential]
          || [output_slack $inst_name $mterm_name slack_max] < 40} {
        continue
      }
      dict set tried $inst_name 1
      set master [$inst getMaster]
      if {[string match *_L [$master getName]] && [swap_vt $inst R]} {
        if {[output_slack $inst_name $mterm_name slack_max] < 12} {
          $inst swapMaster $master
          continue
        }
        incr hold_swaps
        incr swapped
        puts "ECO $mode hold swap $inst_name [[$inst getMaster] getName]"
        break
      }
    }
  }
  if {!$swapped} {
    break
  }
}
puts "ECO $mode hold cells swapped to RVT: $hold_swaps"
global_route -start_incremental

# TIE CELLS AND PORT BUFFERS
# Both were done before the tree; here they catch a load that a repair added.
# The ties are split again only if one drives more than one load: a second
# split replaces every tie cell, which on run 9 moved 643 cells for nothing.
source $::env(FLOW_DIR)/ports_ties.tcl
set shared_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 2} {
      incr shared_ties
    }
  }
}
puts "ECO $mode tie cells with more than one load: $shared_ties"
if {$shared_ties} {
  flow_split_ties
}
flow_buffer_ports eco_$mode

# Nets over the slew limit itself with more than 24 loads are split first,
# each group behind a buffer at its centre, so that every new net is short.
# On run 19 repair_design ran first and put one BUFx24 ahead of all 92 loads
# of a lane 3 history net; the new net had no extracted wire here, so it
# looked clean, and after the ECO's route it read 352 ps at sign-off. Only
# nets over the limit itself are split: on run 15 a split at 95% of the limit
# placed buffers among routed cells in lane 1's frame builder and the bank
# stage, and the ECO route ended with 30 violations that 64 iterations did
# not clear.
flow_split_loads eco_$mode 1.0 24

# Loads more than 35 um from a driver that is still over the slew limit at
# the largest drive of its family go behind a buffer of their own at their
# centre. On run 32 a BUFx16f beside the trigger flops drove 21 scan enable
# pins of the bank stage 48 um to its west, which read 330 ps at SS, and
# the upsize rounds above had nothing larger to give it.
set far_limit [expr {35 * [$block getDbUnitsPerMicron]}]
set far_nets [dict create]
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isSequential] && [next_drive [$inst getMaster]] eq "NULL"} {
      dict set far_nets [get_full_name $net] [list $net $inst]
    }
  }
}
set far_buffers 0
dict for {name item} $far_nets {
  lassign $item net inst
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    puts "ECO $mode far loads of $name: none beyond 35 um"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $far -location $location \
    -buffer_name far_${mode}_$far_buffers -net_name far_${mode}_$far_buffers
  puts "ECO $mode far loads of $name: [llength $far] behind far_${mode}_$far_buffers at $location"
  incr far_buffers
}
puts "ECO $mode far load buffers: $far_buffers"

repair_design
# The setup margin covers the gap to sign-off. On run 10 the ECO left func
# at +5.7 ps on its own extraction, and sign-off read +2.2 ps on the same
# path.
repair_timing -setup -setup_margin 12 -repair_tns 100

# Buffers are added only for a real miss. Each new cell sends the router
# through pin access again, where on run 16 the SE pin of a retry buffer
# flop had no access point, and the route around it kept 19 violations.
# On run 10 the extracted hold at FF equalled sign-off's (+7.6 ps).
repair_timing -hold -hold_margin 0 -max_buffer_percent 2
# Cells that the repairs left alone or swapped to a twin of the same
# footprint are locked while the new and resized ones are legalized, so
# that no routed cell moves. On run 9, with every cell
# free, the legalizer moved cells by up to 4 um and the route that followed
# stopped on a pin without access and then left 152 violations.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [footprint [$db findMaster [lindex [dict get $before $name] 0]]] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep one site clear of their neighbours. On run 9
# the route after the ECO stopped on a pin without an access point (the SE
# pin of a lane 3 history flop, DRT-1231) beside the ECO's new cells.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# WIRES OF CHANGED CELLS
set swaps_in_place 0
# A net whose pin was added, resized or moved, or whose pins changed, loses
# its detailed wires, so that the router draws it again.
set changed 0
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]
      && [footprint [$db findMaster [lindex [dict get $before $name] 0]]] eq [footprint [$inst getMaster]]} {
    incr swaps_in_place
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode cells changed $changed, swapped in place $swaps_in_place, nets rerouted [dict size $nets]"

# ROUTE
# With no net to route again, the routed wires stand as they are.
global_route -end_incremental -verbose
set lost 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired $name] && [$net getWire] eq "NULL" && ![dict exists $nets $name]} {
    dict set nets $name $net
    incr lost
  }
}
puts "ECO $mode nets that lost their wires in the incremental route: $lost"

# DETAILED ROUTE
# Only the last mode's session routes, once for the edits of every mode.
# The earlier sessions leave their changed nets with global routes only,
# whose guides the database keeps for this route.
set violations 0
if {!$::env(ECO_ROUTE)} {
  write_db $build_dir/$::env(ECO_OUT)
  exit
}
dict for {name value} $pending {
  set net [$block findNet $name]
  if {$net ne "NULL" && [needs_wire $net]} {
    dict set nets $name $net
  }
}
if {[dict size $nets]} {
  # The router can stop on a pin with no access point, on a net that the ECO
  # didn't touch (DRT-1231, seen on run 9 beside a rerouted net). Destroying
  # that pin's own net was not enough there: the route then left 152
  # violations. On run 9's ECO database, destroying the wires of every net
  # of the cells within 2 um of the pin's cell (232 nets) let the route pass
  # that pin, with 1,053 violations after its first iteration; that trial
  # was stopped there, so its convergence is not shown. The route runs
  # again, at most three times.
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    set output ""
    set route [list detailed_route -output_drc $build_dir/eco_drc.rpt -save_guide_updates -verbose 1]
    if {![catch {tee -variable output $route} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 3} {
      error "ECO route attempt $attempt failed: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for pin $pin"
      }
      set box [$inst getBBox]
      set reach [expr {2 * $dbu}]
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      set cleared [dict create]
      foreach near [$block getInsts] {
        set near_box [$near getBBox]
        if {[$near_box xMax] < $x0 || [$near_box xMin] > $x1 || [$near_box yMax] < $y0 || [$near_box yMin] > $y1} {
          continue
        }
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set cleared [$net getName] $net
          }
        }
      }
      dict for {name net} $cleared {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "ECO route attempt $attempt: $pin has no access point, [dict size $cleared] nets around it rerouted"
    }
  }
  set violations [drt::detailed_route_num_drvs]
}
puts "ECO $mode route violations $violations"
set unrouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && ([dict exists $wired $name] || [dict exists $pending $name]
          || (![dict exists $connections $name] && [llength [$net getITerms]] > 1))} {
    incr unrouted
  }
}
puts "ECO $mode nets routed before or added, now without wires: $unrouted"
write_db $build_dir/$::env(ECO_OUT)
if {$unrouted > 0} {
  error "the ECO left $unrouted signal nets without wires"
}
if {$violations > 0} {
  error "the ECO route left $violations violations, see eco_drc.rpt"
}
