# Core clock insertion delay and skew at the slow corner, against the specification's limits
# Usage: CLOCK_DB=build/pnr/4_cts.odb [CLOCK_WIRES=placement|extracted] $(PNR) scripts/clock_report.tcl

set database $::env(CLOCK_DB)
set wires [expr {[info exists ::env(CLOCK_WIRES)] ? $::env(CLOCK_WIRES) : "placement"}]
set constraints [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set latency_limit 3.5
set skew_limit 0.6
set clock_name clk
set sram_count 6

proc fail {message} {
  puts "Clock report: FAIL, $message"
  exit 1
}

# Slow corner only
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
switch $wires {
  placement { estimate_parasitics -placement }
  extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
  default { fail "unknown wire model $wires" }
}

# A tree must exist: the pad must not drive the sinks directly.
set pad_net [get_nets -of_objects [get_pins u_pad_clk/p2c]]
set pad_loads [llength [get_pins -of_objects $pad_net -filter "direction==input"]]
if {$pad_loads > 8} {
  fail "the clk pad drives $pad_loads pins, so no tree is built"
}

# Delays count from the pad's own pin, so that the board's drive into the bond pad, which the
# constraints model with a driving cell, stays out of the insertion delay.
set pad_pin [get_pins u_pad_clk/pad]
set origin [get_property $pad_pin arrival_max_rise]
set origin_early [get_property $pad_pin arrival_min_rise]
foreach value [list $origin $origin_early] {
  if {$value eq "" || ![string is double -strict $value]} {
    fail "no arrival at u_pad_clk/pad"
  }
}

# Late and early arrivals of the rising edge at every sink, derates included. The insertion
# delay is the latest late arrival; the skew runs from the earliest early arrival to it, as
# on-chip variation would have it.
# Pins that only this clock reaches; the muxed domains are left to their own clocks.
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_full_name [get_property $pin clocks]] eq $clock_name} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pins on $clock_name"
}
set latest -1e30
set earliest 1e30
set earliest_early 1e30
set srams {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no arrival at [get_full_name $pin]"
  }
  set arrival [expr {$arrival - $origin}]
  set early [get_property $pin arrival_min_rise]
  if {$early eq "" || ![string is double -strict $early] || abs($early) > 1e6} {
    fail "no early arrival at [get_full_name $pin]"
  }
  set early [expr {$early - $origin_early}]
  if {$early < $earliest_early} {
    set earliest_early $early
    set earliest_early_pin [get_full_name $pin]
  }
  set arrival_at([get_full_name $pin]) $arrival
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams $pin
  }
}
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAM clock pins on $clock_name, expected $sram_count"
}
set skew [expr {$latest - $earliest_early}]

puts [format "Clock report: %s, slow corner, %s wires, %d sinks, from the pad pin (%.3f ns after the port)" \
  $clock_name $wires [llength $sinks] $origin]
puts [format "  latest   %6.3f ns at %s" $latest $latest_pin]
puts [format "  earliest %6.3f ns at %s, early %6.3f ns at %s" $earliest $earliest_pin \
  $earliest_early $earliest_early_pin]

# Each SRAM against the registers that take its read data, at most a few gates behind its pins
proc read_registers {instance depth} {
  set registers {}
  set frontier [get_pins [get_full_name $instance]/A_DOUT*]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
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
          dict set registers [get_full_name $clock_pin] 1
        } elseif {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}

set sram_late 0
puts "  SRAM                         clock   read registers (earliest, latest)"
foreach pin $srams {
  set instance [get_cells -of_objects $pin]
  set first 1e30
  set last -1e30
  foreach clock_pin [read_registers $instance 4] {
    if {[info exists arrival_at($clock_pin)]} {
      set first [expr {min($first, $arrival_at($clock_pin))}]
      set last [expr {max($last, $arrival_at($clock_pin))}]
    }
  }
  if {$first > $last} {
    fail "no read registers found for [get_full_name $instance]"
  }
  set sram_arrival $arrival_at([get_full_name $pin])
  set verdict ""
  if {$sram_arrival > $first} {
    set verdict "  later than its first read register"
    incr sram_late
  }
  puts [format "  %-28s %6.3f   %6.3f %6.3f%s" [get_full_name $instance] $sram_arrival $first $last $verdict]
}

# Gated subtrees: every clock gate that this clock reaches, with the sinks behind it
proc gated_sinks {output} {
  set sinks {}
  set frontier [list $output]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        } else {
          lappend sinks [get_full_name $load]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

set gates [get_cells -quiet -hierarchical -filter "ref_name==sg13g2_slgcp_1"]
set gated_total 0
set gate_count 0
puts "  gate                                                  clock   sinks (earliest, latest)"
foreach gate $gates {
  set clock_input [get_pins [get_full_name $gate]/CLK]
  if {[get_full_name [get_property $clock_input clocks]] ne $clock_name} {
    continue
  }
  set gate_arrival [expr {[get_property $clock_input arrival_max_rise] - $origin}]
  set first 1e30
  set last -1e30
  set count 0
  foreach sink [gated_sinks [get_pins [get_full_name $gate]/GCLK]] {
    if {![info exists arrival_at($sink)]} {
      fail "[get_full_name $gate] drives $sink, which is no register clock pin of $clock_name"
    }
    set first [expr {min($first, $arrival_at($sink))}]
    set last [expr {max($last, $arrival_at($sink))}]
    incr count
  }
  if {$count == 0} {
    fail "[get_full_name $gate] drives no register"
  }
  incr gated_total $count
  incr gate_count
  puts [format "  %-52s %6.3f   %5d  %6.3f %6.3f" [get_full_name $gate] $gate_arrival $count $first $last]
}
puts [format "  %d gates clock %d of %d sinks" $gate_count $gated_total [llength $sinks]]

puts [format "  insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
  $latest $latency_limit $skew $skew_limit]
set misses {}
if {$latest > $latency_limit} {
  lappend misses "insertion delay"
}
if {$skew > $skew_limit} {
  lappend misses "skew"
}
if {$sram_late > 0} {
  lappend misses "$sram_late SRAM clocked after its read registers"
}
if {[llength $misses] > 0} {
  fail [join $misses ", "]
}
puts "Clock report: PASS"
exit 0
