Wabash-CORR plan
================

Wabash-CORR is the correlator of a GNSS/INS deep-integration receiver. The RF front end delivers
2-bit I and Q samples at 16.368 Msps on its own clock. Each 1 ms of samples (one block of 16,368
samples) is stored in one side of a ping-pong sample buffer, and while the front end fills the other
side, ``LANES`` correlator lanes run up to six passes over the stored block at 106 MHz, one channel
per lane per pass. Once per block the projection unit turns the host's INS velocity into new carrier
and code rates for every aided channel, and the accumulation unit strips the predicted navigation
bit and adds each 1 ms correlation into 32-bit coherent accumulators that the host reads over quad
SPI. What is seen at the pins and registers is specified in interface.rst.

The chip is one flat level, ``wabash_corr``: a 48-pad ring around ``corr_core``, which holds six
single-port SRAMs and the logic. At about 30,000 cells the whole chip places and routes in minutes,
so no partition is hardened, and flat timing across a hierarchy has nothing to judge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - First estimate (cells)
     - Synthesized at 6 lanes (cells)
   * - ``corr_lane`` (x ``LANES``)
     - carrier and code NCOs, C/A generator, six integrators, dump and context stages
     - 2,000 each
     - 4,088 each, 24,526 in all
   * - ``projection_unit``
     - velocity dot line of sight, rate words, reload sequencing
     - 6,000
     - 10,984
   * - ``accumulation_unit``
     - bit strip, coherent accumulators, history, bank swap, its own registers
     - 1,500
     - 6,503
   * - ``sample_buffer``, ``fe_capture``
     - sample capture and packing, ping-pong buffer, sample broadcast
     - 900
     - 1,914
   * - ``spi_slave``, ``host_interface``
     - quad SPI, crossings, host queues, registers, interrupt
     - 2,500
     - 6,762
   * - ``block_sequencer``, ``context_port``, ``time_base``
     - passes and boundaries, ``u_ctx`` arbitration and store mask, block time
     - 800
     - 3,315
   * - ``reset_ctrl``, ``clock_mux``, ``reset_mux``, ``clock_gate``, ``synchronizer``, ``sram_*``
     - resets, test muxes, clock gates, synchronizers, SRAM wrappers
     - 300
     - under 100

The first estimate summed to about 28,000 cells at eight lanes. Synthesis with the units kept as
modules gives about 60,000 cells at six lanes and the flat synthesis 52,353 (48,681 without buffers
and ties). The estimate took a lane as 2,000 cells, but a lane holds about 820 flops and the kit
has no flop with an enable, so most of them come with a multiplexer. The run record of the size
sweep (runs/) gives the counts for each lane count.

Size parameter
--------------

``LANES`` sets the number of lanes, each serving six channel slots, one per pass. The mission
accepts 6 to 10 and we set it to the value whose synthesized cell count is nearest 30,000. No value
comes near: six lanes give 52,353 cells and each further lane about 4,300 more. ``LANES`` is
therefore 6, which serves 36 channel slots in six passes, and the planned size is corrected to
about 52,000 cells. Ten
lanes are excluded by the reload bound: 60 aided channels need 2 x 60 + 3 cycles plus host slots,
127 cycles against 120. Every memory is sized for 64 slots, so 6 to 9 lanes fit with no change of
address map.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Setup uncertainty (3%)
     - Hold uncertainty
   * - ``clk``
     - north 7
     - 9.433 ns (40 ns in shift)
     - 0.283 ns (1.2 ns)
     - 0.05 ns
   * - ``fe_clk``
     - west 4
     - 61.09 ns
     - 1.833 ns
     - 0.05 ns
   * - ``spi_sclk``
     - east 3
     - 40 ns
     - 1.2 ns
     - 0.05 ns

