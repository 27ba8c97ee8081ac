source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/stitched.odb
flow_settings $constraints_dir/chalet_dbc_flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# TREE BUFFER
# SLVT buffers: an RVT tree gave 374 ps of tclk insertion in func, an LVT
# tree 310 ps, against 350 ps with another 55 ps ahead of the tree in capture.
set clock_buffer BUFx12f_ASAP7_75t_SL

# TREE ROOTS
# Each tree starts at the output of its root mux, so that the controllers and
# the PLL-side counters stay above the tree.
set roots [dict create]
set muxes [dict create]
foreach {clock mux} {
  tclk u_clock_reset.tclk_controller.mode_mux.and_or
  pclk u_clock_reset.pclk_controller.mode_mux.and_or
  aclk u_clock_reset.aclk_mux.and_or
} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "root mux $mux not found"
  }
  # The root net takes the clock's name: after flat synthesis it can carry
  # an alias with escaped brackets (g_slot\[0\].u_slot_ram.write_clock),
  # which -clk_nets can't find (CTS-0056).
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] ne "${clock}_root"} {
    $net rename ${clock}_root
  }
  dict set roots $clock $net
  dict set muxes $clock $inst
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before
# the flops. Their clock pins come off the roots here and go back on the
# register trees below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set clock ""
    dict for {name root} $roots {
      if {[$iterm getNet] eq $root} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no tree root"
    }
    lappend macro_pins [list $iterm $clock]
    $iterm disconnect
  }
}

# CONTROLLER CLOCK PATH
# The capture gate and both muxes of each controller, and the aclk mux, go to
# SLVT, because the capture path through them adds to the insertion delay.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_reset.* $name]} {
    continue
  }
  if {![regexp {(mode_mux|shift_mux|aclk_mux)\.and_or$|capture_gate\.gate$} $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_SL faster]} {
    error "$name is $master_name, not an RVT cell"
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL"} {
    error "no master $faster"
  }
  $inst swapMaster $master
  puts "CTS $name to $faster"
  incr swapped
}
if {$swapped != 7} {
  error "expected 7 controller clock cells, swapped $swapped"
}

# CLOCK TREES
# The controllers are locked where placement put them, beside their pins.
# Left free, the root mux was pulled to the middle of its tree, which put
# 50 um of wire behind the port driver and the shift mux instead of behind
# a tree buffer.
set controllers {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.*_controller.* [$inst getName]]} {
    lappend controllers $inst
    $inst setPlacementStatus LOCKED
  }
}

unset_dont_use $clock_buffer

# TIE CELLS AND PORT BUFFERS
# The clock ports get a buffer each, so that the controller registers and
# muxes on the port nets are clocked through a buffer, not by the port's
# driver. The tie cells are split here, where legalization follows.
source $::env(FLOW_DIR)/ports_ties.tcl
flow_split_ties
flow_buffer_ports cts

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -clk_nets [lmap root [dict values $roots] {$root getName}] \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
  -num_static_layers 1 -repair_clock_nets -dont_use_dummy_load

# The first buffer of the tclk and pclk trees moves beside its root mux, so
# that it drives the trunk to the middle of the tree.
foreach clock {tclk pclk} {
  set loads {}
  foreach iterm [[dict get $roots $clock] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "the $clock root mux drives more than the first tree buffer"
  }
  [lindex $loads 0] setLocation {*}[[dict get $muxes $clock] getLocation]
}
foreach inst $controllers {
  $inst setPlacementStatus PLACED
}

# PLACEMENT ON THE PATH
# A buffer that this stage places goes to the centre of its loads, pulled
# into the box that every shortest path from its driver to one of its loads
# crosses. Each driver-to-load path through the buffer is then as short as
# the direct one, however far the loads' centre lies from the driver.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

