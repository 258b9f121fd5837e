Wabash-CORR integration notes
=============================

Wabash-CORR correlates 2-bit GNSS front-end samples for up to 36 channels (48 in the eight-lane
grade, described below) and hands the host coherent sums over a quad SPI port. It sits in a 48-lead
QFN and runs from three asynchronous clocks: the core clock, the front end's sample clock and the
host's SPI clock. The delivered chip
is the frozen design with the late change applied as an ECO on its routed layout (Wabash-CORR
interface specification, Saturation and overflow flags). The change adds no pin and leaves
``irq`` as it was, so the board sees the same chip. The host can tell the two apart by
``ACC_STATUS`` bit 1, which reads 1 in the delivered chip.

The pins and registers are specified in the Wabash-CORR interface specification. The figures
below come from run release-1.2 (runs/2026-12-25-release-1.2.rst), a ``make signoff`` from a
clean checkout of release 1.2 that built and judged both databases and the eight-lane grade. Where the board would see a difference, the
frozen chip's figure stands beside the delivered chip's.

Package and pads
----------------

The die is 2,741 um square with 12 pads a side, and each lead bonds to the centre of a 70 um bond
pad. Lead 1 is the north end of the west side, and the leads run counter-clockwise seen from the
top: west 1 to 12, south 13 to 24, east 25 to 36 and north 37 to 48. Note that the specification
counts places as the board routes them, so east place 1 is lead 36 and north place 1 is lead 48.
Every lead with its bond pad centre is in the Pad list and bond diagram, which was generated from
the frozen routed layout, on which the ECO is built.

.. csv-table::
   :header: "Supply", "Use", "Leads"

   "``VDD``, ``VSS``", "core and SRAMs, 6 pairs", "VDD 1, 11, 19, 27, 40, 45 and VSS 2, 12, 20, 26, 39, 46"
   "``IOVDD``, ``IOVSS``", "pad ring, 5 pairs", "IOVDD 3, 10, 36, 38, 47 and IOVSS 9, 25, 35, 37, 48"

The chip is timed at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the
pad libraries of those corners are characterized with the pad ring at 3.0, 3.3 and 3.6 V. The
specification's static drop limit is 3% on each rail. Run release-1.2 found 0.183% on the
delivered chip (0.177% frozen) and 37.3 mW on the workload at the typical corner (37.0 mW frozen),
of which 1.1 mW in the pad ring. The core thus draws about 36.2 mW from ``VDD``, 30.2 mA at 1.2 V.
Release 1.0.1 gave 33.3 mW on a workload run that left some running slots idle; the chip is the
same.

Every input uses ``sg13g2_IOPadIn``. ``pps``, ``irq`` and the scan outputs use
``sg13g2_IOPadOut16mA``, and the SPI data lines use ``sg13g2_IOPadInOut30mA``, the kit's strongest
bidirectional pad.

Board connections
-----------------

The functional constraints describe the board that timing was closed against. Each input is driven
by the cell below, every output drives 10 pF, and the budgets count at the chip's pins. The input
pads are characterized for edges up to 3.5 ns, so the board's driver and trace must stay faster.

.. csv-table::
   :header: "Port", "Lead", "Pad cell", "Board driver modeled", "Load", "Budget at the pins"

   "``clk``", "42", "``IOPadIn``", "``sg13g2_buf_8`` (oscillator)", "", "106 MHz, see Clocks"
   "``fe_clk``", "4", "``IOPadIn``", "``sg13g2_buf_8`` (front end)", "", "16.368 MHz"
   "``fe_i[1:0]``, ``fe_q[1:0]``", "5 to 8", "``IOPadIn``", "``sg13g2_buf_8`` (front end)", "", "change 3 ns to 27 ns after ``fe_clk`` rises"
   "``spi_sclk``", "34", "``IOPadIn``", "``sg13g2_buf_8`` (host)", "", "25 MHz at most"
   "``spi_cs_n``", "33", "``IOPadIn``", "``sg13g2_buf_8`` (host)", "", "as ``spi_io`` in"
   "``spi_io[3:0]`` in", "29 to 32", "``IOPadInOut30mA``", "``sg13g2_IOPadOut30mA`` (host's pad)", "", "valid 16 ns after ``spi_sclk`` falls, held 2 ns after it rises"
   "``spi_io[3:0]`` out", "29 to 32", "``IOPadInOut30mA``", "", "10 pF", "host setup and board delay 8 ns at most, host hold 0 ns"
   "``irq``", "28", "``IOPadOut16mA``", "", "10 pF", "asynchronous level"
   "``pps``", "41", "``IOPadOut16mA``", "", "10 pF", "asynchronous, 100 us pulse"
   "``rst_n``", "44", "``IOPadIn``", "``sg13g2_buf_8`` (reset supervisor)", "", "asynchronous, see Reset sequence"
   "``ins_mark``", "43", "``IOPadIn``", "``sg13g2_buf_8`` (INS time mark)", "", "asynchronous, rising edge counts"
   "``test_mode``, ``scan_en``", "13, 14", "``IOPadIn``", "``sg13g2_buf_8`` (tester)", "", "0 in operation"
   "``scan_in[3:0]``", "15 to 18", "``IOPadIn``", "``sg13g2_buf_8`` (tester)", "", "0 in operation, see Scan and test pins"
   "``scan_out[3:0]``", "21 to 24", "``IOPadOut16mA``", "", "10 pF", "low in operation, see Scan and test pins"

