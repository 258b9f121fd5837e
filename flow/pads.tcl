# Pad ring: 12 pads a side in the board's order

set pad_order {
  north {
    u_pad_iovss_n0 u_pad_iovdd_n0 u_pad_vss_n0 u_pad_vdd_n0 u_pad_rst_n u_pad_ins_mark
    u_pad_clk u_pad_pps u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n1 u_pad_iovss_n1
  }
  west {
    u_pad_vdd_w0 u_pad_vss_w0 u_pad_iovdd_w0 u_pad_fe_clk u_pad_fe_i1 u_pad_fe_i0
    u_pad_fe_q1 u_pad_fe_q0 u_pad_iovss_w0 u_pad_iovdd_w1 u_pad_vdd_w1 u_pad_vss_w1
  }
  east {
    u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_io0 u_pad_spi_io1
    u_pad_spi_io2 u_pad_spi_io3 u_pad_irq u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovss_e1
  }
  south {
    u_pad_test_mode u_pad_scan_en u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
    u_pad_vdd_s0 u_pad_vss_s0 u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
  }
}

foreach {side pads} $pad_order {
  foreach pad $pads {
    if {[[ord::get_db_block] findInst $pad] eq "NULL"} {
      error "Pads: $pad of the $side side is missing from the netlist"
    }
  }
}

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad rows
# The bond pads and the seal ring take the outer 140 um; the pad cells stand inside them.
# The platform's pad view defines only the pad site, so the corner site is made to the corner
# cell's size.
make_fake_io_site -name wabash_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site wabash_corner_site -offset $io_offset

# Evenly spaced pads
# Rows run west to east and south to north, so the west and east lists are placed from the top.
set pad_width 80
set pad_row_length [expr {$die_side - 2 * ($io_offset + $pad_height)}]
set pad_gap [expr {($pad_row_length - 12 * $pad_width) / 12.0}]
foreach {side pads} $pad_order {
  set row IO_[string toupper $side]
  if {$side in {west east}} {
    set pads [lreverse $pads]
  }
  set position [expr {$io_offset + $pad_height + $pad_gap / 2}]
  foreach pad $pads {
    place_pad -row $row -location [expr {round($position)}] $pad
    set position [expr {$position + $pad_width + $pad_gap}]
  }
}

# Corners, fillers, abutment
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads, outside each pad cell
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# A bond pad is metal over its pad cell's pad pin and has no timing view, so it stays off the
# netlist; the metal joins it to the pad in the layout.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    foreach pin [$inst getITerms] {
      $pin disconnect
    }
  }
}

# The pad steps mark the nets at the pads special; timing passes over special nets.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net isSpecial]} {
    $net clearSpecial
  }
}