proc place_on_path {inst driver_net load_iterms} {
  set count [llength $load_iterms]
  if {!$count} {
    error "[$inst getName] has no loads to place by"
  }
  lassign [net_driver_centre $driver_net] driver_x driver_y
  lassign [inst_centre [[lindex $load_iterms 0] getInst]] x y
  set low_x [expr {min($x, $driver_x)}]
  set high_x [expr {max($x, $driver_x)}]
  set low_y [expr {min($y, $driver_y)}]
  set high_y [expr {max($y, $driver_y)}]
  set sum_x 0
  set sum_y 0
  foreach iterm $load_iterms {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    set low_x [expr {max($low_x, min($x, $driver_x))}]
    set high_x [expr {min($high_x, max($x, $driver_x))}]
    set low_y [expr {max($low_y, min($y, $driver_y))}]
    set high_y [expr {min($high_y, max($y, $driver_y))}]
  }
  set x [clamp [expr {$sum_x / $count}] $low_x $high_x]
  set y [clamp [expr {$sum_y / $count}] $low_y $high_y]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

proc input_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# LAST INNER LEVEL IN GROUPS
# The tree builder clusters the leaf buffers under its last inner level
# loosely. One tclk buffer of that level drove leaves 115 um apart, on both
# sides of the SRAM columns, and wherever it stood, some of them hung on a
# long loaded wire. The loads of every such buffer are grouped so that no
# group spans more than 60 um in x and y together, and each group but the
# largest gets a new buffer. Each buffer of the level is fed from the input
# net of that level whose driver stands nearest its group, so every leaf
# keeps its level, and is then placed on the path to its group. A net takes
# no more buffers of the level than the most that the builder gave one net,
# because a driver that collected 13 of them gave its leaves 20 ps more.
proc drives_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [input_loads $net] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc last_inner_buffers {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![drives_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set inner 0
    foreach load [input_loads $output] {
      if {[drives_buffer [$load getInst]]} {
        set inner 1
      }
    }
    if {$inner} {
      lappend found {*}[last_inner_buffers $output]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc group_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc load_groups {iterms limit} {
  set groups [lmap iterm $iterms {list $iterm}]
  while {[llength $groups] > 1} {
    set best ""
    for {set first 0} {$first < [llength $groups]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
        set span [group_span [concat [lindex $groups $first] [lindex $groups $second]]]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $first $second]
        }
      }
    }
    lassign $best span first second
    if {$span > $limit} {
      break
    }
    set merged [concat [lindex $groups $first] [lindex $groups $second]]
    set groups [lreplace [lreplace $groups $second $second] $first $first $merged]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc loads_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc nearest_feed {feeds x y} {
  set best ""
  foreach feed $feeds {
    lassign [net_driver_centre $feed] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $feed]
    }
  }
  return $best
}

set group_limit [expr {60 * [$block getDbUnitsPerMicron]}]
set inner_count 0
set new_groups 0
set refed 0
set farthest 0
foreach clock {tclk pclk} {
  set inner [last_inner_buffers [dict get $roots $clock]]
  set taken [dict create]
  foreach inst $inner {
    dict incr taken [[$inst findITerm A] getNet]
  }
  set feed_limit [tcl::mathfunc::max {*}[dict values $taken]]
  foreach inst $inner {
    set groups [load_groups [input_loads [[$inst findITerm Y] getNet]] $group_limit]
    set input [[$inst findITerm A] getNet]
    dict incr taken $input -1
    set open_feeds [dict keys [dict filter $taken script {feed count} {expr {$count < $feed_limit}}]]
    set feed [lindex [nearest_feed [lsort -unique [concat $open_feeds [list $input]]] {*}[loads_centre [lindex $groups 0]]] 1]
    dict incr taken $feed
    if {$feed ne $input} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $feed
      set input $feed
      incr refed
    }
    set distance [place_on_path $inst $input [lindex $groups 0]]
    set farthest [expr {max($farthest, $distance)}]
    foreach group [lrange $groups 1 end] {
      set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_group_$new_groups]
      set group_net [odb::dbNet_create $block clknet_group_$new_groups]
      $group_net setSigType CLOCK
      set open_feeds [dict keys [dict filter $taken script {feed count} {expr {$count < $feed_limit}}]]
      if {![llength $open_feeds]} {
        set open_feeds [list $input]
      }
      set feed [lindex [nearest_feed $open_feeds {*}[loads_centre $group]] 1]
      dict incr taken $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      set distance [place_on_path $buffer $feed $group]
      set farthest [expr {max($farthest, $distance)}]
      $buffer setPlacementStatus PLACED
      incr new_groups
    }
    incr inner_count
  }
}
if {!$inner_count} {
  error "no last inner tree level found"
}

