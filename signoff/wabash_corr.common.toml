# Settings that the released chip, its ECO and the eight-lane grade share: corners, views, modes, board,
# scan, crossings

# Pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The pad ring and bond pads need their views beside the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after the first global placement"

# Synthesis joins each lane's pipeline valid and tick registers with registers that equal them from
# reset on, so the phase accumulators' next states agree with the RTL only on reachable states. The
# project's equivalence check proves the synthesized and the placed netlists equal to the RTL from
# reset (make equivalence-synth and equivalence-place).
[[retimed]]
registers = ["u_core.gen_lane*.u_lane.carrier_phase*", "u_core.gen_lane*.u_lane.code_phase*", "u_core.gen_lane*.u_lane.tick_b", "u_core.gen_lane*.u_lane.valid_b"]
reason = "synthesis joins registers that equal each other from reset on; proved by the project's equivalence check"

[power]
workload = "test=workload"

# Board drivers and loads beside the locked port budgets
[[timing.port]]
name = "spi_io*"
driver = "sg13g2_IOPadOut30mA"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# The output pads drive the board's 10 pF, above their Liberty limits of 0.7 to 2.6 pF and 1.2 ns
# but inside the range of their tables
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_pps/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad", "u_pad_spi_io0/pad", "u_pad_spi_io1/pad", "u_pad_spi_io2/pad", "u_pad_spi_io3/pad"]
reason = "board load of 10 pF on the output pads, which their timing tables cover"

# Shift mode: the tester's budgets on every pin at 40 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, sampled by a synchronizer in the clk domain both ways, asserted at once in the fe_clk domain and released there through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and rst_n resets every flop directly; it stays high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["ins_mark"]
reason = "asynchronous INS time mark, stamped after two flops"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_host_interface.u_cs_sync.stage1", "u_core.u_reset_ctrl.u_cs_sync.stage1"]
reason = "chip select level seen by the core, to end a burst and to release the SPI reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fe_capture.fe_toggle", "u_core.u_host_interface.fe_reset", "u_core.u_host_interface.request_ack", "u_core.u_host_interface.response_toggle", "u_core.u_host_interface.u_spi_slave.request_toggle", "u_core.u_host_interface.u_spi_slave.response_ack", "u_core.u_reset_ctrl.core_in_reset"]
reason = "two-phase toggles of the word hand-overs and their acknowledges, the front-end reset level and the core-in-reset level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fe_capture.fe_word", "u_core.u_fe_capture.fe_first"]
reason = "sample word and first-word flag held for 16 front-end clocks and taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_interface.u_spi_slave.request_data", "u_core.u_host_interface.u_spi_slave.request_address", "u_core.u_host_interface.u_spi_slave.request_tag", "u_core.u_host_interface.u_spi_slave.request_write"]
reason = "SPI request word held until the core acknowledges it, taken after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_interface.response_data", "u_core.u_host_interface.response_tag"]
reason = "read word and its tag held until the SPI side acknowledges, taken after the synchronized response toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_ctrl.spi_release"]
reason = "releases the SPI domain's reset only while spi_cs_n is high, when spi_sclk does not run, so no spi_sclk edge meets the release"

# The kit deck's extra rules are left out, as a release leaves them out above 10,000 cells; on
# this die they would take over an hour. make drc-extra runs them on tiles cut from the GDS.
[decks]
extra_rules = false
