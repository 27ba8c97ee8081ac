# SLVT share of the standard cells, against the specification's 32%. Fill,
# decap and tap cells are not counted.
set slvt_limit 32.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "no readable database in CHECK_DB"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SWAP TO SLVT
# A bad input for this check: every cell that has an SLVT twin is swapped
# before counting.
if {[info exists ::env(CHECK_SWAP_TO_SLVT)] && $::env(CHECK_SWAP_TO_SLVT)} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}

# COUNT
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}
if {$other} {
  error "$other cells of no known Vt flavour"
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {!$cells} {
  error "no standard cells in $::env(CHECK_DB)"
}
dict for {flavour count} $counts {
  puts [format "VT %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% over %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "CHECK_VT PASS SLVT %.1f%% of %d cells" $share $cells]