# A buffer above that level can lose all its loads to nearer feeds. It goes,
# with any buffer above it that is then left without loads.
set removed_buffers 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || (![llength [input_loads $output]] && ![llength [$output getBTerms]])} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }
}
puts [format "CTS last inner level: %d buffers, %d new for groups, %d fed from a nearer net, at most %.1f um from their drivers; %d buffers left without loads removed" \
  $inner_count $new_groups $refed [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $removed_buffers]

# FAR LEAF SINKS
# A leaf cluster can span a bank macro, with flops on both sides of it. The
# tree builder then puts the leaf buffer at the cluster's centre, inside the
# macro, and legalization pushes it to one side. On run 29 six flops of one
# tclk leaf stood 40 to 51 um from their buffer across the west bank macros,
# and their clock pins reached 86.7 ps of slew at TT against the 60 ps limit,
# with the next worst clock pin at 37.3 ps. Sinks more than 35 um from their
# leaf buffer, a distance that no sink of a cluster of 40 um diameter has
# from a buffer at its centre, go to a new leaf buffer placed on the path
# to them, one for each side of the old buffer on which they lie. The new
# buffer is fed from the old buffer's input net, so the sinks keep their
# tree level.
set far_limit [expr {35 * [$block getDbUnitsPerMicron]}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  lappend leaf_nets $net
}
set split_groups 0
set split_sinks 0
foreach net $leaf_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf net [$net getName] has no buffer driving it"
  }
  lassign [inst_centre $driver] buffer_x buffer_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    set dx [expr {$x - $buffer_x}]
    set dy [expr {$y - $buffer_y}]
    if {abs($dx) + abs($dy) <= $far_limit} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
      set side [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend sides $side $iterm
  }
  dict for {side iterms} $sides {
    set count [llength $iterms]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_groups]
    set split_net [odb::dbNet_create $block clknet_split_$split_groups]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    place_on_path $buffer [[$buffer findITerm A] getNet] $iterms
    $buffer setPlacementStatus PLACED
    lassign [inst_centre $buffer] x y
    puts [format "CTS %d sinks of %s, %s of its buffer, to %s at (%.1f, %.1f)" $count [$net getName] $side \
      [$buffer getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr split_groups
    incr split_sinks $count
  }
}
if {![llength $leaf_nets]} {
  error "no leaf net found for the far sink check"
}
puts "CTS far leaf sinks: $split_sinks sinks of [llength $leaf_nets] leaf nets to $split_groups new leaf buffers"

# SRAMS ON THE REGISTER TREES
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the leaf
# buffers' input net whose driver is nearest, so that it is clocked at the
# leaf level with the flops around it.
proc drives_register {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[drives_register $output]} {
        lappend found $inst
      }
      lappend found {*}[leaf_buffers $output]
    }
  }
  return $found
}

set feeds [dict create]
dict for {clock root} $roots {
  dict set feeds $clock [lsort -unique [lmap leaf [leaf_buffers $root] {[$leaf findITerm A] getNet}]]
}
set index 0
foreach entry $macro_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] valid pin_x pin_y
  if {!$valid} {
    error "[[$iterm getInst] getName] has no clock pin shape"
  }
  if {![llength [dict get $feeds $clock]]} {
    error "no leaf buffer on the $clock tree"
  }
  lassign [nearest_feed [dict get $feeds $clock] $pin_x $pin_y] distance feed
  set driver ""
  foreach feed_iterm [$feed getITerms] {
    if {[$feed_iterm isOutputSignal]} {
      set driver [$feed_iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s/%s on %s, fed by %s %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $clock [$driver getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
set_dont_use $clock_buffer
global_connect
detailed_placement

# SCAN CHAINS BY LEAF BUFFER
# The chains were stitched by location before the tree, so neighbours often
# hang on different leaf buffers, and each such link needs hold buffers in
# func and in shift. Inside each chain the flops are regrouped by the leaf
# that clocks them, groups in the order in which the chain first reaches
# them, and the SI pins are stitched again. The first and last flops keep
# their places, so the scan_in and scan_out links and the rule that no chain
# ends on a synchronizer first stage are untouched.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst 0 $iterm]
    } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
      foreach entry [scan_loads [[$inst findITerm Y] getNet]] {
        lassign $entry type target parity pin
        lappend found [list $type $target [expr {$parity ^ ($kind eq "INV")}] $pin]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] 0 $bterm]
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  set order {}
  set inversions 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain breaks after [llength $order] flops: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] type target parity
    incr inversions $parity
    if {$type eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $target"
      }
      return [list $order $inversions]
    }
    lappend order $target
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
}

