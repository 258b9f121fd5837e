source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $results/1_floorplan.odb

# Supply connections of cells and macros; the pad step joined the pads.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# On the west and east sides the ring meets the pad ring's supply bus at every pad; the north
# and south supply pads get straps of their own below. TopMetal2 needs 5 um between wide wires
# that run side by side.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and
# rise to TopMetal1; nothing below Metal5 runs over a macro.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Straps from the north and south supply pads
# pdngen leaves the pads of these sides unjoined, so each core supply pad there gets straps of
# its own. The pad figures come from the kit's LEF, in um from the pad's outer edge: the vdd
# bus has a TopMetal2 pin at 141.5 to 156.5, and the vss bus lies on TopMetal1 at 160 to 178.
# VDD has the outer ring and meets it on TopMetal2. VSS runs on TopMetal1 under the VDD ring
# and joins the end of the nearest VSS strap, which has its via to the inner ring already.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]

proc supply_boxes {net layer shape} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq $shape && [[$box getTechLayer] getName] eq $layer} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

proc add_strap {net layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
    [expr {round(min($x1, $x2) * $dbu)}] [expr {round(min($y1, $y2) * $dbu)}] \
    [expr {round(max($x1, $x2) * $dbu)}] [expr {round(max($y1, $y2) * $dbu)}] STRIPE
}

foreach side {north south} {
  foreach net {VDD VSS} {
    foreach box [supply_boxes $net TopMetal2 RING] {
      if {([lindex $box 1] > $die_middle) == ($side eq "north")} {
        set ring($side,$net) $box
      }
    }
  }
}
set vss_straps [supply_boxes VSS TopMetal1 STRIPE]
set tm1_spacing 1.64

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$x2 - $x1 > $y2 - $y1} {
    continue
  }
  set side [expr {$y1 > $die_middle ? "north" : "south"}]

  # Distances from the outer edge, turned into y; inward is down on the north side.
  if {$side eq "north"} {
    set outer $y2
    set inward -1
  } else {
    set outer $y1
    set inward 1
  }
  set centre [expr {($x1 + $x2) / 2}]
  lassign $ring($side,VDD) - vdd_low - vdd_high
  lassign $ring($side,VSS) - vss_low - vss_high
  set vdd_outer [expr {$side eq "north" ? $vdd_high : $vdd_low}]
  set vdd_inner [expr {$side eq "north" ? $vdd_low : $vdd_high}]
  set vss_inner [expr {$side eq "north" ? $vss_low : $vss_high}]
  if {($vdd_outer - $vss_inner) * $inward > 0} {
    error "Power grid: the VDD ring is not the outer one on the $side side"
  }

  # Two 27 um straps 6 um apart: a TopMetal2 wire wider than 30 um would need slits.
  if {$master eq "sg13g2_IOPadVdd"} {
    foreach {left right} {-30 -3 3 30} {
      add_strap VDD TopMetal2 [expr {$centre + $left}] [expr {$outer + $inward * 141.5}] \
        [expr {$centre + $right}] $vdd_inner
    }
    continue
  }

  # VSS: down from the bus, along the gap between ring and pads, down the strap's line
  set strap_x {}
  foreach strap $vss_straps {
    lassign $strap sx1 - sx2 -
    set sx [expr {($sx1 + $sx2) / 2}]
    if {$strap_x eq "" || abs($sx - $centre) < abs($strap_x - $centre)} {
      set strap_x $sx
    }
  }
  set pad_inner [expr {$outer + $inward * 180}]
  set jog_low [expr {$vdd_outer - $inward * $tm1_spacing}]
  set jog_high [expr {$pad_inner + $inward * $tm1_spacing}]
  add_strap VSS TopMetal1 [expr {$centre - 15}] [expr {$outer + $inward * 160}] [expr {$centre + 15}] $jog_low
  add_strap VSS TopMetal1 [expr {min($centre, $strap_x) - 5}] $jog_low [expr {max($centre, $strap_x) + 5}] $jog_high
  add_strap VSS TopMetal1 [expr {$strap_x - 5}] $jog_high [expr {$strap_x + 5}] $vss_inner
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "Power grid: [expr {[clock seconds] - $stage_start}] s"
save_stage 2_pdn
