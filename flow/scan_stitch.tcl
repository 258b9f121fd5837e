# Scan chains by location, after the first global placement
# Four chains of equal length, one for each vertical strip of the core. A chain runs north
# along the west half of its strip and back south along the east half, so both of its ends
# lie near the scan pads on the south side.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Flops on the falling edge (SPI output flops) lead their chain.
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
  dict set falling [$block findInst [get_full_name $cell]] 1
}

# Flops of the two outside clocks, which no constraint relates to each other
set outside_clock {}
foreach clock {fe_clk spi_sclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set outside_clock [$block findInst [get_full_name $cell]] $clock
  }
}

# The first stage of a synchronizer (the wrapper's register stage1) never ends a chain.
proc is_first_sync_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {[./]stage1(\[[0-9]+\])?(\$|_reg|$)} $name]
}

set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "Scan: only $flop_count scan flops"
}

# Strips of equal flop count, west to east
set flops [lsort -real -index 1 $flops]
set band 20.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]

  # North along the west half, south along the east half, turning in bands of 20 um
  set north {}
  foreach flop [lrange $strip 0 [expr {$half - 1}]] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    lappend north [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set south {}
  foreach flop [lrange $strip $half end] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    lappend south [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
  }
  set ordered {}
  foreach flop [concat [lsort -integer -index 1 [lsort -real -index 2 $north]] \
                       [lsort -integer -index 1 [lsort -real -index 2 $south]]] {
    lappend ordered [lindex $flop 0]
  }

  # Falling-edge flops first
  set leading {}
  set rest {}
  foreach inst $ordered {
    if {[dict exists $falling $inst]} {
      lappend leading $inst
    } else {
      lappend rest $inst
    }
  }
  set ordered [concat $leading $rest]

  # A shift from an fe_clk flop straight into an spi_sclk flop, or back, would be an unbounded
  # path between the two clocks in functional mode: the next clk flop of the chain goes between
  # them, so both hops become crossings to and from clk, which the constraints bound.
  for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
    set from [lindex $ordered $index]
    set to [lindex $ordered [expr {$index + 1}]]
    if {![dict exists $outside_clock $from] || ![dict exists $outside_clock $to] ||
        [dict get $outside_clock $from] eq [dict get $outside_clock $to]} {
      continue
    }
    for {set next [expr {$index + 2}]} {$next < [llength $ordered] && [dict exists $outside_clock [lindex $ordered $next]]} {incr next} {}
    if {$next == [llength $ordered]} {
      error "Scan: chain $chain has no clk flop to put between [$from getName] and [$to getName]"
    }
    set between [lindex $ordered $next]
    set ordered [linsert [lreplace $ordered $next $next] [expr {$index + 1}] $between]
  }

  # Last flop not a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  for {set index $end} {$index >= 0 && [is_first_sync_stage [lindex $ordered $index]]} {incr index -1} {}
  if {$index < 0} {
    error "Scan: chain $chain holds only first synchronizer stages"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  # Connections, scan_in to scan_out
  set scan_in_pad [$block findInst u_pad_scan_in$chain]
  set scan_in [$scan_in_pad findITerm p2c]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_core_$chain]
    set held [$scan_in_pad isDoNotTouch]
    $scan_in_pad setDoNotTouch 0
    $scan_in connect $previous
    $scan_in_pad setDoNotTouch $held
  }
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $q connect $previous
    }
  }
  # The scan output pad is gated by test_mode, so in operation it stays low instead of following
  # the last flop, and the functional mode has no timing path to it.
  set pad [$block findInst u_pad_scan_out$chain]
  set scan_out [$pad findITerm c2p]
  set tie_net [$scan_out getNet]
  set held [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  $scan_out disconnect
  set gate [odb::dbInst_create $block [[$block getDataBase] findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block scan_out_core_$chain]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  $pad setDoNotTouch $held
  set pad_box [$pad getBBox]
  set x [expr {max([$pad_box xMin], [[$block getCoreArea] xMin])}]
  $gate setLocation $x [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED

  # The constant that held the scan output goes if nothing else reads it.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Scan: chain $chain has [llength $ordered] flops, [llength $leading] on the falling edge first"
}
