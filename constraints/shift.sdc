# Scan shift: every flop on clk at 25 MHz, test_mode and scan_en high

set_units -time ns -capacitance pF

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The flow sets clock_tree_built before it reads this file again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Static test inputs
# the tester holds test_mode high, so the clock muxes hand clk to the fe_clk and spi_sclk domains
set_case_analysis 1 [get_ports test_mode]
# the tester holds scan_en high for the whole shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Board and tester
# The tester takes the board's place while shifting. The same cells stand for its channels, so both
# modes see the same pad edges.
# Each port net carries about 1.8 pF of pad and bond pad metal at the slow corner. Of the buffers that
# the port rules allow (drive 8 at most), only sg13g2_buf_8 has tables that reach that load.
# The oscillator, the front end and the host drive the three clocks. sg13g2_buf_8 gives the clock
# pads an edge of about 2.1 ns at the slow corner, well inside their 3.5 ns tables.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk fe_clk spi_sclk}]
# The front end's sample outputs, modeled like its clock output
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {fe_i[*] fe_q[*]}]
# The host drives the SPI data lines into the same 10 pF through its own pads
set_driving_cell -lib_cell sg13g2_IOPadOut30mA -pin pad [get_ports {spi_io[*]}]
# The host's chip select has no set_load, so at the fast corner its 1.6 pF lies below the tables of
# the host's pad, which start at 2 pF. A buffer models it.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports spi_cs_n]
# The tester's channels on the scan and test pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {test_mode scan_en scan_in[*]}]
# The board's reset supervisor and the INS's time-mark output
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rst_n ins_mark}]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Scan chains, driven and strobed by the tester on the rising edge of clk
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 2.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Functional pins, held or ignored by the tester while shifting
set held_inputs [get_ports {fe_clk fe_i[*] fe_q[*] spi_sclk spi_cs_n spi_io[*]}]
set_input_delay -clock clk -max 10.0 $held_inputs
set_input_delay -clock clk -min 2.0 $held_inputs
set_output_delay -clock clk -max 10.0 [get_ports {spi_io[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {spi_io[*]}]

# Asynchronous ports
# rst_n stays released while shifting; in test mode it reaches every flop without a synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ins_mark is stamped through a two-flop synchronizer in the clk domain. The zero input delay
# only gives the timer a launch clock; the maximum delay is the bound.
set_input_delay -clock clk 0.0 [get_ports ins_mark]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ins_mark]
# ins_mark has no hold relation to clk
set_false_path -hold -from [get_ports ins_mark]
# pps and irq are read by the board without a clock
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {pps irq}]
# the board samples pps and irq asynchronously, so they have no hold requirement
set_false_path -hold -to [get_ports {pps irq}]