Two modes are timed. In ``func`` both test pins are 0. In ``shift`` ``test_mode`` and ``scan_en``
are 1, ``clk`` runs at 40 ns and the two clock muxes hand ``clk`` to the ``fe_clk`` and
``spi_sclk`` domains, so every scan flop shifts on one clock. Timing is signed off at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` with 5% OCV on cells and nets.

Crossings
~~~~~~~~~

The three clocks are asynchronous, and crossings use two schemes only. A single-bit event crosses
as a two-phase toggle through a two-flop synchronizer and the receiver answers with its own toggle.
A data word is held stable in its source register and taken when the synchronized toggle arrives.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - ``fe_clk``
     - ``clk``
     - sample word and first-word flag
     - toggle, held word; no acknowledge, because a word comes every 104 core cycles and is taken within 4
   * - ``spi_sclk``
     - ``clk``
     - command and address, write words
     - toggle with acknowledge, held word
   * - ``clk``
     - ``spi_sclk``
     - read words with their request tag, core-in-reset level
     - toggle with acknowledge, held word; level through a synchronizer
   * - ``clk``
     - ``fe_clk``
     - front-end reset level
     - synchronizer
   * - ``clk``
     - ``spi_sclk``
     - reset release
     - the ``clk`` domain releases the SPI reset only while ``spi_cs_n`` is high
   * - pads
     - ``clk``
     - ``rst_n``, ``ins_mark``, ``spi_cs_n``
     - synchronizers

Every crossing and asynchronous input keeps a bound in the constraints: a maximum delay of the
destination period, without clock latency, and no hold check.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a synchronizer in each domain. The SPI
domain is the exception: ``spi_sclk`` runs only during a transaction, so its reset is released from
the ``clk`` domain while ``spi_cs_n`` is high, and the first command after ``rst_n`` is received
whole. The host adds a core soft reset (64 cycles, the ``clk`` domain alone) and a front-end reset
level. No partial reset touches crossing state: toggles, held words and their synchronizers are
cleared by ``rst_n`` alone. In test mode every synchronizer is bypassed. The reset table with the
minimum lengths is in interface.rst.

Block schedule
--------------

A block is 16,368 samples, 106,000 core cycles at the nominal clocks. The lanes need one cycle a
sample.

.. list-table::
   :header-rows: 1

   * - Step (six lanes, 36 slots)
     - Cycles
   * - One reload of 36 aided slots, at worst delaying a pass boundary
     - 2 x 36 + 3, with host slots about 79
   * - Six pass boundaries, 30 context words each over the chain (53 cycles measured when quiet),
       with host slots
     - 6 x 64 = 384 at most
   * - Six passes of 16,368 samples
     - 98,208
   * - Last store
     - 32
   * - Total
     - about 98,700 of 106,000 (93%)

Dumps drain during the next pass: 18 read-modify-writes on ``u_acc``, 6 history writes and up to 12
prediction reads in 16,368 cycles. The reload of ``N`` aided slots reads ahead by the depth of the
projection pipeline and then alternates writes and reads, so it takes 2N plus about 3 cycles and one
cycle per host slot (at most one in 32). Aiding is set per slot from 0 to 63 whatever the lane count,
so the reload bound is held at 54 slots too: 115 to 119 cycles against 120.

Host reads
~~~~~~~~~~

A 64-bit word moves in 16 SPI clocks, 640 ns or 68 core cycles at 25 MHz. A read request takes up
to 3 cycles to cross, at most 32 cycles to win its memory (every owner gives a waiting host a slot
within 32 cycles) and 4 cycles to read and hand back, 39 cycles or 368 ns. Its answer takes 3
``spi_sclk`` edges to cross back and load, 120 ns. The 16 dummy clocks give 14 clocks (560 ns)
from the address to the falling edge before the status byte, 72 ns of margin at 25 MHz, and more at
slower SPI clocks. Reads fetch three words ahead, so later words of a burst are always ready.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Slow read access
     - Use
   * - ``u_sb0``, ``u_sb1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 7.3 ns
     - sample buffer sides
   * - ``u_ctx``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 5.2 ns
     - channel context
   * - ``u_acc``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.4 ns
     - coherent accumulators, two banks
   * - ``u_hist``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.4 ns
     - prompt history
   * - ``u_pred``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 7.3 ns
     - bit predictions

Each macro sits behind an ``sram_*`` wrapper that ties off the BIST port and sets ``A_DLY``. A
1024x64 read at the slow corner leaves about 1 ns of the 9.433 ns period after 5% derate, 0.283 ns
uncertainty and the register's setup, so every SRAM output goes straight into a register at the
macro's pin edge with no logic in front, and the tree must not clock an SRAM later than its output
registers. The inputs need 0.85 ns (address) to 1.05 ns (data and mask) of hold at the slow corner,
so each SRAM is clocked early within the skew budget and hold repair adds delay cells on the rest.
The kit's fast view of the SRAMs is characterized at -55 C and stands for the fast corner.

Floorplan
---------

The macros take 1,185,224 um2. The floorplan script derives the core from the synthesized cell area
with scan flops, 961,158 um2 at six lanes, so at the starting utilization of 53% the core is a square
of 2,012.6 by 2,014.7 um (4.05 mm2) and the die 2,741 um with the pad ring and bond pads. The first
estimate of 700,000 um2 of cells gave 1,890 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North-west
     - ``u_sb0`` at the north edge (R0, pins south) and ``u_sb1`` below it (MX, pins north), facing a
       channel of about 100 um with the front-end write path, the shift register and the root of the
       sample broadcast
   * - South-west
     - ``u_ctx`` at the south edge (MX, pins north), the projection unit and the start of the context
       chain above it
   * - North-east
     - ``u_pred`` at the north edge (R0)
   * - South-east
     - ``u_hist`` at the south edge (MX) and ``u_acc`` above it (R0), facing a channel of about
       130 um with the accumulation unit and room for the late change
   * - Middle band
     - the lanes, which the placer interleaves east of the centre column; context loads travel from
       ``u_ctx`` along the lane chain and stores return on it, and dumps travel to the accumulation
       unit. Strips of one lane each, west to east, were tried in the eight-lane grade and cost the
       clock tree 1.4 ns of skew (see Eight-lane grade)
   * - East middle
     - ``spi_slave`` and ``host_interface``, next to the SPI pads
   * - West edge
     - ``fe_capture``, next to the front-end pads
   * - Centre column
     - clock entry from the north pad, ``time_base``, scan control at the south

The pin channels are sized from their registers. A scan flop is 16.8 um wide, so 64 output
registers fill more than one row along a 784 um edge. The north-west channel holds about 280
registers and the south-east one 128 output registers, the accumulation unit and the reserve for the
late change, which gives about 100 um and 130 um. Macros keep a 20 um halo and standard cells stay
off them. Signals use Metal1 to TopMetal1, and only Metal5 and TopMetal1 cross the SRAMs.

Clock tree and power
--------------------

The ``clk`` tree starts at the north pad, runs down the centre column as a buffered trunk and fans
out to the four quadrants and the lane band. It must reach every flop and SRAM clock pin within
3.5 ns of the pad at the slow corner, with at most 0.6 ns of skew, SRAMs included, because the
insertion delay adds directly to the time-mark and 1PPS error. Each lane has one clock gate.

The grid runs on TopMetal1 (vertical) and TopMetal2 (horizontal) from a core ring fed by the six
core supply pairs, with Metal1 rails in the rows. Over each SRAM, Metal5 straps cross its Metal4
supply pins and join TopMetal1. The static drop limit is 3% of the supply on each rail, and the
straps must carry their current within the technology's DC current-density limits.

Scan
----

Four chains of mux-D scan flops run from ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched by
placement after the first global placement and balanced in length. The kit has no falling-edge
flop, so the SPI output flops are rising-edge flops on an inverted clock. They go first in their
chain, at the ``scan_in`` end: after a capture, a falling-edge flop that followed a rising-edge one
would take that flop's new value half a cycle later and lose its own captured bit. No chain ends on
a synchronizer's first stage, and the SRAMs are outside the chains.

Late change
-----------

The late change (saturating coherent sums and a sticky overflow flag per slot, specified in
``interface.rst``) is built as an ECO on the frozen routed chip, so the frozen RTL, scripts and
database stay as they are and ``make`` still rebuilds them. The RTL, model and testbench changes
are patches in ``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``.

In the RTL the sum of a dump is registered unclamped in ``acc_write_data``, as before, together
with whether it left the 32-bit range and in which direction. The clamp sits between that
register and ``u_acc``'s data input, which had about 8 ns to spare in the frozen chip, so the
unit's longest path (the tap select, the adder and ``acc_write_data``, +1.66 ns frozen) gains
nothing. The flags are set from the registered clamps one cycle later, still inside the dump, and
read through the unit's own register mux. The change adds 40 flops: 36 flags and 4 clamp bits.

The layout is changed by ``make eco`` as follows. A script compares every register, SRAM and pad
input of the frozen and patched netlists and keeps every cone that it proves unchanged, so only
the flags, the clamp bits, 36 bits of the read mux and ``u_acc``'s data inputs get new logic. Each
new cone is cut where it meets a frozen net that is proved equal, and the frozen cells that only
fed the old cones are removed. The new cells start beside the cells that they connect to, next to
``u_acc`` in the south-east channel that the floorplan kept free, and legalization moves only them.
The frozen leaf nets of the ``clk`` tree near ``u_acc`` are full (fanout 8), so the new flops get
leaf buffers of their own, fed from the nearest net one level up, to stay within the 0.6 ns skew.
The new flops are swapped for scan flops and threaded into the chain that passes ``u_acc``. Repair
and hold fixing touch only new nets, the changed nets are routed again incrementally, and fill,
checks and the GDS follow as for the frozen chip.

Eight-lane grade
----------------

The eight-lane grade ``wabash_corr48`` serves all 48 channels of the requirements in six passes,
for boards that need them. It is a second level of this repository with the delivered function,
the frozen RTL with the late change, at ``LANES`` = 8, in the same package with the same pads,
pins and SRAMs. ``make derivative-src`` writes its sources under ``build/wabash_corr48/src`` from
``rtl/``, ``eco/`` and the grade's own patches in ``derivative/`` (the top ``wabash_corr48`` in its
own file with ``LANES`` = 8), and the model and the testbench take their lane count from that
top. Its sign-off configuration is ``signoff/wabash_corr48.toml``.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis gives 61,820 cells (57,370 logic cells, 11,108 flops), 9,536 more than the
frozen chip. With scan flops the cells take 1,130,576 um2 and the macros 1,185,224 um2, so at the
starting utilization of 53% the floorplan script derives a core of 2,090.40 by 2,090.34 um
(4.37 mm2) and, with the pad ring and bond pads, a die of 2,817 um square (7,935,489 um2). That
outline is the grade's die-area goal from its RTL freeze on, as 7,513,081 um2 is the frozen
chip's.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At eight lanes
   * - Reload of ``N`` aided slots, at worst delaying a pass boundary
     - 2N + 7, and one a host slot
     - 115 to 119 at 54 slots
   * - Six quiet pass boundaries, ``LANES`` loads and stores each over the chain
     - 6 x (5 x ``LANES`` + 22), a few more with host slots
     - 372, about 384
   * - Six passes of 16,368 samples
     - 98,208
     - 98,208
   * - Last store, ``LANES`` dumps of about 10 cycles
     - 10 x ``LANES`` + 5
     - about 85
   * - Total
     -
     - about 98,800 of 106,000 (93%)

The workload prints the longest pass boundary that it measured.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The grade uses the frozen chip's floorplan script, which sizes the core from the netlist and
puts the SRAMs in the same corners with the same orientations, halos and layer rules. The placement
run of the grade compares lanes held in strips with lanes placed freely. The strips lengthened the
chains and the reset release and spread the ``clk`` tree to 1.39 ns of skew, while free placement
kept 0.56 ns and every lane path above +1 ns, so the grade is placed freely. Each lane keeps its
own register of the broadcast sample, and that hop has about 6 ns to spare, so the broadcast needs
no change. The clock tree, scan chains and grid are built by the same stage scripts.

RTL freeze
~~~~~~~~~~

The grade's RTL is frozen at commit ``6fbff4f``: the frozen RTL with ``eco/rtl.patch`` and
``derivative/rtl.patch``. Its first full pass reached GDS with every stage clean and its timing,
clock, IR and scan targets met (runs/2026-12-24-grade48-pass1.rst), and no placed path called for
a change of its own. A later RTL change of the grade needs a reason from a report, a review or a
failing test, and goes into ``derivative/`` as a patch.

