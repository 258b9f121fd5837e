# Late change on the frozen routed chip: new cones in, dead logic out, routed again
source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $::env(FROZEN_DB)

# Both modes, clocks propagated
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner {slow fast} {
  set libraries {}
  foreach library [get_libs *] {
    if {[string match *_${corner}_* [get_name $library]]} {
      lappend libraries [get_name $library]
    }
  }
  define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad ring kept as placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

proc report_slack {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Frozen state
# Fillers go first; they are placed again at the end. Every other cell's place and size, and
# every signal net's pins, are kept for the comparison after the change.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set frozen_pins {}
foreach net [signal_nets] {
  dict set frozen_pins [$net getName] [net_pins $net]
}

# Nets whose pins differ from the frozen chip, new nets included
proc changed_nets {} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::frozen_pins $name] || [dict get $::frozen_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Global route of the edits
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

# Patch from the patched netlist
# The patch names cells and pins of the patched netlist's changed cones, and frozen nets by
# their driving pin; it is written by scripts/eco_cones.py.
source $::env(ECO_PATCH)

proc pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $name/$pin has no net"
  }
  return [$iterm getNet]
}

set dead_nets {}
foreach {name pin} $eco_dead_nets {
  lappend dead_nets [pin_net $name $pin]
}

# New flops come in as their scan twins.
foreach cell $eco_cells {
  lassign $cell name master x y
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
foreach entry $eco_nets {
  lassign $entry name cell pin
  [[$block findInst $cell] findITerm $pin] connect [odb::dbNet_create $block $name]
}

# Constants get a tie cell at each pin, as the flow's tie repair leaves them.
set ties 0
proc source_net {kind first second load} {
  global block db ties
  switch $kind {
    new {
      return [$block findNet $first]
    }
    old {
      return [pin_net $first $second]
    }
    tie {
      incr ties
      set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
      set net [odb::dbNet_create $block eco_tie_net_$ties]
      [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
      $tie setLocation {*}[$load getLocation]
      $tie setPlacementStatus PLACED
      return $net
    }
  }
  error "ECO: unknown source $kind"
}

foreach entry $eco_connections {
  lassign $entry name pin kind first second
  set inst [$block findInst $name]
  [$inst findITerm $pin] connect [source_net $kind $first $second $inst]
}
foreach entry $eco_endpoints {
  lassign $entry name pin kind first second
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [source_net $kind $first $second $inst]
}

# Dead logic
foreach name $eco_dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net $dead_nets {
  if {[llength [$net getITerms]] > 0} {
    error "ECO: dead net [$net getName] still has pins"
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $eco_dead_cells]\
  cells and [llength $dead_nets] nets removed, $ties tie cells"

connect_supplies

# Legal places for new and resized cells
# Every other cell is locked, so that it keeps its place.
proc lock_frozen {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::frozen $name]
        && [lindex [dict get $::frozen $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize {} {
  set locked [lock_frozen]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

set new_flops {}
foreach entry $eco_clocks {
  lappend new_flops [$block findInst [lindex $entry 0]]
}
set centre_x 0.0
set centre_y 0.0
foreach flop $new_flops {
  lassign [location $flop] x y
  set centre_x [expr {$centre_x + $x / [llength $new_flops]}]
  set centre_y [expr {$centre_y + $y / [llength $new_flops]}]
}
set centre [list $centre_x $centre_y]

# Scan enable
# Each new flop takes the enable net of the nearest scan flop that has room on it, which has
# the right polarity behind the enable's tree of buffers and inverters.
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [dict exists $frozen [$inst getName]]} {
    lappend scan_flops [list $inst {*}[location $inst]]
  }
}
foreach flop $new_flops {
  set here [location $flop]
  set best ""
  foreach entry $scan_flops {
    lassign $entry inst x y
    set gap [distance $here [list $x $y]]
    if {$best ne "" && $gap >= [lindex $best 0]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {[input_count $net] < 8} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "ECO: no scan enable net with room"
  }
  [$flop findITerm SCE] connect [lindex $best 1]
}

# Scan chains as stitched
# Each flop's scan input is traced back through buffers, inverters and delay cells to the flop
# or scan input pad ahead of it.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_chains {} {
  global block scan_chains scan_masters
  set next {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      set source [scan_source [[$inst findITerm SCD] getNet]]
      if {$source ne "NULL"} {
        dict set next $source $inst
      }
    }
  }
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set current [$block findInst u_pad_scan_in$chain]
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend flops $current
    }
    lappend chains $flops
  }
  return $chains
}

set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
  dict set falling [$block findInst [get_full_name $cell]] 1
}