The chip adds its own pad and bond pad metal to every port net, 1.43 pF at the fast corner to
1.81 pF at the slow one. The 10 pF on the SPI data lines is the specification's board load, so it
must cover the trace and the host's input together. ``make port-drive`` holds each driver's load
and edge against the tables of the driver and of the pad at every corner. On the committed
constraints it gives:

.. csv-table::
   :header: "Ports", "Driver", "Load slow, typ, fast (pF)", "Edge at the pad slow, typ, fast (ns)"

   "inputs but ``spi_io``", "``sg13g2_buf_8``", "2.04, 1.84, 1.65", "2.14, 1.26, 0.73"
   "``spi_io`` in", "host's ``sg13g2_IOPadOut30mA``", "12.19, 11.98, 11.77", "2.85, 1.85, 1.33"
   "``irq``, ``pps``, ``scan_out``", "``sg13g2_IOPadOut16mA``", "11.81, 11.62, 11.43", "4.36, 2.80, 1.95"
   "``spi_io`` out", "``sg13g2_IOPadInOut30mA``", "12.19, 11.98, 11.77", "2.82, 1.85, 1.33, extrapolated"

Every row is within the tables but the SPI data outputs, whose pad is characterized up to 10 pF
only (see Open items).

``rst_n``, ``ins_mark``, ``pps`` and ``irq`` have no timing relation to any clock. ``ins_mark``
enters through a two-flop synchronizer on ``clk``, so it must stay high for at least 20 ns, and low
for at least 20 ns between marks, as the specification states: a shorter mark can fall between two
edges of ``clk`` and is lost. ``pps`` is high for 10,600 ``clk`` cycles (100 us), and ``irq`` is a
level.

Clocks
------

.. csv-table::
   :header: "Clock", "Lead", "Frequency", "Period", "Setup uncertainty", "Edges used"

   "``clk``", "42", "106 MHz", "9.433 ns (40 ns in scan shift)", "0.283 ns", "rising"
   "``fe_clk``", "4", "16.368 MHz", "61.09 ns", "1.833 ns", "rising"
   "``spi_sclk``", "34", "25 MHz at most", "40 ns or longer", "1.2 ns", "rising samples, falling launches"

The three clocks are asynchronous to each other, and every crossing inside the chip is synchronized.
The host runs ``spi_sclk`` only while ``spi_cs_n`` is low. Timing was closed with 3% of each period
as setup uncertainty and 50 ps for hold. The only tolerance that the specification states is +/-0.1%
on the clocks, which gives a shortest block of 105,780 ``clk`` cycles (one clock 0.1% fast and the
other 0.1% slow) against the nominal 106,000. ``PPS_TIME.offset`` must stay below that figure, or
the 1PPS match can be missed. No duty cycle or jitter figure is specified beyond the uncertainty
above.

The ``clk`` tree must reach every flop and SRAM clock pin within 3.5 ns of the ``clk`` pad at the
slow corner, with at most 0.6 ns of skew, because the insertion delay adds directly to the error
of the time mark and of ``pps``. On the delivered chip run release-1.2 measured 2.041 ns of
insertion and 0.522 ns of skew from the ``clk`` pad pin (``make clock-report``, extracted wires
and derates), against 2.028 ns and 0.513 ns on the frozen chip. The late change's flops
have leaf buffers of their own, which is why the two differ.

Reset sequence
--------------

