source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_db $results/5_route.odb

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

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# Routing faults after fill
file mkdir $results/reports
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
puts "Final: $markers routing markers"
check_antennas

# Database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $results/6_final.v

# Timing on extracted wires
# The extraction here prices each bond pad as six stacked plates, about 1.6 pF on every port,
# where sign-off's extraction leaves the bond pad out. The bond pads leave their nets for this
# report only; the database and DEF above keep them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      [$inst findITerm pad] disconnect
    }
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner {slow fast shift_slow shift_fast} {
  set scene [sta::find_scene $corner]
  puts [format "Final: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_checks -path_delay max -corner shift_slow -format full_clock_expanded -digits 3
report_clock_latency -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$markers > 0} {
  error "Final: $markers routing markers, see $drc_report"
}
puts "Final: [expr {[clock seconds] - $stage_start}] s"
