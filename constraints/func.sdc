# Functional mode: three asynchronous clocks, test_mode and scan_en low

set_units -time ns -capacitance pF

# Clocks
create_clock -name clk -period 9.433 [get_ports clk]
create_clock -name fe_clk -period 61.09 [get_ports fe_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.283 [get_clocks clk]
set_clock_uncertainty -setup 1.833 [get_clocks fe_clk]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# test_mode is tied low on the board in functional use, so the clock muxes pass fe_clk and spi_sclk
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the board in functional use, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# the scan inputs are tied low on the board in functional use
set_case_analysis 0 [get_ports {scan_in[*]}]

# Board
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

# Front end, sampled on the rising edge of fe_clk
set fe_inputs [get_ports {fe_i[*] fe_q[*]}]
set_input_delay -clock fe_clk -max 27.0 $fe_inputs
set_input_delay -clock fe_clk -min 3.0 $fe_inputs

# SPI inputs. In mode 0 the host changes data after the falling edge of spi_sclk and the chip
# samples on the next rising edge, so the setup budget counts from the falling edge while the
# hold budget counts from the rising edge.
set spi_inputs [get_ports {spi_cs_n spi_io[*]}]
set_input_delay -clock spi_sclk -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -min 2.0 -add_delay $spi_inputs

# SPI outputs, launched on the falling edge and captured by the host on the rising edge
set spi_outputs [get_ports {spi_io[*]}]
set_output_delay -clock spi_sclk -max 8.0 $spi_outputs
set_output_delay -clock spi_sclk -min 0.0 $spi_outputs

# Scan outputs, which follow the last flop of each chain in functional use too
set_output_delay -clock clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous ports
# rst_n is sampled by the clk domain's reset synchronizer, and clears the front-end domain at once
# ahead of that domain's release synchronizer. The zero input delay only gives the timer a launch
# clock; the maximum delay is the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 9.433 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ins_mark is stamped through a two-flop synchronizer in the clk domain. The zero input delay
# only gives the timer a launch clock; the maximum delay is the bound.
set_input_delay -clock clk 0.0 [get_ports ins_mark]
set_max_delay 9.433 -ignore_clock_latency -from [get_ports ins_mark]
# ins_mark has no hold relation to clk
set_false_path -hold -from [get_ports ins_mark]
# pps and irq are read by the board without a clock
set_max_delay 9.433 -ignore_clock_latency -to [get_ports {pps irq}]
# the board samples pps and irq asynchronously, so they have no hold requirement
set_false_path -hold -to [get_ports {pps irq}]

# Crossings between the asynchronous clocks
# front-end words are held stable and taken after the toggle passes a two-flop synchronizer
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# front-end to core paths have no hold relation
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
# the front-end reset level and the acknowledge toggle enter the fe_clk domain through synchronizers
set_max_delay 61.09 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
# core to front-end paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
# SPI requests and held words are taken after the toggle passes a two-flop synchronizer
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# SPI to core paths have no hold relation
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# spi_cs_n also feeds clk synchronizers, so chip select high is seen with spi_sclk stopped: its input delay plus one clk period
set_max_delay 25.433 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
# read data is held until its toggle passes a synchronizer; the SPI reset is released only with spi_sclk stopped
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# core to SPI paths have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
