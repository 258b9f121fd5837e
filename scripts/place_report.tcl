# Placed paths of the sample broadcast and the lane chains, and the placed density of the lane
# band and the pin channels, on a placed database (PLACE_DB)
source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Flops by name pattern, and their data pins
proc flops_matching {pattern} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]
        && [$inst findITerm D] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
  return $pins
}

set groups [list \
  "sample broadcast, one register a lane"   {u_core.lane_sample*} \
  "lane inputs behind the broadcast"        {u_core.gen_lane*.u_lane.*} \
  "context chain registers"                 {u_core.gen_lane*.u_lane.chain_*} \
  "dump chain registers"                    {u_core.gen_lane*.u_lane.dump_*} \
  "accumulation unit"                       {u_core.u_accumulation_unit.*} \
  "context port"                            {u_core.u_context_port.*} \
]
foreach {label pattern} $groups {
  set pins [flops_matching $pattern]
  if {[llength $pins] == 0} {
    error "Placement report: no flops match $pattern"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -corner slow] 0]
  puts [format "Path %-40s %5d flops, worst slack %7.3f ns, from %s" $label [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Placed cells of each lane: box and centre
set lane_count 0
while {1} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9; set sx 0.0; set sy 0.0; set count 0
  foreach inst [$block getInsts] {
    if {[string first "u_core.gen_lane\\\[$lane_count\\\]." [$inst getName]] == 0} {
      lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
      set sx [expr {$sx + ($bx0 + $bx1) / 2.0}]; set sy [expr {$sy + ($by0 + $by1) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    break
  }
  puts [format "Lane %d: %5d cells, centre (%.0f, %.0f) um, box %.0f to %.0f by %.0f to %.0f um" $lane_count $count \
    [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}] [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] \
    [expr {$y0 / $dbu}] [expr {$y1 / $dbu}]]
  incr lane_count
}

# Density of standard cells in a box given in um, against the box's area less the macros' and halos'
proc density {label box} {
  set dbu $::dbu
  lassign $box bx0 by0 bx1 by1
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set w [expr {min($x1 / $dbu, $bx1) - max($x0 / $dbu, $bx0)}]
    set h [expr {min($y1 / $dbu, $by1) - max($y0 / $dbu, $by0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  set free [expr {($bx1 - $bx0) * ($by1 - $by0)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set w [expr {min($x1 / $dbu + 20, $bx1) - max($x0 / $dbu - 20, $bx0)}]
    set h [expr {min($y1 / $dbu + 20, $by1) - max($y0 / $dbu - 20, $by0)}]
    if {$w > 0 && $h > 0} {
      set free [expr {$free - $w * $h}]
    }
  }
  puts [format "Density %-34s %7.0f um2 of cells in %8.0f um2 free, %5.1f %%" $label $area $free \
    [expr {100.0 * $area / $free}]]
}

# Regions from the macros' places
proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_ram" [$inst getName]]} {
      return [lmap value [box_of [$inst getBBox]] {expr {$value / double($::dbu)}}]
    }
  }
  error "Placement report: no SRAM $name"
}
lassign [lmap value [box_of [$block getCoreArea]] {expr {$value / double($dbu)}}] core_x0 core_y0 core_x1 core_y1
lassign [macro_box u_sb1] -> -> sb1_x1 sb1_y0
lassign [macro_box u_sb0] -> sb0_y0
lassign [macro_box u_acc] acc_x0 -> -> acc_y1
lassign [macro_box u_hist] -> -> -> hist_y1
lassign [macro_box u_ctx] -> -> -> ctx_y1
lassign [macro_box u_pred] pred_x0 pred_y0
set sb1_y1 [lindex [macro_box u_sb1] 3]
set acc_y0 [lindex [macro_box u_acc] 1]
density "core" [list $core_x0 $core_y0 $core_x1 $core_y1]
density "lane band (between the macro rows)" [list $core_x0 $acc_y1 $core_x1 $sb1_y0]
density "north-west pin channel" [list $core_x0 $sb1_y1 $sb1_x1 $sb0_y0]
density "south-east pin channel" [list $acc_x0 $hist_y1 $core_x1 $acc_y0]
density "centre column" [list $sb1_x1 $core_y0 $pred_x0 $core_y1]
