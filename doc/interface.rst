Wabash-CORR interface specification
===================================

Wabash-CORR correlates 2-bit GNSS front-end samples against the replicas of up to 36 channels (48 in
the eight-lane grade) and hands the host coherent sums over a quad SPI port. This document gives what is seen at the pins and
registers, fully enough to verify from. The plan (plan.rst) derives the sizes and budgets behind it.
Throughout, ``LANES`` is the number of correlator lanes (6, or 8 in the eight-lane grade), a channel
slot is a number from 0 to 63, and a block is 16,368 front-end samples (1 ms).

Grades
------

The chip comes in two grades built from the same RTL, with the same pins, registers and memory
windows. Both carry the saturating sums of the late change.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``LANES``
     - Running slots
     - ``ID`` bits 15:0
   * - ``wabash_corr``
     - 6
     - 0 to 35
     - 0x0006
   * - ``wabash_corr48``
     - 8
     - 0 to 47
     - 0x0008

The host reads ``ID`` after reset and takes the number of running slots as six times bits 15:0.
Bits 63:16 read the same in both grades. The registers and memories keep all 64 slots in both
grades, and slots from ``6 * LANES`` up behave as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Slots from ``6 * LANES`` to 63
   * - ``CHAN_ENABLE`` bits
     - Read back as written, and never start a pass, a load, a store or a dump.
   * - ``CHAN_AIDING`` bits
     - Read back as written. A commit reloads these slots too, two cycles each, and they count
       towards the 54 aided slots for which the reload bound is stated, so the host leaves them 0.
   * - ``ACC_VALID`` bits
     - Read 0.
   * - ``ACC_OVERFLOW`` bits
     - Read 0 and ignore writes.
   * - Context, accumulator, history and prediction words
     - Plain memory for the host. No lane or dump touches them.

A pass boundary loads and stores up to ``LANES`` contexts, and the block's last store waits for up
to ``LANES`` dumps, so both take longer in the eight-lane grade. A pass still takes 16,368 cycles
and the reload bound does not depend on ``LANES``.

Pins
----

The chip sits in a 48-lead QFN with 12 pads a side. Sides are listed as the board routes them,
north from west to east, west from north to south, east from north to south and south from west to
east.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side and place
     - Direction
     - Cell
     - Function
   * - ``clk``
     - north 7
     - in
     - ``sg13g2_IOPadIn``
     - core clock, 106 MHz
   * - ``rst_n``
     - north 5
     - in
     - ``sg13g2_IOPadIn``
     - chip reset, active low, asynchronous
   * - ``ins_mark``
     - north 6
     - in
     - ``sg13g2_IOPadIn``
     - INS time mark, asynchronous, rising edge counts; ``ins_mark`` stays high for at least
       20 ns, and low for at least 20 ns between marks
   * - ``pps``
     - north 8
     - out
     - ``sg13g2_IOPadOut16mA``
     - one pulse per second
   * - ``fe_clk``
     - west 4
     - in
     - ``sg13g2_IOPadIn``
     - front-end sample clock, 16.368 MHz
   * - ``fe_i[1]``, ``fe_i[0]``
     - west 5, 6
     - in
     - ``sg13g2_IOPadIn``
     - in-phase sample, sign and magnitude
   * - ``fe_q[1]``, ``fe_q[0]``
     - west 7, 8
     - in
     - ``sg13g2_IOPadIn``
     - quadrature sample, sign and magnitude
   * - ``spi_sclk``
     - east 3
     - in
     - ``sg13g2_IOPadIn``
     - SPI clock, 25 MHz at most
   * - ``spi_cs_n``
     - east 4
     - in
     - ``sg13g2_IOPadIn``
     - SPI chip select, active low
   * - ``spi_io[0]`` to ``spi_io[3]``
     - east 5 to 8
     - in/out
     - ``sg13g2_IOPadInOut30mA``
     - SPI data
   * - ``irq``
     - east 9
     - out
     - ``sg13g2_IOPadOut16mA``
     - interrupt, active high, asynchronous
   * - ``test_mode``
     - south 1
     - in
     - ``sg13g2_IOPadIn``
     - 0 in operation, 1 for scan
   * - ``scan_en``
     - south 2
     - in
     - ``sg13g2_IOPadIn``
     - scan shift enable, 0 in operation
   * - ``scan_in[0]`` to ``scan_in[3]``
     - south 3 to 6
     - in
     - ``sg13g2_IOPadIn``
     - scan chain inputs
   * - ``scan_out[0]`` to ``scan_out[3]``
     - south 9 to 12
     - out
     - ``sg13g2_IOPadOut16mA``
     - scan chain outputs

