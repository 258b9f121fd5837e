source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $results/4_cts.odb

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

# Pad ring kept as placed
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

proc report_slack {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Port pins on TopMetal1
# The pad step draws each signal port's pin on TopMetal2 over its bond pad, above the top
# signal layer. The bond pad carries every metal, so the pin moves down to TopMetal1 in place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
    if {[lsearch -index 4 $boxes TopMetal2] < 0} {
      continue
    }
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 layer
      if {$layer eq "TopMetal2"} {
        set layer TopMetal1
      }
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
    $pin setPlacementStatus FIRM
  }
}

# Port nets left to the pad ring
# Each port is the bond pad, which abuts its pad cell's pad pin outside the core; the routers
# have no tracks there, so these nets become special and are not routed.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setSpecial
  }
}

# Bond pads on their ports' nets
# Each port's pin lies on its bond pad, and the bond pad's metal meets the pad cell's pad pin.
# The placement leaves the bond pads unconnected, which the router's check counts as shorts
# against the port and the pad, so each bond pad joins the net of the port pin on it.
set bonded 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set net [$bterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm pad] connect $net
        $net setDoNotTouch $kept
        incr bonded
      }
    }
  }
}
set bond_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    incr bond_pads
  }
}
if {$bonded != $bond_pads} {
  error "Routing: $bonded of $bond_pads bond pads lie under a port pin"
}

# Metal1 to Metal4 kept off the SRAMs
# The SRAM views obstruct Metal1 and Metal3 whole and Metal2 above the pin strip, but leave
# gaps between the Metal4 supply pins. A Metal4 blockage over each macro closes them, so that
# only Metal5 and TopMetal1 cross the macros.
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Global route
# Capacity is held back on the lower layers, Metal2 most, where the cells' pins crowd the
# tracks; detailed routing then has room to finish.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
puts "Routing: global route done after [expr {[clock seconds] - $stage_start}] s"

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
connect_supplies

# Repair on the global routes
# Hold keeps 0.15 ns in hand: at the fast corner the extracted SRAM inputs came out up to
# 0.08 ns below their margin on global routes, where the SRAM clock leads least.
estimate_parasitics -global_routing
report_slack "Routing, global"
set cells_before [llength [get_cells *]]
global_route -start_incremental
# A design that gives ROUTE_REPAIR_DESIGN also repairs slew and capacitance here: in the gated
# grade a few long data nets and an SRAM enable went over their limits only once routed.
if {[info exists ::env(ROUTE_REPAIR_DESIGN)]} {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt
connect_supplies
puts "Routing: repair added [expr {[llength [get_cells *]] - $cells_before}] cells"
estimate_parasitics -global_routing
report_slack "Routing, repaired"
puts "Routing: global route and repair done after [expr {[clock seconds] - $stage_start}] s"

# Detailed route
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
puts "Routing: detailed route done after [expr {[clock seconds] - $stage_start}] s"

# SRAM clock lead on the extracted wires, for a design that gives SRAM_MAX_LEAD
if {[info exists ::env(SRAM_MAX_LEAD)]} {
  source [file dirname [info script]]/sram_lead.tcl
}
check_antennas

puts "Routing: [expr {[clock seconds] - $stage_start}] s"
save_stage 5_route
