# SRAM clock lead on the extracted routes, for a design that gives SRAM_MAX_LEAD (ns)

proc sram_lead_first_register {sram} {
  set first 1e30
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
          set first [expr {min($first, [get_property $clock_pin arrival_max_rise])}]
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set frontier $next
  }
  return $first
}

# The tree stage set each lead on placement wires, and the routes moved some by up to 0.08 ns; an
# early SRAM sets the skew. Where one more buffer (about 0.13 ns) still leaves 20 ps of lead, it
# goes ahead of the clock pin, and the changed nets are routed again.
set sram_max_lead $::env(SRAM_MAX_LEAD)
set sram_buffer_delay 0.13
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  set clock_pin [get_pins [get_full_name $sram]/A_CLK]
  set lead [expr {[sram_lead_first_register $sram] - [get_property $clock_pin arrival_max_rise]}]
  if {$lead > $sram_max_lead && $lead - $sram_buffer_delay >= 0.02} {
    lappend sram_pins $clock_pin
    puts [format "Routing: %s leads its read registers by %.3f ns, one more buffer" [get_full_name $sram] $lead]
  } else {
    puts [format "Routing: %s leads its read registers by %.3f ns, kept" [get_full_name $sram] $lead]
  }
}

if {[llength $sram_pins] > 0} {
  global_route -start_incremental
  foreach clock_pin $sram_pins {
    set feed [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $clock_pin]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -buffer_name sram_route_delay \
      -net_name sram_route_delay
    set wire [$feed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Only the new buffers move
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_route_delay* [$inst getName]]} {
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
  detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
  puts "Routing: [llength $sram_pins] SRAM clocks delayed and routed again after [expr {[clock seconds] - $stage_start}] s"
}