# Break point: two neighbouring rising-edge flops of the accumulation unit nearest the new
# flops; the new flops run between them, nearest first.
set chains [scan_chains]
puts "ECO: chains before the change hold [join [lmap flops $chains {llength $flops}] {, }] flops"
set best ""
foreach flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set before [lindex $flops [expr {$index - 1}]]
    set after [lindex $flops $index]
    if {![string match u_core.u_accumulation_unit.* [$before getName]]
        || ![string match u_core.u_accumulation_unit.* [$after getName]]
        || [dict exists $falling $before] || [dict exists $falling $after]} {
      continue
    }
    set gap [expr {[distance [location $before] $centre] + [distance [location $after] $centre]}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $before $after]
    }
  }
}
if {$best eq ""} {
  error "ECO: no chain passes two neighbouring flops of the accumulation unit"
}
lassign $best - before after
set here [location $before]
set left $new_flops
set ordered {}
while {[llength $left] > 0} {
  set nearest 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[distance [location [lindex $left $index]] $here] < [distance [location [lindex $left $nearest]] $here]} {
      set nearest $index
    }
  }
  lappend ordered [lindex $left $nearest]
  set here [location [lindex $left $nearest]]
  set left [lreplace $left $nearest $nearest]
}
set previous [[$after findITerm SCD] getNet]
foreach flop $ordered {
  [$flop findITerm SCD] connect $previous
  set previous [[$flop findITerm Q] getNet]
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $previous
puts "ECO: new flops threaded between [$before getName] and [$after getName]"

# Chain lengths, as the placement log gives them
set chain 0
foreach flops [scan_chains] {
  set leading 0
  while {$leading < [llength $flops] && [dict exists $falling [lindex $flops $leading]]} {
    incr leading
  }
  set total 0
  foreach flop $flops {
    if {[dict exists $falling $flop]} {
      incr total
    }
  }
  if {$total != $leading} {
    error "ECO: chain $chain has falling-edge flops behind rising-edge ones"
  }
  puts "Scan: chain $chain has [llength $flops] flops, $leading on the falling edge first"
  incr chain
}

# Clock leaves
# The kit's fanout limit of 8 holds on the tree too. Each new flop goes on the nearest leaf
# net of its clock's tree with room; flops with no such leaf within reach get a leaf buffer of
# the tree's own cell, driven from a net one level up that has room. Leaves are the buffered
# nets that drive flops alone: the SRAMs' own leaves run early on purpose.
set clock_reach 60.0
set clock_miss 0.1
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc net_gap {net here} {
  set gap 1e30
  foreach iterm [$net getITerms] {
    set gap [expr {min($gap, [distance [location [$iterm getInst]] $here])}]
  }
  return $gap
}

set orphans {}
set leaf_count 0
foreach entry $eco_clocks {
  lassign $entry name root_cell root_pin
  set flop [$block findInst $name]
  set here [location $flop]
  if {![info exists tree($root_cell)]} {
    set tree($root_cell) {}
    set above {}
    foreach net [tree_nets [pin_net $root_cell $root_pin]] {
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        [[$iterm getInst] getMaster] getName
      }]
      set driver [$net getFirstOutput]
      if {[llength $loads] > 0 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
          && [llength [lmap master $loads {if {$master in $scan_masters} continue; set master}]] == 0} {
        lappend tree($root_cell) $net
        dict set above [[[$driver getInst] findITerm A] getNet] 1
      }
    }
    set upper($root_cell) [dict keys $above]
    set trunk($root_cell) [lsort -unique [lmap net $upper($root_cell) {
      [[[$net getFirstOutput] getInst] findITerm A] getNet
    }]]
  }
  set best ""
  foreach net $tree($root_cell) {
    if {[input_count $net] >= 8} {
      continue
    }
    set gap [net_gap $net $here]
    if {$gap <= $clock_reach && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    lappend orphans [list $flop $root_cell]
    continue
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  puts [format "ECO: %s clocked from %s (%.0f um)" $name [[lindex $best 1] getName] [lindex $best 0]]
}

# Leaf buffers, each for the eight orphans nearest the westmost one left
# Every group is timed on each of the ten nearest nets one level up with room, against the
# median arrival of the sixteen frozen sinks nearest it; a late arrival counts twice as much as
# an early one. The group that misses most on its best net chooses first.
proc clock_pin {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
}

proc late_arrival {insts} {
  set latest -1e30
  foreach inst $insts {
    set latest [expr {max($latest, [get_property [clock_pin $inst] arrival_max_rise])}]
  }
  return $latest
}

set groups {}
while {[llength $orphans] > 0} {
  set seed [lindex [lsort -real -index 1 [lmap entry $orphans {list $entry [lindex [location [lindex $entry 0]] 0]}]] 0 0]
  lassign $seed first root_cell
  set here [location $first]
  set group [lmap entry [lrange [lsort -real -index 0 [lmap entry $orphans {
    list [distance [location [lindex $entry 0]] $here] [lindex $entry 0]
  }]] 0 7] {lindex $entry 1}]
  lappend groups [list $root_cell $group]
  set orphans [lmap entry $orphans {
    if {[lindex $entry 0] in $group} continue
    set entry
  }]
}

estimate_parasitics -placement
set leaves {}
foreach entry $groups {
  lassign $entry root_cell group
  set x 0.0
  set y 0.0
  foreach flop $group {
    lassign [location $flop] fx fy
    set x [expr {$x + $fx / [llength $group]}]
    set y [expr {$y + $fy / [llength $group]}]
  }
  set neighbours {}
  foreach net $tree($root_cell) {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend neighbours [list [distance [location [$iterm getInst]] [list $x $y]] [$iterm getInst]]
      }
    }
  }
  set arrivals [lsort -real [lmap neighbour [lrange [lsort -real -index 0 $neighbours] 0 15] {
    get_property [clock_pin [lindex $neighbour 1]] arrival_max_rise
  }]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set candidates [lrange [lsort -real -index 0 [lmap net $upper($root_cell) {
    if {[input_count $net] >= 8} continue
    list [net_gap $net [list $x $y]] $net
  }]] 0 9]
  set nearest_leaf [lindex [lsort -real -index 0 [lmap net $tree($root_cell) {
    list [distance [location [[$net getFirstOutput] getInst]] [list $x $y]] $net
  }]] 0 1]

  incr leaf_count
  # One size above the frozen leaves: the new flops spread wider than a frozen leaf cluster, and
  # sg13g2_buf_4 gave them a 207 ps clock edge at the typical corner against the 150 ps limit.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco_clock_leaf_$leaf_count]
  set leaf [odb::dbNet_create $block eco_clock_net_$leaf_count]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf
  }
  lappend leaves [list $buffer $group $target $candidates]
}