The supply pads take the remaining places: north 1 to 4 are IOVSS, IOVDD, VSS, VDD and north 9 to
12 are VDD, VSS, IOVDD, IOVSS; west 1 to 3 are VDD, VSS, IOVDD and west 9 to 12 are IOVSS, IOVDD,
VDD, VSS; east 1, 2 are IOVDD, IOVSS and east 10 to 12 are VDD, VSS, IOVSS; south 7 and 8 are VDD
and VSS. That makes 6 core and 5 I/O supply pairs.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Minimum
     - Maximum
   * - ``fe_i``, ``fe_q`` in
     - ``fe_clk`` rising
     - 3 ns
     - 27 ns
   * - ``spi_cs_n``, ``spi_io`` in
     - hold from ``spi_sclk`` rising, valid from ``spi_sclk`` falling
     - 2 ns
     - 16 ns
   * - ``spi_io`` out, 10 pF
     - launched on ``spi_sclk`` falling, captured by the host on the next rising edge
     - 0 ns
     - 8 ns

In SPI mode 0 the host changes its data after the falling edge of ``spi_sclk`` and the chip samples on
the rising edge, so the 16 ns maximum counts from the falling edge and leaves 4 ns at 25 MHz. The
2 ns minimum counts from the rising edge. ``rst_n``, ``ins_mark``, ``pps`` and ``irq`` are
asynchronous. ``test_mode`` is static.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.433 ns
     - everything but the two below, all six SRAMs
   * - ``fe_clk``
     - 61.09 ns
     - sample capture and packing
   * - ``spi_sclk``
     - 40 ns or longer
     - SPI shift, command and address logic

The three clocks are asynchronous. ``spi_sclk`` runs only while ``spi_cs_n`` is low. In the scan
shift mode (``test_mode`` = 1, ``scan_en`` = 1) ``clk`` runs at 40 ns and clocks every scan flop,
the synchronizers are bypassed and ``rst_n`` resets every flop directly. In operation both test pins
are 0.

In test mode with ``scan_en`` at 0, as in the capture cycles of a scan test, the chip works on
``clk`` alone and ignores ``spi_sclk`` and ``fe_clk``. The SPI port samples ``spi_io`` on the rising
edges of ``clk`` and changes its outputs on the falling edges, and the front end samples ``fe_i``
and ``fe_q`` on the rising edges of ``clk``. Because ``rst_n`` then takes the place of ``spi_cs_n``
high as the reset of the SPI bit counter and command state, each transaction follows its own
``rst_n`` pulse. ``spi_cs_n`` falls before ``rst_n`` rises, ``rst_n`` rises while ``clk`` is high,
and clock 1 is the next rising edge of ``clk``. The pulse clears every register and restarts the
front end, and the SRAM contents stay. In test mode ``rst_n`` clears the registers at the SRAM
inputs at once, so the tester lowers it only while no SRAM access is in flight: 16 ``clk`` periods
or more after the last clock of the transaction before. With ``clk`` at 40 ns a read of up to four
words returns its data with status 0xA5, and a write has taken effect 16 ``clk`` periods after its
last clock. The front end fills side 0 from its first sample after ``rst_n``, as after a chip reset
in operation.

Front end
---------

``fe_i`` and ``fe_q`` are sampled on the rising edge of ``fe_clk``. Each 2-bit value is sign and
magnitude: bit 1 is the sign (1 negative) and bit 0 the magnitude (0 for 1, 1 for 3).

.. list-table::
   :header-rows: 1

   * - Code
     - 00
     - 01
     - 10
     - 11
   * - Value
     - +1
     - +3
     - -1
     - -3

Sixteen samples pack into one 64-bit sample word, the first sample in bits 3 to 0 and sample ``k``
in bits ``4k+3`` to ``4k``. Each 4-bit sample is ``{i[1:0], q[1:0]}``. The front end counts samples
from the end of its own reset: the first sample counted is the one taken at the fourth rising edge
of ``fe_clk`` after ``rst_n`` rises or the ``FE_RESET`` bit returns to 0, or the fifth when the
synchronizer resolves late. Every 16,368 samples (1,023 words) form a block. The first word
of each block is flagged in the hand-over to the core.

The core writes the words of a block to addresses 0 to 1,022 of the filling side of the sample
buffer (side 0 is ``u_sb0``, side 1 ``u_sb1``). The block is complete in the cycle that the write of word 1,022 is issued.
If the correlator is not busy with the other side, the sides swap and the passes start on the
completed block. If it is still busy, the completed block is dropped, the overrun flag is set and
the same side fills again with the next block. After either reset the core waits for a flagged
first word, so a partial block is never processed. The first block after the chip reset fills
side 0. The passes are busy (``STATUS`` bit 2) from the start of the first pass until the last
lane has stored its context and handed its last dump to the accumulation unit. The accumulation
of that dump may still be running then. At the specified clock the six passes end well inside a block,
so ``OVERRUN`` shows a core clock below its specification. Address 1,023 of each side is never written by the front end.

Correlation
-----------

