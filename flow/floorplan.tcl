source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Synthesis buffers go; repair after placement buffers again where wires need it.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size from the netlist
# Flops are counted as their scan twins, which replace them below.
set core_utilization 0.53
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# Core on the site grid, die around the pad ring
# The core's corner sits on a multiple of the site width, the row height and the Metal1
# track pitch (30.24 um), so that rows and tracks fall into step. Between the pads and the
# core, 42 um hold the core ring (30 um) and its straps to the pads.
set site_width 0.48
set row_height 3.78
set grid_step 30.24
set io_offset 140
set pad_height 180
set ring_space 42
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# A design whose outline is frozen gives it as CORE_OUTLINE (width and height in um), and keeps
# its pads and SRAMs wherever its synthesized area goes
if {[info exists ::env(CORE_OUTLINE)]} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "Floorplan: CORE_OUTLINE $::env(CORE_OUTLINE) is off the site grid"
    }
  }
}
set core_margin [expr {ceil(($io_offset + $pad_height + $ring_space) / $grid_step) * $grid_step}]
set die_side [expr {int(ceil(2 * $core_margin + max($core_width, $core_height)))}]
set core_box [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core_box -site CoreSite
puts [format "Floorplan: cells %.0f um2 with scan flops, macros %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: core %.2f x %.2f um, die %d x %d um" $core_width $core_height $die_side $die_side]

# Tracks
# Metal1 to Metal5 on the cells' own grid; the top metals keep the technology's pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source [file dirname [info script]]/pads.tcl

# Macro plan
# Pins face the logic: R0 has them on the south edge, MX on the north edge. The north-west pair
# and the south-east pair face each other across a pin channel, measured macro to macro.
set macro_halo 20
set channel_north_west 100
set channel_south_east 130
set macro_plan {
  u_sb0  north_west R0
  u_sb1  north_west MX
  u_ctx  south_west MX
  u_pred north_east R0
  u_hist south_east MX
  u_acc  south_east R0
}

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_ram" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] SRAM instances match $name"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Macro sizes against the core
# Two 784.48 um macros side by side, plus a halo each, must leave the centre column open.
lassign $core_box core_left core_bottom core_right core_top
foreach {name corner orientation} $macro_plan {
  set macro($name) [find_macro $name]
  lassign [macro_size $macro($name)] width($name) height($name)
}
set centre_column [expr {$core_width - $width(u_sb0) - $width(u_pred) - 2 * $macro_halo}]
set west_column [expr {$height(u_sb0) + $channel_north_west + $height(u_sb1) + 2 * $macro_halo + $height(u_ctx)}]
set east_column [expr {$height(u_pred) + 2 * $macro_halo + $height(u_acc) + $channel_south_east + $height(u_hist)}]
puts [format "Floorplan: centre column %.1f um, macro columns %.1f um (west) and %.1f um (east) of %.1f um" \
  $centre_column $west_column $east_column $core_height]
if {$centre_column < 100 || $west_column > $core_height || $east_column > $core_height} {
  error "Floorplan: the SRAMs do not fit the core"
}

# Macro positions
set x_west $core_left
set y_sb0 [snap [expr {$core_top - $height(u_sb0)}] $row_height $core_bottom]
set y_sb1 [snap [expr {$y_sb0 - $channel_north_west - $height(u_sb1)}] $row_height $core_bottom]
set y_ctx $core_bottom
set x_east [snap [expr {$core_right - $width(u_pred)}] $site_width $core_left]
set y_pred [snap [expr {$core_top - $height(u_pred)}] $row_height $core_bottom]
set y_hist $core_bottom
set y_acc [snap [expr {$y_hist + $height(u_hist) + $channel_south_east + $row_height - 1e-3}] $row_height $core_bottom]
set location(u_sb0)  [list $x_west $y_sb0]
set location(u_sb1)  [list $x_west $y_sb1]
set location(u_ctx)  [list $x_west $y_ctx]
set location(u_pred) [list $x_east $y_pred]
set location(u_hist) [list $x_east $y_hist]
set location(u_acc)  [list $x_east $y_acc]

foreach {name corner orientation} $macro_plan {
  place_macro -macro_name [$macro($name) getName] -location $location($name) -orientation $orientation -exact
  $macro($name) setPlacementStatus FIRM
  puts [format "Floorplan: %-6s %-10s %s at (%.2f, %.2f)" $name $corner $orientation {*}$location($name)]
}

# Rows clear of the macros by the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

puts "Floorplan: [expr {[clock seconds] - $stage_start}] s"
save_stage 1_floorplan