set misses {}
foreach entry $leaves {
  lassign $entry buffer group target candidates
  set options {}
  foreach candidate $candidates {
    lassign $candidate gap net
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $group]
    [$buffer findITerm A] disconnect
    lappend options [list [expr {max(2 * ($arrival - $target), $target - $arrival)}] $net $gap $arrival]
  }
  dict set misses $buffer [lsort -real -index 0 $options]
}

set pending $leaves
while {[llength $pending] > 0} {
  set worst ""
  foreach entry $pending {
    set buffer [lindex $entry 0]
    set options [lmap option [dict get $misses $buffer] {
      if {[input_count [lindex $option 1]] >= 8} continue
      set option
    }]
    if {[llength $options] == 0} {
      error "ECO: no clock net with room for [$buffer getName]"
    }
    if {$worst eq "" || [lindex $options 0 0] > [lindex $worst 1 0]} {
      set worst [list $entry [lindex $options 0]]
    }
  }
  lassign $worst entry option
  lassign $entry buffer group target
  lassign $option miss net gap arrival
  set pending [lmap other $pending {
    if {[lindex $other 0] eq $buffer} continue
    set other
  }]
  if {$miss <= $clock_miss} {
    [$buffer findITerm A] connect $net
    puts [format "ECO: leaf buffer %s (%s) for %d flops from %s (%.0f um), arrival %.3f ns, neighbours %.3f ns" \
      [$buffer getName] [[$buffer getMaster] getName] [llength $group] [$net getName] $gap $arrival $target]
    continue
  }

  # No net one level up near enough: a branch buffer of that level, beside the leaf buffer and
  # fed from a net two levels up, keeps the tree's depth and puts the long wire on a stronger
  # driver.
  lassign [location $buffer] x y
  set branch_master [[[[lindex $upper($root_cell) 0] getFirstOutput] getInst] getMaster]
  set branch [odb::dbInst_create $block $branch_master eco_clock_branch_$leaf_count]
  set branch_net [odb::dbNet_create $block eco_clock_branch_net_$leaf_count]
  incr leaf_count
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  [$buffer findITerm A] connect $branch_net
  $branch setLocation {*}[$buffer getLocation]
  $branch setPlacementStatus PLACED
  set best ""
  foreach candidate [lrange [lsort -real -index 0 [lmap feed $trunk($root_cell) {
    if {[input_count $feed] >= 8} continue
    list [net_gap $feed [list $x $y]] $feed
  }]] 0 9] {
    lassign $candidate gap feed
    [$branch findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [late_arrival $group]
    [$branch findITerm A] disconnect
    set miss [expr {max(2 * ($arrival - $target), $target - $arrival)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $feed $gap $arrival]
    }
  }
  if {$best eq ""} {
    error "ECO: no clock net with room for [$branch getName]"
  }
  lassign $best miss feed gap arrival
  [$branch findITerm A] connect $feed
  puts [format "ECO: leaf buffer %s (%s) for %d flops behind branch buffer %s (%s) from %s (%.0f um),\
    arrival %.3f ns, neighbours %.3f ns" [$buffer getName] [[$buffer getMaster] getName] [llength $group] \
    [$branch getName] [$branch_master getName] [$feed getName] $gap $arrival $target]
}
connect_supplies

# Clock arrivals, late and at the slow corner, against the other sinks of the same clock
# The sinks behind the clock muxes belong to their own clocks and stay out of the range.
proc clock_arrivals {stage {each 0}} {
  global new_flops
  set new_pins {}
  set clocks {}
  foreach flop $new_flops {
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name==CLK"]
    lappend new_pins $pin
    dict set clocks [get_full_name [get_property $pin clocks]] 1
  }
  foreach clock [dict keys $clocks] {
    set low 1e30
    set high -1e30
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_full_name [get_property $pin clocks]] eq $clock} {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    set new_low 1e30
    set new_high -1e30
    foreach pin $new_pins {
      if {[get_full_name [get_property $pin clocks]] eq $clock} {
        set arrival [get_property $pin arrival_max_rise]
        set new_low [expr {min($new_low, $arrival)}]
        set new_high [expr {max($new_high, $arrival)}]
        if {$each} {
          puts [format "%s: clock arrival %.3f ns at %s" $stage $arrival [get_full_name $pin]]
        }
      }
    }
    puts [format "%s: clock %s, new flops %.3f to %.3f ns, all its sinks %.3f to %.3f ns" \
      $stage $clock $new_low $new_high $low $high]
  }
}

