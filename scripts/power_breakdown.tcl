# Power of a layout at the typical corner on the workload's activity, for scripts/power_breakdown.py
# Usage: POWER_DEF=X.def [POWER_SPEF=X.spef] POWER_ACTIVITY=activity.tsv POWER_DIR=OUT
#        openroad -exit scripts/power_breakdown.tcl

proc fail {message} {
  puts "Power breakdown: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting POWER_DIR]
set activity [setting POWER_ACTIVITY]
set def_file [setting POWER_DEF]
set spef_file [setting POWER_SPEF]
set constraints [setting POWER_SDC constraints/func.sdc]
set script_dir [file dirname [file normalize [info script]]]
if {$out eq "" || $activity eq ""} {
  fail "POWER_DIR and POWER_ACTIVITY must be set"
}
if {$def_file eq ""} {
  fail "POWER_DEF must be set"
}
if {[file extension $def_file] eq ".odb"} {
  fail "$def_file is a layout database, which this timer can't read: give the DEF written beside it"
}
foreach file [list $activity $constraints $def_file $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    fail "no file $file"
  }
}
file mkdir $out

# Typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set liberty_files [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend liberty_files $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
foreach view [concat sg13g2_stdcell sg13g2_io bondpad_70x70 $sram_masters] {
  read_lef $platform/lef/$view.lef
}
read_def $def_file
set block [ord::get_db_block]

# A tree is built when the clk pad no longer drives the sinks itself
set pad_loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_clk/p2c]] \
  -filter "direction==input"]]
set ::clock_tree_built [expr {$pad_loads <= 8}]
read_sdc $constraints
if {!$::clock_tree_built} {
  puts "Power breakdown: no clock tree in the database, so clocks stay ideal"
}

# Parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "SPEF $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "Power breakdown: parasitics $wires"

# Clock gates by their Liberty attribute, which the timer's cell properties don't carry
set clock_gates {}
foreach file $liberty_files {
  set stream [open $file]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set clock_gates $cell 1
    }
  }
  close $stream
}

# Netlist for the annotation: masters, then every signal pin with its net
set netlist [open $out/netlist.tsv w]
puts $netlist "# Netlist of $def_file, written by scripts/power_breakdown.tcl"
set listed_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
        incr signals
      }
    }
    set cell [get_lib_cells -quiet $name]
    if {$signals == 0 && $cell eq ""} {
      continue
    }
    dict set listed_masters $name 1
    if {$cell eq ""} {
      puts $netlist [join [list master $name [$master getType] none] "\t"]
      continue
    }
    # a cell with a register clock pin, or a clock gate, holds state
    set clock_gate [dict exists $clock_gates $name]
    set sequential $clock_gate
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        set sequential 1
      }
    }
    set flags [list [get_property $cell is_buffer] [get_property $cell is_inverter] $sequential $clock_gate \
      [get_property $cell is_memory]]
    puts $netlist [join [concat master $name [$master getType] liberty $flags] "\t"]
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      puts $netlist [join [list libpin $name [get_property $port name] [get_property $port direction] \
        [get_property $port is_clock] [$port function]] "\t"]
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
    puts $netlist [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $listed_masters $master]} {
    continue
  }
  set name [$inst getName]
  puts $netlist [join [list instance $name $master] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0
        || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    puts $netlist [join [list pin $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
  }
}
close $netlist

# Activity: registers, pads and SRAM outputs from the simulation, clock trees from their
# roots and gates; the timer propagates the rest
# The timer gives a pin of a clock network the clock's own rate unless its activity propagates
# there from a data pin, as through a clock gate's enable. The clock muxes' selects are constant, so
# a clock that the run stops between uses (spi_sclk between host transactions) takes the run's
# mean period here, and its whole tree then has the run's rate.
proc power_clock_rate {port period high} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend clocks $clock
      }
    }
  }
  if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks of the constraints start at port $port"
  }
  set name [get_full_name [lindex $clocks 0]]
  set defined [get_property [lindex $clocks 0] period]
  if {abs($defined - $period) > 0.01 * $defined} {
    create_clock -name $name -period $period -waveform [list 0 $high] [get_ports $port]
    if {$::clock_tree_built} {
      set_propagated_clock [get_clocks $name]
    }
    puts [format "Power breakdown: clock %s at the run's mean period of %.3f ns, %.3f ns in the constraints" \
      $name $period $defined]
  }
}

set annotate $out/annotate.tcl
set zero $out/zero.tcl
if {[catch {exec python3 $script_dir/power_breakdown.py annotate --activity $activity \
  --netlist $out/netlist.tsv --out $out} message]} {
  puts $message
  fail "the annotation did not run"
}
puts $message
source $annotate

# Power of every cell that has any
proc write_powers {file} {
  set scene [sta::cmd_scene]
  set stream [open $file w]
  foreach cell [get_cells *] {
    set power [sta::instance_power $cell $scene]
    if {[lindex $power 3] != 0.0} {
      puts $stream [join [concat [list [get_full_name $cell] [get_property $cell ref_name]] \
        [lrange $power 0 2]] "\t"]
    }
  }
  close $stream
}

# Activity as the timer uses it, on every pin that the annotation set
set start [clock milliseconds]
set used [open $out/activity_used.tsv w]
foreach name $annotated_pins {
  puts $used [join [concat [list $name] [get_property [get_pins $name] activity]] "\t"]
}
close $used
write_powers $out/power_workload.tsv
report_power -digits 4 > $out/report_power.txt
puts "Power breakdown: timer [expr {([clock milliseconds] - $start) / 1000.0}] s on the workload's activity"

# The same clocks with every data pin still: what the registers' clock pins take alone
set start [clock milliseconds]
source $zero
write_powers $out/power_clock_only.tsv
puts "Power breakdown: timer [expr {([clock milliseconds] - $start) / 1000.0}] s with the data held still"
exit 0
