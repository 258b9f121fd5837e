# gatesyn script: gatesyn tools/synth.tcl -out DIR -sdc FILE [-top MODULE] [-keep "MODULES"] [-threads N] RTL_FILES..

set out build/synth
set top wabash_corr
set sdc constraints/func.sdc
set keep_modules {}
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -out { set out [lindex $argv [incr i]] }
    -top { set top [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -keep { set keep_modules [lindex $argv [incr i]] }
    -threads { set threads [lindex $argv [incr i]] }
    default { lappend sources $word }
  }
}
if {![llength $sources]} {
  error "no RTL files given"
}
file mkdir $out
set_thread_count $threads

# Slow corner; the standard cells come first because the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 512x64 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach size {1024x64 512x64 256x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Pads would serve as buffers. Scan flops, clock gates and delay cells come only from the RTL
# or from layout (scan swap, hold repair), and the layout bars sg13g2_dfrbp_2 too. The kit's own
# dont_use marks stay in force.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dlygate* sg13g2_dfrbp_2}

# Registers pair by name with the RTL: no merging of equal lane registers, no stored complements
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $keep_modules]} {
  set_keep_hierarchy $keep_modules
}

read_rtl -top $top -ignore_assertions $sources
link_design $top

# Instantiated clock gates and clock mux cells (inside the clock_gate and clock_mux wrappers)
# stay as written, also where an enable is constant
set clock_cells [get_cells -hierarchical {*u_icg *u_mux}]
foreach cell $clock_cells {
  if {[get_property $cell ref_name] ni {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    error "[get_full_name $cell] is no clock gate or clock mux cell"
  }
}
if {![llength $clock_cells]} {
  error "no clock gate or clock mux cell found"
}
set_dont_touch $clock_cells

read_sdc $sdc

# The driver that the constraints give the bidirectional SPI pins would else time the board net
# itself, from the input delay to the output delay; the layout's timer leaves such paths out.
set_false_path -from [get_ports {spi_io[*]}] -to [get_ports {spi_io[*]}]

file delete -force $out/stages
synthesize -provable -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Summary, with buffers and tie cells counted apart
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 macros 0 pads 0]
set areas [dict create all 0.0 logic 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    dict set areas logic [expr {[dict get $areas logic] + $area}]
    if {[string match sg13g2_*df* $master]} {
      dict incr counts flops
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "cells           %d" [dict get $counts all]]
puts $summary [format "area_um2        %.1f" [dict get $areas all]]
puts $summary [format "logic_cells     %d" [dict get $counts logic]]
puts $summary [format "logic_area_um2  %.1f" [dict get $areas logic]]
puts $summary [format "flops           %d" [dict get $counts flops]]
puts $summary [format "buffers         %d" [dict get $counts buffers]]
puts $summary [format "ties            %d" [dict get $counts ties]]
puts $summary [format "macros          %d" [dict get $counts macros]]
puts $summary [format "pads            %d" [dict get $counts pads]]
puts $summary [format "worst_slack_ns  %.3f" [worst_slack -max]]
close $summary

# Cells by kept unit: each module variant times its instances, buffers and ties apart
if {[llength $keep_modules]} {
  set handle [open $out/$top.v]
  set netlist [read $handle]
  close $handle
  set handle [open $out/cells.txt]
  set usage [split [read $handle] \n]
  close $handle

  set unit ""
  foreach line $usage {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
      set unit [regsub {__[0-9a-f]+$} $module ""]
      if {$unit ni $keep_modules} {
        set unit ""
        continue
      }
      set pattern [regsub -all {[][{}()*+?.\\^$|]} $module {\\&}]
      set copies [regexp -all -line "^\\s+$pattern\\s+\\S+\\s*\\(" $netlist]
      if {![info exists unit_instances($unit)]} {
        set unit_instances($unit) 0
        set unit_cells($unit) 0
        set unit_buffers($unit) 0
        set unit_area($unit) 0.0
      }
      incr unit_instances($unit) $copies
      continue
    }
    if {$unit eq ""} {
      continue
    }
    if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count size]} {
      incr unit_cells($unit) [expr {$copies * $count}]
      set unit_area($unit) [expr {$unit_area($unit) + $copies * $size}]
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+sg13g2_(buf|tie)\S*$} $line -> count]} {
      incr unit_buffers($unit) [expr {$copies * $count}]
    }
  }

  set report [open $out/units.txt w]
  puts $report [format "%-20s %9s %8s %8s %12s" unit instances cells logic area_um2]
  foreach unit $keep_modules {
    if {![info exists unit_instances($unit)]} {
      error "unit $unit has no module in the netlist"
    }
    puts $report [format "%-20s %9d %8d %8d %12.1f" $unit $unit_instances($unit) $unit_cells($unit) \
      [expr {$unit_cells($unit) - $unit_buffers($unit)}] $unit_area($unit)]
  }
  close $report
}