``rst_n`` resets the front-end logic at once. The ``clk`` domain samples it through a
synchronizer, so the core and SPI logic enter reset at the second or third rising edge of ``clk``
after ``rst_n`` falls, and ``clk`` must run while ``rst_n`` is low. An SRAM access in flight when
``rst_n`` falls completes whole, and every SRAM word keeps its old value or takes its whole new
one. ``rst_n`` is released through a synchronizer in each clock domain, so ``clk`` and ``fe_clk``
should be running when it rises. The board's sequence is:

#. Hold ``rst_n`` low for at least 100 ns.
#. Keep ``spi_cs_n`` high while ``rst_n`` rises. The SPI logic leaves reset from the ``clk``
   domain and only while ``spi_cs_n`` is high, so that the first command is received whole.
#. Wait 200 ns after ``rst_n`` rises before the first SPI transaction.

No reset clears the SRAMs, so the host writes every context word and prediction that it
relies on. A good first transaction reads ``ID`` (0x00), which returns 0x57414253 in bits 63:32,
version 0x0001 and ``LANES`` = 6.

The host can also reset parts of the chip through ``RESET`` (0x02). Writing 1 to ``CORE_RESET``
resets the ``clk`` domain for 64 ``clk`` cycles (about 604 ns), timed by the chip. During that time
reads return status 0x5A with data 0, writes are dropped and ``irq`` is low, so the host can simply
read until the status is 0xA5 again. A core reset also clears ``FE_RESET`` and the overflow flags,
and leaves the front end, the SPI port and the SRAMs alone. ``FE_RESET`` is a level and must stay
set for at least three ``fe_clk`` periods, which one SPI write always covers. A write that sets both
bits performs the core reset alone. The complete table is in the Wabash-CORR interface specification, Resets.

SPI host timing
---------------

The port works in SPI mode 0 on four data lines, most significant nibble first, with ``spi_io[3]``
carrying the top bit of each nibble. Clocks count from 1 after ``spi_cs_n`` falls.

.. csv-table::
   :header: "Clocks", "Write (0x02)", "Read (0x0B)"

   "1, 2", "command", "command"
   "3 to 8", "24-bit word address", "24-bit word address"
   "9 to 24", "data word 0, 64 bits", "dummy, with the status byte on clocks 23 and 24"
   "each next 16", "next word, next address", "next word from clock 25, next address"

The chip drives ``spi_io`` from the falling edge after clock 22 until ``spi_cs_n`` rises, so the
host must have released the lines by then.

.. csv-table::
   :header: "Parameter", "Value", "Reference"

   "``spi_sclk`` period", "40 ns or longer", ""
   "``spi_io``, ``spi_cs_n`` valid", "16 ns at most", "after ``spi_sclk`` falls"
   "``spi_io``, ``spi_cs_n`` hold", "2 ns at least", "after ``spi_sclk`` rises"
   "chip data launched", "on ``spi_sclk`` falling", ""
   "host setup and board delay", "8 ns at most", "before the next ``spi_sclk`` rising edge"
   "host hold", "0 ns", "after that rising edge"
   "``spi_cs_n`` high between transactions", "one ``spi_sclk`` period", ""

At 25 MHz the 16 ns input budget leaves 4 ns before the sampling edge, and this is the chip's
tightest path. In run release-1.2 the worst setup slack of the functional mode, +0.720 ns, ran
from ``spi_io[1]`` into the SPI slave's request address register, on both databases. Host data that settle later than 16 ns after
the falling edge are outside the budget at 25 MHz.

Scan and test pins
------------------

In operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low, and each ``scan_out``
pad is gated by ``test_mode``, so it stays low. For the scan shift the tester holds ``test_mode``
and ``scan_en`` at 1 and clocks ``clk`` at 40 ns. Every scan flop then shifts on ``clk``, the
synchronizers are bypassed and ``rst_n`` resets every flop directly, so the tester lowers it only
while no SRAM access is in flight. The tester changes
``scan_in`` and holds the functional inputs 2 ns to 10 ns after ``clk`` rises, and the chip has
``scan_out`` valid 10 ns before the next rising edge. The four chains of the delivered chip hold
2,354, 2,355, 2,394 and 2,355 flops (2,354, 2,355, 2,354 and 2,355 in the frozen chip, the late change's flops joining the third),
and the SRAMs are outside them. Capture cycles, with ``test_mode`` at 1 and ``scan_en`` at 0, run the chip on
``clk`` alone and are described in the Wabash-CORR interface specification, Clocks and modes.

Hand-off views
--------------

``make views`` writes the hand-off views from a routed database and sign-off's extraction of the
same layout, so sign-off runs first, and a missing corner's SPEF stops the run. The delivered
chip's views are written from the ECO database into ``build/eco/views`` by ``make eco-views``, and
``make signoff`` writes and checks them after the ECO's sign-off. The frozen chip's views in
``build/views`` have the same files.

.. csv-table::
   :header: "File", "Contents"

   "``wabash_corr.lef``", "abstract of the die as one block, 2,741 by 2,741 um"
   "``wabash_corr.v``", "flat netlist of the routed chip"
   "``wabash_corr.sdc``", "the functional mode's constraints as committed"
   "``func_model.sdc``", "the same without its six ``set_driving_cell`` lines"
   "``wabash_corr_slow.spef``, ``_typ``, ``_fast``", "sign-off's extraction, one file for each corner"
   "``wabash_corr_slow.lib``, ``_typ``, ``_fast``", "timing model of the chip at each corner"
   "``slow.log``, ``typ.log``, ``fast.log``", "the log of each corner's session"

The LEF has the 26 signal pins as 70 um squares at their bond pads and ``VDD``, ``VSS``,
``IOVDD`` and ``IOVSS`` with one shape at each supply bond pad, and it blocks Metal1 to TopMetal2.
The netlist has no supply ports and leaves out the bond pads, the pad ring's corner and filler
cells. It keeps the core's fill and antenna cells, which have no function. The SPEFs are one
extraction with the capacitance unit scaled to 0.88 at the fast corner and 1.12 at the slow one,
and with the same resistance at every corner. The 26 nets from the pads to their bond pads have no
parasitics there, so they carry pin loads only (each log reports "26 nets have no parasitics"), and
the 1.43 to 1.81 pF of bond pad metal is missing from the views as from sign-off's timing.

Each timing model is one cell with the LEF's pins and the four supplies. It holds only the
boundary of the chip:

- the minimum period, minimum pulse width and insertion delay of each clock from its port
- setup and hold of ``fe_i`` and ``fe_q`` to ``fe_clk``, and of ``spi_io`` and ``spi_cs_n`` to
  ``spi_sclk``
- arcs of ``rst_n`` to ``clk`` and ``fe_clk``, and of ``ins_mark`` and ``spi_cs_n`` to ``clk``,
  which come from the maximum delays on the asynchronous inputs and are not board requirements
- ``spi_io`` out from the falling edge of ``spi_sclk``, and ``irq`` and ``pps`` from ``clk``

The model leaves out the paths inside the chip, which sign-off timed, and it has no arc for
``test_mode``, ``scan_en``, ``scan_in`` or ``scan_out`` and no view of the shift mode at all. It
has no three-state arcs on ``spi_io``, no power, and no board driver, because the model would add
the clock port's driving cell to every arc. It also drops path exceptions with ``-to`` or
``-through``, and the logs warn that the model may be too tight. Each corner's model gives
``VDD`` the core's voltage and ``IOVDD`` the pad ring's, as the pad library of that corner is
characterized (1.08 and 3.0 V slow, 1.2 and 3.3 V typical, 1.32 and 3.6 V fast), and both grounds
0 V. The output pins carry capacitance and transition limits far below the
board's 10 pF and the edges it gives, so a timer that loads the model with 10 pF reports them, as
the first open item does.

``make check-views`` holds the views against the routed DEF: pins and their directions, netlist
ports and instances, the SPEF's nets and connections, the corner order of capacitance and of every
delay table, each model's supply voltages against its corner's pad library, and the two SDC
copies. Its last line is "Views check: the views match the layout", which run release-1.2
printed for both databases.

Eight-lane grade
----------------

The eight-lane grade ``wabash_corr48`` runs eight correlator lanes and serves 48 channel slots
(0 to 47) in the same package, with the same leads, pad cells, registers and memory windows as the
delivered chip, and it carries the late change. A board takes either grade without a change. The
host tells them apart by ``ID`` bits 15:0, which read 0x0008 in the grade and 0x0006 in the
delivered chip, and takes the number of running slots as six times that value. Slots 48 to 63 keep
their registers and memory words in both grades but never run (Wabash-CORR interface specification,
Grades). Note that ``CHAN_AIDING`` bits of slots that never run still cost the reload two cycles
each, so the host leaves them 0.

The figures below come from run release-1.2 (runs/2026-12-25-release-1.2.rst), which built the
gated grade of release 1.2 from a clean checkout beside the delivered chip and judged both with
every sign-off check and the project's scripts, and for release 1.1's grade from run release-1.1
(runs/2026-12-25-release-1.1.rst), the same for release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Delivered chip (release-1.2)
     - Eight-lane grade, release 1.1 (release-1.1)
     - Gated grade, release 1.2 (release-1.2)
   * - Die, bond pad pitch along a side
     - 2,741 um square, 175 um
     - 2,817 um square, about 181 um
     - the same as release 1.1
   * - Power on ``workload``, typical corner
     - 37.3 mW, of which 1.1 mW in the pad ring
     - 41.0 mW, of which 1.4 mW in the pad ring
     - 14.1 mW, of which 1.4 mW in the pad ring
   * - Static drop, worst rail
     - 0.183% (2.19 mV)
     - 0.20% (2.42 mV)
     - 0.08% (0.95 mV)
   * - ``clk`` insertion delay and skew from the pad pin, slow corner
     - 2.041 ns, 0.522 ns
     - 2.252 ns, 0.531 ns
     - 2.451 ns, 0.574 ns
   * - Scan chains
     - 2,354, 2,355, 2,394, 2,355 flops
     - 4 chains of 2,777 flops
     - 4 chains of 2,777 flops

The gated grade's core draws 12.7 mW from ``VDD``, 10.6 mA at 1.2 V, as sign-off's power
analysis reads it, and the pad ring the remaining 1.4 mW from ``IOVDD``. Release 1.1's grade drew
39.6 mW, 33.0 mA, and the delivered chip's core draws 36.2 mW, 30.2 mA. The ``workload`` run
behind all three figures keeps every running slot busy. The supply pads and the grid are those of
release 1.1, so they carry the lower current with more margin.

The insertion delay adds to the error of the time mark and of ``pps`` as in the delivered chip,
0.21 ns more in release 1.1's grade and 0.41 ns more in the gated grade (2.451 ns). ``ins_mark`` and ``pps`` keep their pads and leads.

The leads, their signals, sides and pad cells are those of the delivered chip. The grade's Pad list
and bond diagram (doc/pad_list_wabash_corr48.rst) is written by the same script from the grade's
GDS, and the script's comparison with the delivered chip's list found all 48 leads equal and every
bond pad centre moved with the larger die. Each bond pad keeps its distance from the die's edge,
and the pads spread along each side. The package's die cavity must take a 2,817 um die.

``make derivative-views`` writes the grade's views into ``build/wabash_corr48/views`` after its
sign-off, with the files of the delivered chip named ``wabash_corr48`` (``wabash_corr48.lef``,
``.v``, ``.sdc``, ``_shift.sdc``, and ``_slow``, ``_typ`` and ``_fast`` for the SPEF and the
timing model). Its GDS is ``build/wabash_corr48/gds/wabash_corr48.gds``. ``make
derivative-check-views`` holds the views to the grade's routed DEF as ``make check-views`` does
for the delivered chip. The models have the same boundary arcs and the same omissions.

The grade's open items are those of the delivered chip below, on the same ports and pads: its
sign-off ends open on the capacitance of ``spi_io[3:0]`` alone, and its port drive check reports
the SPI data outputs beyond their pad's tables.

Open items
----------

In run release-1.2 sign-off ended open on all three databases, and no level is signed off.
Both open items stand in ``signoff/pending`` and concern the 10 pF on the SPI data lines.

- Sign-off checks the capacitance on ``spi_io[3:0]`` against the Liberty limit of the cell that
  models the host's driver, ``sg13g2_IOPadOut30mA`` (2.63 pF slow, 4.53 pF typical, 9.69 pF
  fast), while the specification loads the lines with 10 pF (10.39 pF with the pad pin). No kit
  cell within the allowed drive takes 10 pF, and the sign-off configuration has no way to excuse a
  port, so the item stays open as a limitation of the tool. ``make port-drive`` stands in and finds
  the load within the host pad's tables at every corner. Its edge, 2.85 ns at the slow corner, is
  within the SPI pads' input tables but over the pad pin's default limit of 1.2 ns, which the item
  does not judge.
- The chip's SPI data pads drive 10 pF plus their own pin and the bond pad metal, 11.8 to 12.2 pF,
  while their output tables end at 10 pF, so the output delay at that load is extrapolated.
  Sign-off's timing sees 10.39 pF without the bond pad. The board should keep the trace and the
  host's input within the 10 pF.
