source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pad ring kept as placed
# The pads and the nets between pads and ports stay out of repair, as in placement.
set block [ord::get_db_block]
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

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so no cluster drives more than 8 sinks.
# The skew bound keeps the tree from spending skew on data paths. The trees of fe_clk and
# spi_sclk start behind their clock muxes.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -max_skew 0.3
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock tree: built after [expr {[clock seconds] - $stage_start}] s"

# Every clock net within the fanout limit, the small trees included
proc clock_outputs {} {
  set outputs {}
  foreach pin [get_pins -hierarchical -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend outputs $pin
    }
  }
  return $outputs
}

set clock_nets {}
foreach pin [clock_outputs] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set clock_nets [get_full_name $net] 1
  }
}
foreach net [dict keys $clock_nets] {
  set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
  if {$loads > 8} {
    error "Clock tree: $net drives $loads pins"
  }
}
puts "Clock tree: [dict size $clock_nets] clock nets, none over 8 loads"

# Early SRAM clocks
# Each SRAM clock leads the registers that take its read data, which gives the read path more
# time and eases hold at its inputs (0.85 ns to 1.05 ns of hold at the slow corner). Where the
# tree clocks an SRAM later, its own leaf buffer is moved to a tree net that arrives earlier,
# near the macro pin and never behind a clock gate. The lead stays small because the 5% derates widen
# the skew by about 0.2 ns over a 2 ns tree, and all of it must stay within 0.6 ns.
set sram_lead 0.08
set sram_reach 600.0

# A design whose gated branches end late gives SRAM_MAX_LEAD (ns): an SRAM clocked further ahead
# of its read registers than that gets buffers in front of its clock pin, since its lead counts
# in full against the skew limit. Moving it to a later tree net slowed that net's registers.
set sram_max_lead 1e30
if {[info exists ::env(SRAM_MAX_LEAD)]} {
  set sram_max_lead $::env(SRAM_MAX_LEAD)
}
# A delay in front of an SRAM that would leave less than this lead comes out again: the routes
# moved one lead by 0.03 ns, from 0.017 ns on placement wires to 0.013 ns behind its read registers
set sram_min_lead 0.05