While a block fills one side, the lanes run passes over the other. In pass ``p`` (0 to 5) lane
``k`` serves channel slot ``p * LANES + k``. A pass runs only if at least one of its slots is
enabled in ``CHAN_ENABLE``. A lane whose slot is disabled is idle during that pass: it loads and
stores no context and makes no dump. Slots from ``6 * LANES`` to 63 never run.

A pass gives each lane the block's 16,368 samples in order, one per cycle. For each sample ``n``
the lane computes with the state before the sample, and then advances its state.

Carrier wipeoff
~~~~~~~~~~~~~~~

The carrier phase ``cp`` is 32 bits. Its top three bits ``k = cp[31:29]`` select

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

and the wiped sample is ``wi = i * cos + q * sin`` and ``wq = q * cos - i * sin``. After the sample
``cp`` advances by the carrier rate modulo 2^32.

Code generator
~~~~~~~~~~~~~~

G1 and G2 are 10-bit registers with stage ``s`` (1 to 10) in bit ``s - 1``. A step shifts each
register by one stage towards stage 10 and puts the feedback into stage 1. The feedback is
``s3 ^ s10`` for G1 and ``s2 ^ s3 ^ s6 ^ s8 ^ s9 ^ s10`` for G2. The code bit of the current state
is ``G1.s10 ^ G2.sa ^ G2.sb``, where ``a`` and ``b`` are the channel's two G2 taps (1 to 10, the
usual phase selector of the PRN). A code bit of 0 is the replica value +1 and 1 is -1. Both
registers hold all ones at chip 0, and the chip count runs from 0 to 1,022.

The code phase ``kp`` is 32 bits and advances by the code rate after each sample, at twice the
chip rate (2^29 is exactly the nominal rate at 16.368 Msps). Each carry out of ``kp`` is a half-chip
tick. On a tick the late bit takes the prompt bit and the prompt bit takes the early bit, the early
bit being the code bit of the state before the tick. Then, if the half-chip bit is 1, the generator
steps once (G1, G2 and the chip count, which wraps from 1,022 to 0) and the half-chip bit clears;
otherwise the half-chip bit sets. The early replica is the code bit of the current state, the prompt
lags it by half a chip and the late by one chip.

A code epoch is a step in which the chip count wraps to 0. At each epoch the ms count (0 to 19)
increments, and when it passes 19 it returns to 0 and the bit epoch index (0 to 1,023) increments
modulo 1,024. G1 and G2 are never reloaded: they return to all ones by themselves after 1,023
steps. A host-written chip count of 1,023 also wraps to 0 with an epoch, and a host-written ms count
above 19 returns to 0 at the next epoch, and the bit epoch index increments.

Integration
~~~~~~~~~~~

The lane keeps six 20-bit signed integrators. Sample ``n`` adds ``wi * e`` and ``wq * e`` to the
early pair, and likewise with the prompt ``p`` and late ``l`` replica values. All six start at 0 at
the start of a pass. If the state update after sample ``n`` contains the first code epoch of the
pass, then after sample ``n`` has been added the six sums become part A and the integrators restart
at 0. At the end of the pass the integrators are part B. If the pass has no epoch, part A is all
zeros. A second epoch in the same pass only advances the ms count again, and the epoch count stops at 2. Sums cannot overflow,
because one block gives at most 16,368 x 9.

The dump of a channel carries part A and part B, the epoch count of the pass (0, 1 or 2), the bit
epoch index before the first epoch (``epoch_a``), the bit epoch index after the first epoch
(``epoch_b``, equal to ``epoch_a`` if there is none) and the ms count at the start of the pass
(``ms_start``).

Channel context
~~~~~~~~~~~~~~~

``u_ctx`` holds four 64-bit words for each slot at address ``{word[1:0], slot[5:0]}``. A lane
loads words 0, 1 and 2 of its slot before the pass and stores words 1 and 2 after it.

.. list-table:: Word 0, rate (written by the host and the projection unit)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - carrier rate, added to the carrier phase each sample
   * - 63:32
     - code rate, added to the code phase each sample

.. list-table:: Word 1, phase (written by the host and by the lane after each pass)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - carrier phase
   * - 63:32
     - code phase

.. list-table:: Word 2, code (written by the host and by the lane after each pass)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - G1 state
   * - 19:10
     - G2 state
   * - 29:20
     - chip count, 0 to 1,022
   * - 34:30
     - ms count within the bit, 0 to 19
   * - 44:35
     - bit epoch index
   * - 48:45
     - G2 tap a, 1 to 10
   * - 52:49
     - G2 tap b, 1 to 10
   * - 53
     - half-chip bit
   * - 54
     - prompt code bit
   * - 55
     - late code bit
   * - 63:56
     - reserved, stored as written