set chain_report [open $build_dir/scan_chains.txt]
set planned [dict create]
while {[gets $chain_report line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> chain domain length inversions]} {
    dict set planned $chain [list $domain $length $inversions]
  }
}
close $chain_report
if {[dict size $planned] != 24} {
  error "the stitch report lists [dict size $planned] chains, not 24"
}

set links_before 0
set links_after 0
set removed 0
set report [open $build_dir/scan_chains_cts.txt w]
dict for {chain entry} $planned {
  lassign $entry domain length inversions
  lassign [trace_chain $chain] order traced
  if {[llength $order] != $length || $traced != $inversions} {
    error "chain $chain traces to [llength $order] flops and $traced inversions, the stitch report has $length and $inversions"
  }
  set leaves [lmap inst $order {clock_leaf $inst}]
  for {set index 1} {$index < $length} {incr index} {
    if {[lindex $leaves $index] ne [lindex $leaves [expr {$index - 1}]]} {
      incr links_before
    }
  }

  # Groups by leaf, the first and last flops' groups at the ends
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups [dict create]
  dict set groups [clock_leaf $first] {}
  foreach inst [lrange $order 1 end-1] leaf [lrange $leaves 1 end-1] {
    dict lappend groups $leaf $inst
  }
  set tail_leaf [clock_leaf $last]
  set tail {}
  if {[dict exists $groups $tail_leaf] && $tail_leaf ne [clock_leaf $first]} {
    set tail [dict get $groups $tail_leaf]
    dict unset groups $tail_leaf
  }
  set new_order [list $first]
  dict for {leaf members} $groups {
    lappend new_order {*}$members
  }
  lappend new_order {*}$tail $last
  if {[llength $new_order] != $length} {
    error "chain $chain regrouped to [llength $new_order] flops"
  }

  # Stitch again, each SI straight from its new neighbour's QN
  set stale {}
  foreach inst [lrange $order 1 end] {
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend stale $driver
    }
    $scan_in disconnect
  }
  for {set index 1} {$index < $length} {incr index} {
    [[lindex $new_order $index] findITerm SI] connect [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
  }

  # Link buffers left without loads go, back towards the flops
  while {[llength $stale]} {
    set inst [lindex $stale 0]
    set stale [lrange $stale 1 end]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend stale $driver
    }
  }

  lassign [trace_chain $chain] order traced
  if {$order ne $new_order || $traced != $inversions} {
    error "chain $chain after regrouping traces to [llength $order] flops and $traced inversions"
  }
  set leaves [lmap inst $order {clock_leaf $inst}]
  set crossings 0
  for {set index 1} {$index < $length} {incr index} {
    if {[lindex $leaves $index] ne [lindex $leaves [expr {$index - 1}]]} {
      incr crossings
    }
  }
  incr links_after $crossings
  puts $report "chain $chain $domain $length $inversions"
  foreach inst $order {
    puts $report "flop $chain [$inst getName]"
  }
  puts "CTS scan chain $chain $domain length $length, [dict size $groups] leaf groups, links across leaves $crossings"
}
close $report
puts "CTS scan links across leaf buffers: $links_before before regrouping, $links_after after; link buffers removed $removed"

# PROPAGATED CLOCKS
# Port budgets follow the mean arrival at the registers once the tree is
# built, so the SDC is read again. Repair here works in func. The shift and
# capture sessions that follow repair hold in their own modes, because one
# session can't hold the SDCs of two modes.
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The regrouped scan links can be longer than the ones they replace
repair_design
estimate_parasitics -placement
flow_report tree
report_clock_skew -setup
report_clock_skew -hold

# TIMING REPAIR
# Global route costs tclk about 35 ps of setup against these estimates, so
# setup is repaired with a margin here.
foreach family {A B C F H I M N O X} {
  unset_dont_use ${family}*_ASAP7_75t_SL
}
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
flow_report cts
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $build_dir/cts_func.odb