proc driver_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Nets of the clk tree reached only through buffers from the pad
proc plain_tree_nets {} {
  set nets {}
  foreach pin [clock_outputs] {
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set plain 1
    set trace $cell
    while {![string match sg13g2_IOPad* [get_property $trace ref_name]]} {
      if {![string match sg13g2_buf_* [get_property $trace ref_name]]} {
        set plain 0
        break
      }
      set trace [get_cells -of_objects [driver_pin [get_nets -of_objects [get_pins -of_objects $trace -filter "direction==input"]]]]
    }
    if {$plain} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  return $nets
}

proc read_registers {sram} {
  set registers {}
  set frontier [get_pins [get_full_name $sram]/A_DOUT*]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach output $frontier {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
          lappend registers $clock_pin
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set frontier $next
  }
  return $registers
}

proc location {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set tree_nets [plain_tree_nets]
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  set clock_pin [get_pins [get_full_name $sram]/A_CLK]
  set leaf [get_cells -of_objects [driver_pin [get_nets -of_objects $clock_pin]]]
  set leaf_input [get_pins -of_objects $leaf -filter "direction==input"]
  set leaf_net [get_nets -of_objects $leaf_input]
  if {[llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"]] != 1} {
    error "Clock tree: [get_full_name $sram] shares its leaf buffer"
  }

  set first 1e30
  foreach register [read_registers $sram] {
    set first [expr {min($first, [arrival $register])}]
  }
  set before [arrival $clock_pin]
  if {$before < $first - $sram_max_lead} {
    set delays 0
    while {[arrival $clock_pin] < $first - $sram_max_lead && $delays < 8} {
      set feed [get_nets -of_objects $clock_pin]
      set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -buffer_name sram_clock_delay \
        -net_name sram_clock_delay]
      estimate_parasitics -placement
      if {[arrival $clock_pin] <= $first - $sram_min_lead} {
        incr delays
        continue
      }
      set delay_inst [[ord::get_db_block] findInst [get_full_name $delay]]
      set delay_net [[$delay_inst findITerm X] getNet]
      set clock_iterm [[ord::get_db_block] findITerm [get_full_name $clock_pin]]
      $clock_iterm disconnect
      $clock_iterm connect [[ord::get_db_block] findNet [get_full_name $feed]]
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }

    # Finer steps: the buffer that drives the SRAM one size smaller at a time, down to the kit's
    # smallest buffer where it drives the SRAM alone
    set downsized 0
    while {[arrival $clock_pin] < $first - $sram_max_lead} {
      set feed [get_nets -of_objects $clock_pin]
      set driver [get_cells -of_objects [driver_pin $feed]]
      set size [get_property $driver ref_name]
      set sizes $clock_buffers
      if {[llength [get_pins -of_objects $feed -filter "direction==input"]] == 1} {
        set sizes [linsert $clock_buffers 0 sg13g2_buf_1]
      }
      set step [lsearch $sizes $size]
      if {$step <= 0} {
        break
      }
      replace_cell $driver [lindex $sizes [expr {$step - 1}]]
      estimate_parasitics -placement
      if {[arrival $clock_pin] > $first - $sram_min_lead} {
        replace_cell $driver $size
        estimate_parasitics -placement
        break
      }
      incr downsized
    }
    puts [format "Clock tree: %s clock %.3f ns, now %.3f ns behind %d buffers, %d sizes down, first read register %.3f ns" \
      [get_full_name $sram] $before [arrival $clock_pin] $delays $downsized $first]
    continue
  }
  if {$before < $first - 0.02} {
    puts [format "Clock tree: %s clock %.3f ns, first read register %.3f ns, leaf kept" \
      [get_full_name $sram] $before $first]
    continue
  }
  set leaf_delay [expr {$before - [arrival [driver_pin $leaf_net]]}]
  set wanted [expr {$first - $sram_lead - $leaf_delay}]

  # Tree nets near the leaf whose drivers arrive up to 250 ps ahead of the wanted time, with
  # room for one more load. The nearest fifteen are tried, and the one that brings the clock
  # closest to the wanted lead, never after the first read register nor twice the lead ahead
  # of it, is kept; each 100 um of wire counts as 20 ps off the lead, since long leaf wires
  # move most once extracted.
  lassign [location $leaf] leaf_x leaf_y
  set candidates {}
  foreach net $tree_nets {
    if {[get_full_name $net] eq [get_full_name $leaf_net]} {
      continue
    }
    set ahead [expr {$wanted - [arrival [driver_pin $net]]}]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {$ahead < -0.05 || $ahead > 0.25 || [llength $loads] >= 8} {
      continue
    }
    # Another SRAM's own leaf net stays its own
    if {[llength [get_cells -quiet -of_objects $loads -filter "ref_name=~RM_IHPSG13_*"]] > 0} {
      continue
    }
    lassign [location [get_cells -of_objects [driver_pin $net]]] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $sram_reach} {
      lappend candidates [list $distance $net]
    }
  }
  set best ""
  set best_miss 1e30
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 14] {
    lassign $candidate distance net
    disconnect_pin $leaf_net $leaf_input
    connect_pin $net $leaf_input
    estimate_parasitics -placement
    set after [arrival $clock_pin]
    set miss [expr {abs($after - ($first - $sram_lead)) + 0.0002 * $distance}]
    if {$after < $first - 0.02 && $after > $first - 2 * $sram_lead && $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
    disconnect_pin $net $leaf_input
    connect_pin $leaf_net $leaf_input
  }
  if {$best eq ""} {
    estimate_parasitics -placement
    puts "Clock tree: WARNING, [get_full_name $sram] keeps its leaf; no tree net near it leads its read registers"
    continue
  }
  lassign $best distance net
  disconnect_pin $leaf_net $leaf_input
  connect_pin $net $leaf_input
  estimate_parasitics -placement
  puts [format "Clock tree: %s clock %.3f ns, now %.3f ns, first read register %.3f ns, leaf on %s (%.0f um)" \
    [get_full_name $sram] $before [arrival $clock_pin] $first [get_full_name $net] $distance]
}

puts "Clock tree: built and adjusted after [expr {[clock seconds] - $stage_start}] s"

# Both modes with propagated clocks
# Functional mode reads its constraints again, now crediting the capture clocks' pad and tree
# delay at the ports. Shift mode is timed beside it at both corners, because its SPI outputs
# launch on the falling edge into a 10 ns tester budget.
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
estimate_parasitics -placement

# Repair behind the tree
# SRAM inputs keep 0.1 ns of hold in hand, for the distance between estimated and extracted
# wires; the same margin holds for every other end.
set cells_before [llength [get_cells *]]
repair_design
repair_timing -setup
set cells_after_setup [llength [get_cells *]]
repair_timing -hold -hold_margin 0.1
set cells_after_hold [llength [get_cells *]]
puts "Clock tree: setup repair added [expr {$cells_after_setup - $cells_before}] cells,\
  hold repair [expr {$cells_after_hold - $cells_after_setup}]"
detailed_placement
check_placement
connect_supplies

# Scan enable as a tree of buffers and inverters, no net over the fanout limit
set scan_nets [list [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]]
set scan_loads 0
set scan_buffers 0
while {[llength $scan_nets] > 0} {
  set scan_nets [lassign $scan_nets net]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] > 8} {
    error "Clock tree: scan_en net [get_full_name $net] drives [llength $loads] pins"
  }
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      lappend scan_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      incr scan_buffers
    } else {
      incr scan_loads
    }
  }
}
puts "Clock tree: scan_en reaches $scan_loads pins through $scan_buffers buffers and inverters"

# Reports
estimate_parasitics -placement
foreach corner {slow fast shift_slow shift_fast} {
  set scene [sta::find_scene $corner]
  puts [format "Clock tree: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3
report_clock_latency -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

puts "Clock tree: [expr {[clock seconds] - $stage_start}] s"
save_stage 4_cts
