source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $results/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off derates, in case the constraints leave them out
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The nets between pads and ports carry the board's load, which the pads drive by design; repair
# must not buffer them outside the pad ring.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
# The pad cells look like buffers to repair, which would otherwise remove them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# First placement, before the scan inputs are wired
set placement_density 0.60
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
puts "Placement: global placement done after [expr {[clock seconds] - $stage_start}] s"

source [file dirname [info script]]/scan_stitch.tcl

# Clock gates split by location
# A design with many gated banks gives GATE_SPLIT_SPAN (um). A gate whose registers spread
# further than that is copied, one copy for each square of that size that holds at least eight
# of them, and each copy sits among its own registers, so that every gated subtree stays local.
# The copies come before repair, which buffers their enable and scan_en nets like any other.
if {[info exists ::env(GATE_SPLIT_SPAN)]} {
  set span $::env(GATE_SPLIT_SPAN)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  set split 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set columns [expr {int(ceil(([tcl::mathfunc::max {*}$xs] - $left) / $span))}]
    set rows [expr {int(ceil(([tcl::mathfunc::max {*}$ys] - $bottom) / $span))}]
    if {$columns <= 1 && $rows <= 1} {
      continue
    }

    # Registers by square; a square with fewer than eight joins the nearest larger one
    set squares [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y
      set column [expr {min(int(($x - $left) / $span), max($columns - 1, 0))}]
      set row [expr {min(int(($y - $bottom) / $span), max($rows - 1, 0))}]
      dict lappend squares "$column $row" $sink
    }
    set large [dict filter $squares script {key members} {expr {[llength $members] >= 8}}]
    if {[dict size $large] <= 1} {
      continue
    }
    dict for {key members} $squares {
      if {[dict exists $large $key]} {
        continue
      }
      lassign $key column row
      set nearest ""
      set distance 1e30
      foreach other [dict keys $large] {
        lassign $other other_column other_row
        set d [expr {abs($other_column - $column) + abs($other_row - $row)}]
        if {$d < $distance} {
          set distance $d
          set nearest $other
        }
      }
      dict lappend large $nearest {*}$members
    }

    # The largest group stays on the gate, the others get copies
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict values $large]]
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  puts "Placement: $split clock gates split by location into $copies more copies"
}

# Every endpoint constrained, the scan inputs included
set unconstrained $results/reports/unconstrained.txt
file mkdir [file dirname $unconstrained]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $unconstrained
if {[file size $unconstrained] > 0} {
  error "Placement: constraints leave endpoints or clocks open, see $unconstrained"
}

# Repair and legal placement
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# Supplies of the new cells
connect_supplies
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Placement: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Reports
estimate_parasitics -placement
# Setup binds at the slow corner; hold is repaired after the clock tree.
puts "Placement: ideal clocks, 5% derates"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

puts "Placement: [expr {[clock seconds] - $stage_start}] s"
save_stage 3_place

# Netlist without the physical-only pad ring cells
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $results/3_place.v