.. list-table:: Word 3, geometry (written by the host)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - line of sight x, signed, 2^-15
   * - 31:16
     - line of sight y, signed, 2^-15
   * - 47:32
     - line of sight z, signed, 2^-15
   * - 63:48
     - range-rate term, signed, 2^-4 m/s

The lane stores the state after its last sample, so a channel continues exactly where it stopped in
the next block. A tap value outside 1 to 10 counts as 0 in the code bit and is stored back as
written.

Host writes against the lanes' stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host write to word 1 or word 2 of a slot sets that word's bit in a store mask (one bit per word
and slot, 128 in all). When a lane's store of that word reaches the ``u_ctx`` port while the bit is
set, the store is dropped. The bit clears only when the port reads that same word for a lane's
load. So the host's write always wins, from the channel's next pass on, whichever order the host
write and the store take at the port. A host write to word 1 does not affect the store of word 2.

Projection
~~~~~~~~~~

A write to ``COMMIT`` starts a reload in the cycle that it reaches the core. The reload copies
``VEL_XY`` and ``VEL_Z_DRIFT`` and then, for every slot whose ``CHAN_AIDING`` bit is set, in
ascending order, reads word 3 and writes word 0 with

.. code-block:: text

   dot     = (vx * los_x + vy * los_y + vz * los_z) >>> 15        (2^-8 m/s)
   s       = dot + (range_rate <<< 4) + drift                      (2^-8 m/s)
   carrier = CARRIER_BASE + ((s * CARRIER_SCALE) >>> 16)   mod 2^32
   code    = CODE_BASE    + ((s * CODE_SCALE)    >>> 16)   mod 2^32

All products are exact signed products, and ``>>>`` is an arithmetic shift that rounds towards minus
infinity. ``vx``, ``vy``, ``vz`` are signed 24-bit values in 2^-8 m/s, ``drift`` is a signed 32-bit
value in 2^-8 m/s, and the scales are signed 24-bit values. At the L1 carrier
(wavelength 0.19029 m) and 16.368 Msps, one 2^-8 m/s of range rate moves the carrier rate by 5.387
LSB and the code rate, at twice the chip rate, by 0.006996 LSB, so ``CARRIER_SCALE`` is about
-353,016 and ``CODE_SCALE`` about -458 (the rates fall as the range grows). ``CHAN_AIDING`` is taken
at the start of the reload too, while ``RATE_BASE`` and ``RATE_SCALE`` are read as the reload runs, so the
host writes them before the commit. The new rates take effect at each channel's next pass start. The reload takes the ``u_ctx`` port ahead of the lanes, and it ends
within 120 cycles of the commit for up to 54 aided slots. ``TIMING_MAX`` keeps the longest reload,
from the cycle the commit reaches the core to the cycle the last rate word is written.

A commit that arrives during a reload does not disturb it. It sets ``COMMIT_OVERRUN`` and is kept
(one deep), and a second reload starts right after the first with the velocity registers as they are
then. A commit with no aided slot completes at once, writes nothing and counts as a reload of 1
cycle.

Commit during a reload
^^^^^^^^^^^^^^^^^^^^^^

The 120-cycle bound above holds for a commit that finds no reload running. A reload of ``N`` aided
slots takes 2N + 7 cycles and one more for each host access to ``u_ctx`` that it lets through, at
most one in 32 cycles, so it takes at most 2N + 11 cycles (115 to 119 at 54 slots). A kept commit
waits for the running reload and then has its own, so its last rate word is written within
4N + 21 cycles of the cycle it reached the core. That is 237 cycles at 54 aided slots, the
specification's maximum. For example, when commit A reaches the core at cycle 0 with 54 aided slots
and commit B at cycle 2, A's reload ends at cycle 115 and B's last rate word is written near cycle
230, 228 cycles after B arrived.

``TIMING_MAX`` counts every reload from the cycle it starts, and a kept commit's reload starts when
the running one ends. The wait is therefore not counted, and in the example ``TIMING_MAX`` reads
115, not 228. A host that needs the kept commit's rates within 120 cycles must not commit again
while ``STATUS`` shows a reload busy.

Over the SPI port two commits need a transaction each, so at 25 MHz they reach the core at least
about 106 cycles apart. With 54 aided slots the second one then waits about 9 cycles, and its last
rate word comes about 124 cycles after it arrived, inside the 4N + 21 bound but past 120.

Accumulation
~~~~~~~~~~~~

For each dump the accumulation unit reads the prediction words ``epoch_a`` and ``epoch_b`` of
``u_pred``. Bit ``slot`` of word ``e`` is the predicted navigation bit of that channel in bit epoch
``e``, and a 1 inverts the sign of the part. For each tap (early, prompt, late) it forms

.. code-block:: text

   sum_i = sa * a_i + sb * b_i        sa, sb = -1 if the predicted bit is 1, else +1
   sum_q = sa * a_q + sb * b_q

