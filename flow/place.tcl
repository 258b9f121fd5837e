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
