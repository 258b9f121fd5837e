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

``rst_n`` needs no timing relation at its pin. The ``clk`` domain samples it through a two-flop
synchronizer both ways, so the core reset starts and ends just after a rising edge of ``clk``. The
``fe_clk`` domain asserts its reset as soon as ``rst_n`` falls and releases it through its own
synchronizer. The SPI domain takes its reset from the ``clk`` domain, because ``spi_sclk`` runs only
during a transaction: it enters reset with the core and is released while ``spi_cs_n`` is high, so
the first command after ``rst_n`` is received whole. The host adds a core soft reset (64 cycles, the
``clk`` domain alone) and a front-end reset level. No partial reset touches crossing state: toggles
and their synchronizers are cleared by ``rst_n`` alone, and the front end's held sample word and
first-word flag are cleared only in test mode. In test mode every synchronizer is bypassed and
``rst_n`` clears every flop directly. The reset table with the
minimum lengths is in interface.rst.

The registers that drive the SRAM inputs (enable, write, address, data and mask of all six macros,
and the late change's clamp flags in front of ``u_acc``) take the reset in operation only at a
rising edge of ``clk``, as the macros sample them, at all three levels; the grade's gated banks
there open their clocks while the reset is low. The registers in front of them clear just after the
edge at which the core reset starts, so the next edge sees the reset at the SRAM input registers and
the access registered before it goes to the macro whole. Two things would break this. A clear of
these registers at an arbitrary time would change a macro's inputs inside its setup and hold
window. A register in front of them that ``rst_n`` cleared at once would reach their inputs at
other times than the core reset, and one edge could then register part of an access and part of
the reset, such as a front-end word with some bits cleared. The held sample word is the only such
register outside the ``clk`` domain, which is why it keeps its value in operation. In test mode ``rst_n`` clears
the SRAM input registers at once, as every flop, through a kit multiplexer that holds that clear
high in operation, so that a scan load starts from known values; the tester keeps ``rst_n`` high
while an access is in flight. An assertion in each ``sram_*`` wrapper fails any run in which an
input changes at another time while an access is at the pins or begins, and ``make reset-sweep``
simulates the routed netlist with its extracted delays, moving the fall of ``rst_n`` across the
edges that register SRAM writes (Verification, Reset sweep on the routed netlist).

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

Each macro sits behind an ``sram_*`` wrapper that ties off the BIST port, sets ``A_DLY`` and asserts
that an access's inputs hold from one rising edge of ``clk`` to the next (Resets above). A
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
core supply pairs, with Metal1 rails in the rows. The east and west supply pads meet the ring at
the pad ring's supply bus; each north and south VDD pad joins it by two TopMetal2 straps of 27 um,
since a TopMetal2 wire over 30 um wide would need slits, and each VSS pad there by TopMetal1 straps
of at most 30 um. Over each SRAM, Metal5 straps cross its Metal4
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
puts the SRAMs in the same corners with the same orientations, halos and layer rules. Since
release 1.2 the grade gives the core of its freeze as ``CORE_OUTLINE`` and keeps it while its cells
shrink (Power recovery, Outline). The placement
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
failing test, and goes into ``derivative/`` as a patch. The clock gates of release 1.2 are such a
patch (``derivative/power.patch``), made for the power breakdown below.

Power recovery
~~~~~~~~~~~~~~

Release 1.1 left the grade at 41.01 mW on the ``workload`` run at the typical corner. Release 1.2
cuts that by clock gates on the register banks that take a new value rarely, with the same
function, testbench, outline, pads and SRAM placement. ``make power-breakdown`` gives the figures
below: it simulates the locked bench's ``workload`` run on the RTL with counters on every register,
gate, SRAM and pad, annotates the layout with that activity and reports power by group, by unit and
by register bank in OpenROAD's timer. On release 1.1's routed grade with sign-off's extraction it
reads 41.83 mW against sign-off's 41.01 mW for the same DEF (+2.0%, mostly in the combinational
logic, whose activity the timer propagates instead of simulating), and on the gated grade of run
release-1.2 15.20 mW against sign-off's 14.14 mW (+7.5%; run grade48-power-1, with the same DEF,
gave the same report line for line). Sign-off simulates the routed
netlist, so it sees each gate copy and tree buffer switch as it does; the breakdown gives every
copy its RTL gate's rate, and the larger gap lies in the clock tree's row.