and adds ``sum_i`` and ``sum_q`` modulo 2^32 into the I half (bits 31:0) and the Q half (bits 63:32)
of ``u_acc`` at ``{bank, slot[5:0], tap[1:0]}``, with tap 0 early, 1 prompt and 2 late. Tap 3 is
never written by the chip. The live bank is the one being accumulated. Each slot has a working
valid flag, cleared at each bank swap. The first dump of a slot in an interval writes its sums
instead of adding them and sets the flag. The read-modify-write of one word is atomic against host
accesses.

The unit also writes the raw prompt of the block (``a_prompt + b_prompt``, not stripped) to
``u_hist`` at ``{slot_index[2:0], slot[5:0]}`` with ``slot_index = ms_start / 4``. The I and Q
values are shifted right arithmetically by ``HIST_SHIFT`` and saturated to -128 to 127. They go to
byte lane ``ms_start % 4`` of the word: I in bits ``16l+7`` to ``16l`` and Q in bits ``16l+15`` to
``16l+8``, with the other bytes unchanged. So a history word holds four blocks and five words hold
the 20 ms of one bit. The chip writes words with ``slot_index`` 5 to 7 only after the host has
written an ms count above 19.

A block is accumulated once all its dumps have been added. The banks swap at the first counted block
that brings the interval's count to ``INTERVAL`` or more (a value of 0 acts as 1): the working valid
flags are copied to ``ACC_VALID``, the working flags clear, the other bank becomes live,
``INTERVAL_DONE`` is set and the interval count increments. The host then has one interval to read
the finished bank, ``{~live, slot, tap}``. Blocks count towards the interval only while ``RUN`` is
1, and a block with no enabled slot counts too. A dropped block does not count. With ``RUN`` at 0
the lanes still run and the dumps are still added, but the banks do not swap.

Saturation and overflow flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For long integrations the late change makes every add of a dump saturate instead of wrapping, and
gives each slot a sticky overflow flag. The change sits in the accumulation unit and is built as an
ECO on the frozen chip. The frozen chip added modulo 2^32, as the paragraph above says, its
``ACC_OVERFLOW`` read 0 and ignored writes, and ``ACC_STATUS`` bit 1 read 0. In the changed chip
that bit reads 1, so the host can tell the two apart.

Each of the six words that a dump adds (I and Q of the early, prompt and late taps) is computed
exactly, as ``old + sum`` with ``sum`` from the formula above, and written clamped to the range of a
32-bit two's complement value:

.. code-block:: text

   exact = old + sum                       old: the word read from u_acc
   new   = 2^31 - 1   if exact > 2^31 - 1
           -2^31      if exact < -2^31
           exact      otherwise

A word that has reached a bound stays there while further dumps push it the same way, and moves
off it by exactly ``sum`` when a dump pushes it back. A dump sets its slot's flag if any of its six
words was clamped, that is, if the exact result lay outside the range. A result exactly on a bound
sets nothing.

Parts A and B split the samples of one block, so a dump's sum is at most 16,368 x 9 = 147,312 in
magnitude. The first dump of a slot in an interval writes its sums in place of the old words, so
it never clamps and never sets the flag, and a word that starts from zero can clamp only at the
slot's 14,578th dump of the interval. That takes an ``INTERVAL`` of at least 14,578 blocks, or
``RUN`` at 0, or a preset. A host write into the live bank is a preset: the slot's next dump adds
to it, provided the slot has already had its first dump of the interval. Before that dump the
write is overwritten and sets nothing. A preset therefore takes effect when it lands after the
slot's first dump of the interval and before the dump that is to add to it.