# Endpoints of the change, worst setup at the slow corner and worst hold at the fast corner
set endpoint_groups {
  acc_write_data u_core.u_accumulation_unit.acc_write_data*/D
  write_clamp_low u_core.u_accumulation_unit.write_*/D
  overflow_flags u_core.u_accumulation_unit.overflow_flags*/D
  accu_read_data u_core.u_accumulation_unit.accu_read_data*/D
  u_acc_data u_core.u_acc.u_ram/A_DIN*
}
proc report_endpoints {stage} {
  foreach {group pattern} $::endpoint_groups {
    set pins [get_pins $pattern]
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts [format "%s: %-16s %3d pins, setup slack %.3f ns, hold slack %.3f ns" $stage $group [llength $pins] \
      $setup $hold]
  }
}

proc report_endpoint_paths {} {
  foreach {group pattern} $::endpoint_groups {
    report_checks -path_delay max -corner slow -to [get_pins $pattern] -format full_clock_expanded -digits 3
    report_checks -path_delay min -corner fast -to [get_pins $pattern] -format full_clock_expanded -digits 3
  }
}

legalize
estimate_parasitics -placement
report_slack "ECO, placed"
report_endpoints "ECO, placed"

# Repair of the new logic
# Frozen cells and the frozen nets that the change left alone are held, so repair sizes and
# buffers only new cells and the nets that the change joined. Frozen cells are also locked:
# repair otherwise shifts tie cells. Slews keep 20 % and setup 0.5 ns in hand: the clamp's
# inputs cross u_acc, and its paths came out 0.3 to 0.4 ns slower once routed. The SRAM data
# pins keep 0.15 ns of hold in hand, as in routing.
set locked [lock_frozen]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set joined {}
foreach net [changed_nets] {
  dict set joined [$net getName] 1
}
foreach net [signal_nets] {
  if {![dict exists $joined [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.5 -skip_cell_moves
set cells_after_setup [llength [$block getInsts]]

# Hold is mended on the new nets alone: the frozen nets that the change joined are held too.
foreach name [dict keys $joined] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $frozen_pins $name] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin 0.15 -skip_cell_moves
set cells_after_hold [llength [$block getInsts]]
puts "ECO: repair added [expr {$cells_after_setup - $cells_before}] cells for setup and design rules,\
  [expr {$cells_after_hold - $cells_after_setup}] for hold"
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize
check_placement
connect_supplies

# Timing after placement
estimate_parasitics -placement
report_slack "ECO, repaired"
report_endpoints "ECO, repaired"
clock_arrivals "ECO, repaired"
report_endpoint_paths
puts "ECO: placed and repaired after [expr {[clock seconds] - $stage_start}] s"

# Cells added, removed, moved and resized against the frozen chip
proc report_changes {stage} {
  global block frozen
  set present {}
  set added 0
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set present $name 1
    if {![dict exists $frozen $name]} {
      incr added
      continue
    }
    lassign [dict get $frozen $name] place orient master
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
      puts "$stage: moved $name from $place $orient to [$inst getLocation] [$inst getOrient]"
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "$name $master [[$inst getMaster] getName]"
    }
  }
  set removed 0
  foreach name [dict keys $frozen] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  puts "$stage: cells added $added, removed $removed, moved [llength $moved], resized [llength $resized]"
  foreach entry $resized {
    puts "$stage: resized $entry"
  }
  return [list $moved [lmap entry $resized {lindex $entry 0}]]
}
set shifted [concat {*}[report_changes "ECO, placed"]]

# Wires of every net whose pins changed or moved
set rerouted {}
foreach net [changed_nets] {
  dict set rerouted [$net getName] $net
}
foreach name $shifted {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $rerouted] nets to route again"
file mkdir $results/reports
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
puts "ECO: global route done after [expr {[clock seconds] - $stage_start}] s"

# Detailed route, as in the routing stage
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
puts "ECO: detailed route done after [expr {[clock seconds] - $stage_start}] s"

# SRAM inputs on extracted wires
# The router can move a frozen net that ends on an SRAM around the new cells: once an address net
# of u_acc grew from about 220 um to 930 um. Sign-off prices the slow corner's wires 12% above this
# extraction, so an SRAM input whose slew is over 0.5 ns here (the macros' limit is 0.595 ns) gets
# a buffer beside its pin, and its net is routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set slow_sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.5} {
      lappend slow_sram_pins $pin
      puts [format "ECO: %s has a slew of %.3f ns, a buffer beside it" [get_full_name $pin] $slew]
    }
  }
}
if {[llength $slow_sram_pins] > 0} {
  global_route -start_incremental
  foreach pin $slow_sram_pins {
    set feed [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_sram_input -net_name eco_sram_input
    set wire [$feed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Only the new buffers move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_sram_input* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $results/reports/route_drc_sram_inputs.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
  puts "ECO: [llength $slow_sram_pins] SRAM inputs buffered and routed again after [expr {[clock seconds] - $stage_start}] s"
}

# Antennas
# Rerouted long nets can break the rule again: repair and route once more where they do.
check_antennas
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  legalize
  connect_supplies
  detailed_route -output_drc $results/reports/route_drc_antennas.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
  puts "ECO: antenna repair and detailed route done after [expr {[clock seconds] - $stage_start}] s"
  check_antennas
}
# A frozen cell moves only with a new size.
lassign [report_changes "ECO, routed"] moved resized
foreach name $moved {
  if {$name ni $resized} {
    error "ECO: frozen cell $name moved"
  }
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# Routing faults after fill
set drc_report $results/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "ECO: $markers routing markers"
check_antennas

save_stage 6_final
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $results/6_final.v

# Timing on extracted wires
# As in the final stage, the bond pads leave their nets for this report only.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      [$inst findITerm pad] disconnect
    }
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_slack "ECO, final"
report_endpoints "ECO, final"
clock_arrivals "ECO, final" 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_checks -path_delay max -corner shift_slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner shift_fast -format full_clock_expanded -digits 3
report_endpoint_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$markers > 0} {
  error "ECO: $markers routing markers, see $drc_report"
}
puts "ECO: [expr {[clock seconds] - $stage_start}] s"