.. list-table:: Power on ``workload``, typical corner, by ``make power-breakdown`` on sign-off's extraction (mW)
   :header-rows: 1

   * - Group
     - Release 1.1, routed
     - Release 1.2, routed
   * - Clock tree buffers, gates and their nets
     - 12.25
     - 5.14
   * - Register clock pins
     - 24.78
     - 5.41
   * - Registers, data and outputs
     - 1.46
     - 1.99
   * - Combinational logic
     - 1.19
     - 1.24
   * - SRAMs
     - 0.74
     - 0.02
   * - Pads
     - 1.40
     - 1.40
   * - Leakage
     - 0.02
     - 0.02
   * - Total (sign-off's figure)
     - 41.83 (41.01, release-1.1)
     - 15.20 (14.14, release-1.2)

.. list-table:: The same by unit (mW), the clock tree apart
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - Each lane
     - 1.22 to 1.25
     - 0.61 to 0.63
   * - Host interface and SPI slave
     - 5.45
     - 0.33
   * - Accumulation unit with its three SRAMs
     - 5.07
     - 0.18
   * - Context port with ``u_ctx``
     - 2.36
     - 0.48
   * - Sample buffer, front-end capture and both sides
     - 2.21
     - 1.23
   * - Projection unit
     - 2.00
     - 0.60
   * - Time base and block sequencer
     - 0.96
     - 0.96
   * - Pad ring
     - 1.40
     - 1.40
   * - Clock tree cells
     - 12.22
     - 4.83

Almost all of release 1.1's power was the clock: the clock pins of registers that were clocked in
every cycle and the tree that drove them, 37 of 41.8 mW. The lanes were already gated whole (open
28.5% of the workload's cycles, while they run a pass), so each took about 1.2 mW, and the 25 mW
outside them sat in the host interface, the accumulation unit, the context port, the sample
buffer and the projection unit, whose registers took a new value in well under 1% of the cycles:
the host's registers on SPI traffic, the accumulation unit during the ten cycles of each dump, the
projection unit during the reload. The combinational logic and the SRAMs together took under 2 mW,
so the enables of the SRAMs were corrected but saved little.

After the change the clock still takes two thirds of the grade's 15.2 mW, but now in registers
that update nearly every cycle: the lanes' phase accumulators, integrators and pipeline stages
while a pass runs (0.6 mW a lane), the sample buffer's shift register and read registers (1.2 mW),
the time base's and the sequencer's counters (1.0 mW), and the ungated part of the tree that
reaches them and the gates (4.8 mW). The pad ring keeps its 1.4 mW.

Gates
^^^^^

Each bank of eight bits or more that loads in under half of the cycles got a gate from the
``clock_gate`` wrapper, with ``scan_en`` on its test enable. The enable is the OR of every branch
of the bank's ``always_ff`` under which one of its registers loads, so the gate opens whenever the
old multiplexers could have chosen a new value. Inside the gated block the outer condition that
the enable covers is gone, so a bank that loads under one condition assigns without one and a
priority chain loses its last hold leg. Registers whose own condition is narrower than the gate's
keep it. A pulse from another unit (dump capture, store capture and shift, dump take, pass and
reload done) drives its gate through that OR directly and is never registered, because the
multiplexers left behind the gate select in the cycle of the pulse. Registers that change almost
every cycle stay on the ungated clock: the sample broadcast register and its valid (which a hold
would stop), the phase accumulators, the integrators, the time base and the sequencer's counters.

The table lists every gate with its bank, the branches that its enable covers and how often it
opened in the ``workload`` run (460,739 cycles), and the saving in its registers: their power in
release 1.1 less their power in run grade48-power-1 (the same in run release-1.2), from the breakdown (the tree below each gate
saves more, in the clock tree's row; a lane row counts all eight lanes). The lane's own gate (``u_clock_gate``) is the
release 1.1 gate, unchanged, and the lane's new gates take ``busy`` wherever a held register of
the lane gate could otherwise open them: that gate stops ``tick_b`` and ``valid_c`` while the lane
is idle, so a held tick must not move the code state.

.. list-table:: Clock gates of the grade (every lane has the six lane gates)
   :header-rows: 1
   :widths: 20 24 6 30 10 10

   * - Gate
     - Bank
     - Bits
     - Enable, each term with the branch it covers
     - Open
     - Saving (mW)

   * - lane ``u_clock_gate``
     - the lane's other registers
     - 212
     - ``active``, ``dump_capture``, ``dump_shift``, ``load_mode``, ``store_capture``,
       ``store_shift`` (release 1.1)
     - 28.5%
     - release 1.1's gate

   * - lane ``u_rate_gate``
     - ``carrier_rate``, ``code_rate``
     - 64
     - word-0 load (``load_hit`` and word 0)
     - 0.002%
     - 0.54

   * - lane ``u_code_gate``
     - ``g1``, ``g2``, ``chip``, ``ms``, ``bit_epoch``, taps, ``half_chip``, code bits, ``ms_start``,
       ``epoch_a``, ``epochs``
     - 73
     - word-2 load; ``dump_capture`` (clear of ``epochs``); ``tick_b`` and ``busy`` (half-chip tick)
     - 3.6%
     - 0.55

   * - lane ``u_part_a_gate``
     - ``part_a`` (six integrators)
     - 120
     - ``dump_capture`` (clear); ``valid_c``, ``split_c`` and ``busy`` (copy at the first epoch)
     - 0.003%
     - 0.59

   * - lane ``u_chain_gate``
     - ``chain_valid``, ``chain_lane``, ``chain_word``, ``chain_data``
     - 71
     - ``store_capture``; ``store_shift``; ``load_mode``
     - 0.08%
     - 0.67

   * - lane ``u_dump_gate``
     - ``dump_valid``, ``dump_record``
     - 272
     - ``dump_capture``; ``dump_shift``
     - 0.016%
     - 2.82

   * - host ``gen_write_entry[0..3].u_gate``
     - one write queue entry each (address and data)
     - 88 each
     - ``write_push`` with ``write_tail`` at the entry
     - 0.05% each
     - 1.44

   * - host ``gen_read_entry[0..2].u_gate``
     - one read queue entry each
     - 64 each
     - ``read_push`` with ``read_tail`` at the entry
     - 0.07 to 0.08%
     - 0.78

   * - host ``u_response_gate``
     - ``response_toggle``, ``response_tag``, ``response_data``
     - 66
     - ``read_pop``
     - 0.20%
     - 0.27

   * - host ``u_fetch_gate``
     - ``read_tag``, ``fetch_address``
     - 25
     - request that starts a read burst; ``pick_read`` (next address)
     - 0.24%
     - 0.11

   * - host ``u_access_gate``
     - ``host_write``, ``host_address``, ``local_register``
     - 26
     - ``pick``
     - 0.42%
     - 0.11

   * - host ``u_write_data_gate``
     - ``host_write_data``
     - 64
     - ``pick_write``
     - 0.19%
     - 0.25

   * - host ``u_chan_enable_gate``, ``u_chan_aiding_gate``, ``u_vel_xy_gate``,
       ``u_vel_z_drift_gate``, ``u_rate_base_gate``, ``u_rate_scale_gate``, ``u_pps_time_gate``
     - ``CHAN_ENABLE``, ``CHAN_AIDING``, ``VEL_XY``, ``VEL_Z_DRIFT``, ``RATE_BASE``,
       ``RATE_SCALE``, ``PPS_TIME``
     - 64, 64, 48, 56, 64, 48, 49
     - ``local_write`` at the register's own index
     - at most 3 cycles
     - 1.66

   * - host ``u_pass_hold_gate``, ``u_reload_hold_gate``
     - ``pass_cycles_hold``, ``reload_cycles_hold``
     - 32 each
     - ``pass_done``; ``reload_done``
     - at most 8 cycles
     - 0.28

   * - host ``u_pass_max_gate``, ``u_reload_max_gate``
     - ``pass_max``, ``reload_max``
     - 32 each
     - new figure above the maximum or with a clear; ``timing_clear`` (clear)
     - at most 7 cycles
     - 0.28

   * - accumulation ``u_dump_gate``
     - ``channel``, ``ms_start``, parts A and B
     - 251
     - ``dump_take``
     - 0.014%
     - 0.94

   * - accumulation ``u_prompt_gate``
     - ``was_valid``, ``raw_prompt_i``, ``raw_prompt_q``
     - 43
     - step 1
     - 0.014%
     - 0.16

   * - accumulation ``u_sum_gate``
     - ``sum_i``, ``sum_q``
     - 132
     - step 4
     - 0.014%
     - 0.53

   * - accumulation ``u_acc_word_gate``, ``u_hist_word_gate``, ``u_pred_word_gate``
     - ``acc_word``, ``hist_word``, ``pred_word``
     - 64 each
     - ``acc_capture``; ``hist_capture``; ``pred_capture``
     - 0.06%, 0.08%, 0.014%
     - 0.75

   * - accumulation ``u_acc_port_gate``
     - ``acc_write``, ``acc_address``
     - 10
     - ``take_host``; read steps 2 to 4; write steps 5 to 7
     - 0.37%
     - 0.04

   * - accumulation ``u_acc_data_gate``
     - ``acc_write_data``, clamp bits
     - 68
     - ``take_host``; write steps 5 to 7
     - 0.33%
     - 0.27

   * - accumulation ``u_hist_port_gate``
     - ``hist_write``, ``hist_address``, ``hist_write_data``, ``hist_lanes``
     - 78
     - ``take_host``; step 2 of a dump
     - 0.30%
     - 0.30

   * - accumulation ``u_pred_port_gate``, ``u_pred_data_gate``
     - ``pred_write``, ``pred_address``; ``pred_write_data``
     - 11; 64
     - ``take_host``, ``take_dump``, ``dump_take``; ``take_host``
     - 0.31%; 0.29%
     - 0.32

   * - accumulation ``u_block_count_gate``
     - ``block_count``
     - 16
     - ``swap`` (clear); ``take_block`` (count)
     - 4 cycles
     - 0.07

   * - accumulation ``u_interval_gate``
     - ``live_bank``, ``intervals_completed``, ``finished_valid``
     - 97
     - ``swap``
     - 3 cycles
     - 0.42

   * - accumulation ``u_working_valid_gate``
     - ``working_valid``
     - 64
     - ``swap`` (clear); last step of a dump (set)
     - 0.015%
     - 0.27

   * - accumulation ``u_config_gate``
     - ``interval_blocks``, ``hist_shift``
     - 20
     - host write of ``ACC_CONFIG``
     - 2 cycles
     - 0.09

   * - accumulation ``u_overflow_gate``
     - ``overflow_flags``
     - 48
     - ``overflow_set``; ``overflow_clear`` (bits keep their own conditions)
     - none in ``workload``
     - 0.22

   * - accumulation ``u_read_data_gate``
     - ``accu_read_data``
     - 64
     - ``host_read_register``; ``host_read_memory[2]``
     - 0.14%
     - 0.28

   * - context port ``u_address_gate``
     - ``sram_write``, ``sram_address``
     - 9
     - host, projection, store and load grants
     - 0.23%
     - 0.03

   * - context port ``u_write_data_gate``
     - ``sram_write_data``, ``sram_write_mask``
     - 128
     - host, projection and store grants
     - 0.19%
     - 0.54

   * - context port ``u_mask_gate``
     - ``mask_phase``, ``mask_code``
     - 128
     - host write (set); load grant (clear); bits keep their own conditions
     - 0.09%
     - 0.50

   * - context port ``u_buffer_gate``
     - store buffer, two entries
     - 146
     - ``buffer_pop``; ``buffer_push``
     - 0.03%
     - 0.66

   * - context port ``u_boundary_gate``
     - ``store_base``, ``load_base``, ``load_set``, ``load_pending``
     - 21
     - idle with ``boundary_start``
     - 10 cycles
     - 0.08

   * - projection ``u_velocity_gate``
     - committed velocity and drift
     - 104
     - ``start``
     - 4 cycles
     - 0.44

   * - projection ``u_cycle_count_gate``, ``u_reload_length_gate``
     - ``cycle_count``; ``reload_length``
     - 8; 8
     - ``start``, count while busy; ``start_empty``, ``last_write_granted``
     - 0.06%; 4 cycles
     - 0.06

   * - projection ``u_request_gate``, ``u_read_mask_gate``
     - ``proj_write``, ``proj_address``; ``read_mask``
     - 9; 64
     - ``do_write``, ``do_read``; ``do_read``, ``start``
     - 0.05%; 0.03%
     - 0.33

   * - projection ``u_waiting_gate``, ``u_speed_gate``, ``u_write_data_gate``
     - ``waiting_word``, ``waiting_slot``; ``speed``; ``proj_write_data``
     - 70; 33; 64
     - ``proj_read_valid``; ``high_valid``; ``code_valid``
     - 0.03% each
     - 0.60

   * - sample buffer ``u_fill_gate``
     - ``write_address``, ``in_block``
     - 11
     - ``fe_write``
     - 0.97%
     - 0.04

   * - sample buffer ``u_read_word_gate``
     - ``read_word``
     - 10
     - ``stream_start``; every sixteenth cycle of a stream
     - 1.8%
     - 0.04

   * - sample buffer ``u_sb0_port_gate``, ``u_sb1_port_gate``
     - each side's write, address and data registers
     - 75 each
     - the side's stream or fill access; a host access to that side
     - 1.9%; 0.9%
     - 0.26; 0.26

Clock tree and scan
^^^^^^^^^^^^^^^^^^^

The grade is placed freely, so a bank's registers may spread across much of the core (a lane's dump
record over about 1.4 mm). After global placement, a gate whose registers spread over more than 700
um in either direction is copied, one copy for each 700 um square that holds at least eight of them,
and each copy sits among its own registers; squares with fewer join the nearest larger one. This
split 28 gates into 55 more copies, so the design has 159 gate cells, and each gated subtree stays
local. The copies are made before repair, so that their enable and ``scan_en`` nets get buffered
like any other. The tree builder then balances the gated subtrees against the ungated branches and
the SRAMs. The gated branches end about 0.2 ns after the plain ones, and the SRAMs, which the tree
clocks ahead of their read registers on purpose, then set the skew. So an SRAM that leads its read
registers by more than 0.10 ns gets a buffer ahead of its clock pin after the tree is built, as long
as 50 ps of lead remain, or else its own leaf buffer one size smaller at a time, down to the kit's
smallest where that buffer drives the SRAM alone, with the same 50 ps; and once more after detailed
routing on the extracted wires, where one buffer (about 0.13 ns) must leave 20 ps; the changed nets
are then routed again. The stitch also keeps a scan shift from going straight between an ``fe_clk``
and an ``spi_sclk`` flop, since no constraint relates those two clocks, and the route stage repairs
slew once more on the global routes. These settings (``GATE_SPLIT_SPAN``, ``SRAM_MAX_LEAD``,
``ROUTE_REPAIR_DESIGN`` and the Metal1 fill in filler cells) are the grade's own, and the stitch
change moves nothing in the frozen chip, so the frozen chip and the ECO build as before.

Every gate takes ``scan_en`` on its test enable, so shift mode clocks every flop, and the four
chains of 2,777 flops are stitched by placement as before, the inverted-clock SPI flops first.

Outline
^^^^^^^

The floorplan script sizes the core from the synthesized area at 53%, which would have shrunk
the core and moved the SRAMs and the pads with it. The grade gives its frozen core as
``CORE_OUTLINE`` (2,090.40 x 2,090.34 um, die 2,817 um), and the floorplan check holds the core to
it. With the hold multiplexers gone, the cells take 1,043,489 um2 with scan flops at the start
(release 1.1: 1,130,576), so the utilization is 51.0% at the start, 52.9% placed and 55.0% routed,
against 53.0%, 55.1% and 56.5% in release 1.1. Sign-off counts 49,953 synthesized cells (release 1.1: 61,792),
and the routed cells take 1,219,582 um2 against the goal of 1,284,600 um2 (run release-1.2, as in
run grade48-power-1).
The tree and the hold repair behind the gates cost cells of their own: 2,009 hold buffers at the
tree and 3,930 cells of repair on the global routes, against 1,147 and 1,717 in release 1.1.