``ACC_OVERFLOW`` (0x22) holds the flags, bit ``s`` for slot ``s``. Bits from ``6 * LANES`` to 63
read 0 and ignore writes. The register is write-1-to-clear: a write clears each flag whose bit is
1 and leaves the others. A flag is sticky. It stays set across further dumps, across bank swaps
and while ``RUN`` is 0, until the host clears it. It is cleared by ``rst_n`` and by
``RESET.CORE_RESET``, and the front-end reset leaves it. The flags take no part in the interrupt,
and ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` are as in the frozen chip. The host reads
``ACC_OVERFLOW`` with the finished bank after each ``INTERVAL_DONE``, and polls it while ``RUN``
is 0.

The flags belong to slots, not to banks. A flag seen with the finished bank belongs to that
interval or an earlier one if the host reads and clears it within 14,577 blocks of
``INTERVAL_DONE`` and has preset no word of the live bank, because no word of the new interval can
clamp sooner.

The unit takes a host access only between dumps, so a host access granted after a dump sees that
dump's set, and a set and a clear never fall in the same cycle. Should they meet, the set wins. A
host that reads ``ACC_OVERFLOW`` and then writes back the value it read clears only the flags that
it saw. A flag that was already set when read, and is set again by a dump between the read and
the clear, is cleared with it, and that second clamp is not reported again.

Time base
~~~~~~~~~

The block count increments and the cycle count returns to 0 in the cycle a block completes in the
sample buffer, dropped blocks included. The cycle count stops at 131,071 while no block completes.
``ins_mark`` is synchronized, and its rising edge stores the block and cycle counts three cycles
after the edge reaches the first synchronizer stage, sets ``INS_STAMP`` and raises ``INS_MARK``.
When ``PPS_ENABLE`` is 1 and the block and cycle counts equal ``PPS_TIME`` (armed by each write to
it), ``pps`` rises for 10,600 cycles (100 us) and the match disarms. A core reset ends a pulse and
disarms the match. ``PPS_ENABLE`` gates only the match and a ``PPS_TIME`` write only arms it, so a
pulse that has started runs its 10,600 cycles, and a match during a pulse starts its 10,600 cycles
again. ``PPS_TIME.offset`` must be smaller than the shortest block the clock tolerances allow
(105,780 cycles, with one clock 0.1% fast and the other 0.1% slow), or the match can be missed.

Host port
---------

The SPI port works in mode 0 with four data lines. The chip samples ``spi_io`` on the rising edge of
``spi_sclk`` and changes its outputs on the falling edge. Every phase moves four bits per clock,
most significant nibble first, with ``spi_io[3]`` carrying the most significant bit of each nibble.
A transaction starts with ``spi_cs_n`` falling and ends with it rising. Clocks are counted from 1
after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Clocks
     - Write (command 0x02)
     - Read (command 0x0B)
   * - 1, 2
     - command byte
     - command byte
   * - 3 to 8
     - 24-bit word address
     - 24-bit word address
   * - 9 to 24
     - data word 0, 64 bits
     - dummy; the chip drives the status byte on clocks 23 and 24
   * - each next 16
     - next data word, next address
     - next data word, next address, from clock 25

Addresses count in 64-bit words and increment after each word, modulo 2^24. A write word takes
effect only when all 16 of its clocks have arrived; a partial word at the end of a transaction is
dropped. The chip drives ``spi_io`` from the falling edge after clock 22 until ``spi_cs_n`` rises.
The status byte is 0xA5 when the chip took the read, and 0x5A when the core was in reset as the
command arrived: then every data word of that transaction reads as 0. A write that arrives while
the core is in reset is dropped. Any other command byte makes the chip ignore the rest of the
transaction. ``spi_cs_n`` high clears only the bit counter, the command state and the output enable.

The 16 dummy clocks cover the worst read. After clock 8 the request takes up to 3 core cycles to
cross, at most 32 cycles to win its memory and 4 cycles to read and hand back, 39 cycles or 368 ns,
and the answer takes 3 ``spi_sclk`` edges to cross back and load, 120 ns at 25 MHz. The sum is within
the 14 clocks (560 ns) from clock 8 to the falling edge before clock 23. Burst reads fetch up to
three words ahead, and a word takes 16 clocks (68 core cycles), so later words are always ready.
Writes are posted through a four-word queue, and the next transaction may start as soon as
``spi_cs_n`` has been high for one ``spi_sclk`` period. The status byte is decided when the address
is complete. If a word of a burst read is not ready in time, it and the rest of the transaction read
as 0. Read-ahead may fetch up to four words past the end of a burst, and no register or memory has a
read side effect.

Registers
~~~~~~~~~

Addresses 0x000000 to 0x0000FF hold the 64-bit registers. Unlisted register addresses read 0 and
ignore writes. Fields not listed read 0. ``rst_n`` and ``CORE_RESET`` set every field to 0. ``ID``
and ``ACC_STATUS`` bit 1 are constants.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 63:32 0x57414253, 31:16 version 0x0001, 15:0 ``LANES``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0 ``RUN``, 1 ``PPS_ENABLE``
   * - 0x02
     - ``RESET``
     - RW
     - 0 ``CORE_RESET`` (write 1 to reset the core, reads 0), 1 ``FE_RESET`` (level)
   * - 0x03
     - ``CHAN_ENABLE``
     - RW
     - 63:0, a bit per slot
   * - 0x04
     - ``CHAN_AIDING``
     - RW
     - 63:0, a bit per slot
   * - 0x06
     - ``VEL_XY``
     - RW
     - 23:0 ``vx``, 55:32 ``vy``
   * - 0x07
     - ``VEL_Z_DRIFT``
     - RW
     - 23:0 ``vz``, 63:32 ``drift``
   * - 0x08
     - ``COMMIT``
     - WO
     - any write starts a reload
   * - 0x09
     - ``RATE_BASE``
     - RW
     - 31:0 ``CARRIER_BASE``, 63:32 ``CODE_BASE``
   * - 0x0A
     - ``RATE_SCALE``
     - RW
     - 23:0 ``CARRIER_SCALE``, 55:32 ``CODE_SCALE``
   * - 0x0B
     - ``PPS_TIME``
     - RW
     - 31:0 block count, 48:32 cycle offset; a write arms the match
   * - 0x10
     - ``STATUS``
     - RO
     - 0 filling side, 1 reload busy, 2 passes busy, 3 commit pending
   * - 0x11
     - ``IRQ_STATUS``
     - W1C
     - 0 ``INTERVAL_DONE``, 1 ``OVERRUN``, 2 ``INS_MARK``, 3 ``COMMIT_OVERRUN``
   * - 0x12
     - ``IRQ_ENABLE``
     - RW
     - 3:0, one per ``IRQ_STATUS`` bit
   * - 0x13
     - ``TIMING_MAX``
     - RO, write clears
     - 31:0 longest pass in cycles, first sample to last, 63:32 longest reload in cycles
   * - 0x14
     - ``TIME_NOW``
     - RO
     - 31:0 block count, 48:32 cycle in block
   * - 0x15
     - ``INS_STAMP``
     - RO
     - 31:0 block count, 48:32 cycle in block of the last ``ins_mark``
   * - 0x20
     - ``ACC_VALID``
     - RO
     - 63:0 valid flags of the finished bank
   * - 0x21
     - ``ACC_STATUS``
     - RO
     - 0 live bank, 1 saturating sums (frozen chip: 0), 47:16 intervals completed
   * - 0x22
     - ``ACC_OVERFLOW``
     - W1C
     - 63:0, an overflow flag per slot (frozen chip: RO, reads 0; see Saturation and overflow
       flags)
   * - 0x23
     - ``ACC_CONFIG``
     - RW
     - 15:0 ``INTERVAL`` in blocks, 19:16 ``HIST_SHIFT``

``irq`` is high while any ``IRQ_STATUS`` bit is set together with its ``IRQ_ENABLE`` bit. When a
write of 1 clears a bit in the same cycle as the event sets it again, the bit stays set. A pass
that takes exactly one sample per cycle gives 16,368 in ``TIMING_MAX``.

Memory windows
~~~~~~~~~~~~~~

Address bits 23:20 select a region, and address bits above the memory's own are ignored within it.

.. list-table::
   :header-rows: 1

   * - Bits 23:20
     - Memory
     - Word address
   * - 1
     - sample buffer
     - bit 10 side, 9:0 word
   * - 2
     - ``u_ctx``
     - 7:0 ``{word, slot}``
   * - 3
     - ``u_acc``
     - 8:0 ``{bank, slot, tap}``
   * - 4
     - ``u_hist``
     - 8:0 ``{slot_index, slot}``
   * - 5
     - ``u_pred``
     - 9:0 bit epoch

Addresses 0x000100 to 0x0FFFFF read 0 and ignore writes. Regions 6 to 15 read 0 and ignore writes.
Every memory owner grants a waiting host access within 32 cycles, whatever else it is doing.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host access to ``u_ctx`` during a reload
     - Granted within 32 cycles. A host write to word 0 of an aided slot and the reload's write
       take effect in port order, so the later one stays. A host write to word 3 during a reload is
       seen by the reload or not, depending on the order. Order free.
   * - Host write to word 1 or 2 against a lane's store
     - The host's value stays (store mask above).
   * - Host read of ``u_ctx`` word 1 or 2 during a pass
     - Returns the value stored after the slot's previous pass, or the host's own later write.
   * - Host read of ``u_acc`` against a bank swap
     - The finished bank does not change until the next swap, one interval later. A read of the live
       bank returns the sums so far; each read-modify-write is atomic.
   * - Host clear of ``ACC_OVERFLOW`` against a dump that clamps a word of the same slot
     - The unit serves the host between dumps. A clear granted after the dump clears the dump's
       set, and the set stays if the clear came first. A set and a clear in the same cycle would
       leave the flag set.
   * - Host write into the live bank against the slot's first dump of the interval
     - A write before that dump is overwritten by it; a write after it is the old word of the
       slot's next dump.
   * - ``HIST_SHIFT`` written while a pass's dumps are taken
     - Each dump uses the old or the new value, order free.
   * - Host read of the sample buffer word that the front end is writing
     - The old or the new word, order free.
   * - Host write to ``u_pred`` against an accumulation read
     - Port order: a dump uses the old or the new prediction word. Order free; write a bit epoch's
       predictions at least one block before its first dump.
   * - Velocity commit during a reload
     - Kept one deep, ``COMMIT_OVERRUN`` set, a second reload follows. The kept commit's last rate
       word comes within 4N + 21 cycles (Commit during a reload).
   * - Velocity commit during a pass boundary
     - A lane that loaded its slot's word 0 before the reload started runs the pass on the old rate.
       A lane whose load comes while the reload holds the port waits for it and runs on the new
       rate. Lanes load word 0 farthest lane first, so a commit among those loads gives the first
       lanes of the pass the old rate and the rest the new one. In the reload's first cycles, and
       between its last writes, a load may take a cycle that the reload leaves free, possibly before
       the slot's rate word is written, so there the order is free.
   * - Commits in every SPI transaction while passes run
     - The reloads follow one another, each within 2N + 11 cycles, ``COMMIT_OVERRUN`` is set, and
       the pass boundaries wait for them. Up to 500,000 commits a second drop no block (Commit
       rate). Once the commits stop, a pass takes 16,368 cycles again and a lone commit's reload
       ends within 120 cycles.
   * - A block completes while the passes of the previous one are still running
     - The new block is dropped, ``OVERRUN`` is set and the running passes finish.
   * - Host write to ``CHAN_ENABLE`` during a block
     - Taken at the start of each pass, for that pass.

Commit rate
^^^^^^^^^^^

Commits slow the passes only where a reload meets a pass boundary, because the lanes use ``u_ctx``
only there. A reload of 54 aided slots holds the port for at most 2N + 11 = 119 cycles. A pass
boundary takes at most 5 x ``LANES`` + 22 cycles and a few more with host slots, and the block's
last store at most 10 x ``LANES`` + 5 (plan, Schedule), 85 cycles at eight lanes. With commits at
least 2 us (212 cycles) apart, at most one reload meets each boundary, even one that the reload has
already lengthened, so each of the block's seven boundaries grows by at most 119 cycles. Six passes
and their boundaries take about 98,800 cycles at eight lanes, and the 833 cycles added leave them
well inside the shortest block, 105,780 cycles with one clock 0.1% fast and the other 0.1% slow. The
chip therefore takes up to 500,000 commits a second with 54 aided slots and every running slot
enabled, and drops no block.

The testbench run ``host`` (``+back_to_back_commits``) measured this. With a commit every 2 us
through the six passes of a block, the passes took 99,004 cycles from the block's completion to the
bank swap at six lanes and 99,217 at eight, and no block was dropped. With a commit in every SPI
transaction through the next block, about 990,000 a second, they took 2,169 cycles more at six
lanes and 2,639 more at eight, and again no block was dropped: each reload leaves the port free for
a few cycles while it reads ahead and between its last writes, and the boundaries move on in those
cycles. Those free cycles are not part of this specification, so a host should not rely on more
than 500,000 commits a second. Above that rate the pass boundaries wait for the reloads without a
stated bound, and a block may be dropped (``OVERRUN``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves alone
     - Minimum length
   * - ``rst_n`` low
     - the ``fe_clk`` domain at once; the ``clk`` and SPI domains from the second rising edge of
       ``clk`` after ``rst_n`` falls (the third when the synchronizer resolves late), and the
       registers at the SRAM inputs at the edge after that
     - SRAM contents; an SRAM access in flight completes whole; the front end's held sample word
     - 100 ns with ``clk`` running; the first transaction may start 200 ns after ``rst_n`` rises
   * - ``RESET.CORE_RESET``
     - the ``clk`` domain: registers, sequencer, lanes, projection, accumulation (with the overflow
       flags of the late change), time base
     - the front end, the SPI domain, the crossing toggles and held words, SRAM contents
     - 64 ``clk`` cycles, timed by the chip
   * - ``RESET.FE_RESET`` = 1
     - the ``fe_clk`` domain but its crossing state
     - everything else
     - 3 ``fe_clk`` periods; one SPI write is always longer
   * - ``spi_cs_n`` high
     - the SPI bit counter, command state and output enable
     - everything else
     - one ``spi_sclk`` period

The ``clk`` domain samples ``rst_n``, so its reset starts just after a rising edge of ``clk`` and an
edge at the SRAM inputs registers either a whole access or none. ``irq``, ``pps`` and the ``spi_io``
drivers therefore follow a fall of ``rst_n`` two or three ``clk`` periods later, not at once. The SPI
domain enters the chip reset with the ``clk`` domain, and leaves it from the ``clk`` domain and only
while ``spi_cs_n`` is high, so its reset ends before the first ``spi_sclk`` edge of the first
transaction. A core reset clears
``RESET.FE_RESET`` too, so a front end held in reset starts capturing again. A write that sets both
bits performs the core reset alone, and the front end keeps capturing. During a core reset the SPI port
answers reads with status 0x5A and drops writes, the front-end words are not taken, and the
interrupt is low. A request that is in flight when a core reset ends is acknowledged and dropped. A core reset
during a pass loses that pass's dumps and leaves its slots' context words as they were loaded.
After a core reset the first complete block fills side 0. After a front-end reset alone the
filling side starts again at address 0 with the next first word. In scan mode the synchronizers are bypassed and
``rst_n`` resets every flop directly.
