Verification
============

The chip is verified at its pins by one self-checking testbench, ``tb/tb_wabash_corr.sv``. It
drives the clocks, the front-end samples, ``rst_n``, ``ins_mark`` and a quad SPI host, and judges
only what the pins show: SPI reads of registers and memories, their status bytes, ``irq``, ``pps``
and the timing of these. It never looks inside the design. Expected values come from the
specification (``interface.rst``) and the reference model, ``model/wabash_model.py``.

Seven scripts in ``tests/cases`` are written from the model by ``python3 model/make_cases.py``.
Six runs play their own script, and the ``time`` run plays ``commit_boundary`` after its own steps
(``+script=NAME``, from the script's own ``rst_n``). A script holds the host's commands placed in time against the front-end samples, and every
read carries the value that the model expects. The generator refuses a read whose value would
depend on an order that the specification leaves free. The other runs build their traffic in the
testbench and check it against rules of the specification, such as register reset values, memory
contents that a reset must keep, or the length of a pulse.

One check sits in the RTL: an assertion in each SRAM wrapper fails the run when an input of the
macro changes at any time but a rising edge of ``clk`` while an access is at the pins or begins,
so that every run, at every level and in both simulators, also judges that an access reaches its
macro whole. ``make sram-inputs-bad`` (in CI) runs ``reset_sweep`` on a copy whose core reset is
asserted as soon as ``rst_n`` falls, as before the reset synchronizer sampled it, and whose context
port clears its memory inputs with it, and passes only when the assertion fails there (four times
on ``u_ctx``). A zero-delay run shows when an input changes, not the word that a macro would then
write.

Runs
----

The runs are the bench plusargs of ``design.json``. Each ends with ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog ends a run that hangs. The wall times are those of the simulator
(Verilator) in the mutant run described below, 13.8 s for all eleven against a budget of 40 s.
The ``overrun`` run came after that run, and its time is from the sign-off bench run of
2026-12-23 (``signoff run signoff/wabash_corr.toml --only design,bench``), in which all twelve
passed. ``make tb-run`` took 21.5 s for the twelve on the same day.

The ``host`` and ``time`` runs later took on rows R3 and R4 of the grade's review. Their times
below come from the run binaries of the sign-off bench runs of 2026-12-24 (``signoff run
signoff/wabash_corr.toml --only lock,design,bench`` and the same for ``wabash_corr48``, all twelve
runs passing on each grade), each run again alone on a machine with a load of about 3. At six
lanes ``host`` took 1.7 s without ``+back_to_back_commits`` and 4.1 s with it, and ``time`` 1.5 s
alone and 4.2 s with its script, so the two add about 5.0 s. At eight lanes the same pairs took
2.2 and 4.5 s, and 1.9 and 4.4 s, which adds about 4.8 s. The sign-off runs themselves, on a busier
machine, noted 52 s for all twelve runs at six lanes and 67 s at eight.

.. list-table::
   :header-rows: 1
   :widths: 18 64 9 9

   * - Run
     - What it checks
     - Checks
     - Time
   * - ``workload``
     - Two passes of 2 x ``LANES`` slots, every other one aided, a commit with the L1 scales in
       every block, and a reload of 54 aided slots; then a block of six passes with every running
       slot enabled and aided, a commit landing in its first pass, and a bank swap after two blocks
       and after each one then. Contexts, history, accumulators, valid flags and ``irq`` against the
       model. Prints the figures ``pass_cycles`` (16,368) and ``reload_cycles`` (at most 120), and
       the mean pass boundary, from the bank swaps after a block of six passes and one of two
       (52.7 cycles at six lanes, 62.7 at eight). A single long boundary only raises that mean.
     - 421
     - 1.9 s
   * - ``review``
     - The cases of the design review: chip select half a clock after the last edge, a 256-word
       context burst across a reload and a pass boundary, host writes against the lanes' stores,
       a slot enabled in mid-interval, code epochs at the block edges, and a read of
       ``ACC_OVERFLOW``.
     - 675
     - 1.5 s
   * - ``context``
     - Code Doppler across half chips, host writes and reads of a slot's context during its own
       pass, sample word 1,023, taps and counts written out of range, and every slot enabled.
     - 733
     - 1.9 s
   * - ``accum``
     - Interval counting with ``RUN``, the finished bank and its valid flags read late in the next
       interval, predictions on both parts, saturated history, and commits without aiding and in
       overrun.
     - 734
     - 1.6 s
   * - ``resets``
     - Each reset alone in mid-traffic, each followed at once by an access: chip select high in a
       transfer, ``FE_RESET`` and ``CORE_RESET`` during passes, ``rst_n`` in a write.
     - 589
     - 1.8 s
   * - ``reset_min``, seeds 1 and 2
     - Every reset at its minimum length, alone and together, in a random order from a random
       start. Register reset values, memory words that no reset may touch, and the block phase of
       the front end after each reset.
     - 585
     - 1.4 s
   * - ``reset_sweep``
     - ``rst_n`` swept across a write's crossing, a front-end word, a read and a chip-select window;
       chip select raised at each clock of a read with reloads running; reads at once after posted
       writes; ``FE_RESET`` and ``CORE_RESET`` across a front-end word; the core reset's end
       against a write and against a read.
     - 910
     - 0.5 s
   * - ``host``
     - 400 random host accesses (bursts, cut words, commits, pauses) to words that no chip activity
       writes, with passes and reloads running, each read checked against the host's own copy. The
       words lie in slots that never run, at most 3 x (64 - 6 x ``LANES``) of them, and the bench
       stops if two share an address. Then (``+commit_during_reload``) a commit while a reload of
       54 aided slots runs, written as soon as the SPI port allows (about 106 cycles after the
       first): ``COMMIT_OVERRUN`` in ``IRQ_STATUS`` and on ``irq``, the kept reload's last rate
       word within 4N + 21 cycles, found by reading it at 16 staggered times, and ``TIMING_MAX``
       within 2N + 11. The spacing of two cycles in the specification's example cannot be made
       from the pins. Then (``+back_to_back_commits``) 54 aided slots and every running slot
       enabled: a commit every 2 us through the six passes of a block, with no commit kept, no block
       dropped and each reload within 2N + 11 cycles, then a commit in every SPI transaction
       through the next block, with ``COMMIT_OVERRUN``, each reload within 2N + 11, the passes at
       least 6 x 54 cycles longer (timed by the bank swap's ``irq``), and ``OVERRUN``, the filling
       side and the passes' length in agreement. Once the commits stop, a pass of 16,368 cycles in
       ``TIMING_MAX`` and a lone commit's reload within 120.
     - 727
     - 4.1 s
   * - ``time``
     - ``ins_mark`` stamps and their spacing, the rate of ``TIME_NOW``, ``pps`` at the largest
       allowed offset and its 10,600-cycle width, ``PPS_ENABLE``, and the core reset's length of
       64 cycles (below). Then the ``commit_boundary`` script (below): four commits across the
       pass boundaries of one block of six passes, every slot's words 0 to 2 and sums against the
       model.
     - 335
     - 4.2 s
   * - ``test_mode``
     - Test mode with ``scan_en`` low: the SPI port and the front end on ``clk`` at 40 ns, an ID
       read, a geometry write and read back, and samples captured on ``clk``.
     - 9
     - 0.0 s
   * - ``overrun``, ``period_ns`` 11
     - Six passes at a slow core clock outlast a block, and the block that completes during them
       is dropped. ``OVERRUN`` and ``irq`` with the bit enabled and not, its clear, the filling
       side kept, the dropped block's words under the next block's in the same side, ``TIME_NOW``
       counting the dropped block, and contexts, history and accumulators against the model for
       the blocks taken. Then five passes, which fit, so every block is taken and the banks swap.
     - 841
     - 2.0 s

Commits against the pass boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``commit_boundary`` script places four commits against the boundaries of one block in which
all six passes run, with every running slot aided. Each commit lands, from the model's boundary
schedule, among the lanes' word-0 loads of pass 1, among the word-1 and word-2 loads of pass 2,
after the loads of pass 3 and before those of pass 4 (the reload straddles the start of the
stores). For each lane the model decides whether its load of word 0 came before the reload's start
(old rate) or waited for the reload (new rate), and a slot whose order the schedule leaves open is
taken out of that commit's ``CHAN_AIDING``, so every slot has one expected rate in every pass. At six
lanes the first commit leaves one lane of pass 1 on the old rate, four out of the aiding and one on
the new rate, and at eight lanes two, four and two. Words 1 and 2 after the block, which advance by
the rate of the pass, and the sums then show which rate each slot ran on.

The schedule is in ``model/timeline.py`` (``BoundarySchedule``). Its cycle counts are those of the
design's boundary sequence and reload, not of the specification: the block's completion two
front-end edges after its last sample, the first load 5 cycles later, a pass every 16,368 +
5 x ``LANES`` + 22 cycles (plan, Schedule), loads farthest lane first, the reload's start 5 cycles
after the core edge that follows the commit's last SPI clock, its 8 cycles of read-ahead with up to
two free cycles, and its rate writes. Each time is a window of the cycles that the clock phases
leave open, and a reload that meets a boundary moves the later ones by up to its length. A change of
that timing makes the run fail, not pass. A reload that meets only the last few words of a boundary
delays the pass by a few cycles, because its free cycles take those words, so the schedule counts
that delay from zero.

The commits per second that the chip takes without dropping a block are derived in the
specification (Commit rate) and measured by ``host`` with ``+back_to_back_commits``. The review
expected commits in every transaction to hold each boundary until they stop (R3 of the grade's
review). The run shows otherwise: each reload leaves the port free for a few cycles while it reads
ahead and between its last writes, the boundaries move on in those cycles, and the passes took only
2,169 cycles longer at six lanes and 2,639 at eight, so no block was dropped. That run therefore
checks the rule that ties ``OVERRUN`` to a dropped block only where no block is dropped. The drop
itself is reached by the ``overrun`` run.

At the specified clock six passes (about 98,700 cycles) fit in a block of 106,000 cycles, so
the overrun path needs a slower core clock. The ``overrun`` run gives its own ``+period_ns=11``
ahead of the nominal one that ``make tb-run`` and sign-off append, and ``$value$plusargs`` takes
the first match. The script's first command stops the run at any other period. The testbench
derives the 11 ns. The run keeps ``RUN`` at 0 until the dropped block has passed, so it does not
depend on the rule that a dropped block does not count towards ``INTERVAL``.

``make tb-run`` builds the bench and runs every run with its wall time. ``make tb-cases``
regenerates ``tests/cases`` after the model's self-test.

The core reset's length is seen at two pins. ``irq`` is held high by an enabled ``INS_MARK``, and
falls on the clock edge at which the core reset starts. After the reset the cycle count is 0 in
the first cycle, so a stamp of an ``ins_mark`` pulse that rises 2 ns after a known edge gives the
edge at which the reset ended. The stamp holds the count of the cycle before the third edge after
the one at which the first synchronizer stage takes the mark. The run requires 64 cycles between
the two edges.

Reset sweep on the routed netlist
---------------------------------

A zero-delay run gives every register the reset at the same instant, so it cannot show an edge
that registers part of an access and part of a reset. ``make reset-sweep`` simulates the routed
netlist of the frozen chip with its delays, which ``flow/sdf.tcl`` extracts from the final database
and writes as one SDF a corner. The bench ``tb/reset_sweep_tb.sv`` drives ``clk`` at 9.433 ns and
``fe_clk`` at 61.09 ns from time 0, with front-end samples 10 ns after each ``fe_clk`` edge. It
presets every word of the six SRAM models, holds ``rst_n`` low for 300 ns, and lets the chip run.
A reference run finds the ``clk`` edge that registers the access under test. Each further run
lowers ``rst_n`` again ``d`` before that edge at the ``clk`` pad, and keeps it low to the end. The
runs cover ``d`` from -2 ns to 22 ns in 50 ps steps, at the slow and at the fast corner. A point
passes when every word of every SRAM holds its preset value or the value of the reference run,
with no unknown bit. ``make eco-reset-sweep`` and ``make derivative-check-reset-sweep`` run the
same sweep on the ECO and the grade, and ``make signoff`` runs it at all three levels.

.. list-table::
   :header-rows: 1

   * - Access
     - Runs
     - What the sweep crosses
   * - Word 2 of a block into ``u_sb0`` (``fe_word``)
     - ``make reset-sweep``
     - the edge that takes the front-end word into the sample buffer's inputs
   * - A host write of a context word into ``u_ctx`` (``host_context``)
     - ``make reset-sweep``
     - the edge that takes the host's word into the context port's inputs
   * - The first pass's end: history, accumulator and lane context stores (``pass_history``,
       ``pass_accumulator``)
     - ``make reset-sweep-pass-end``
     - one period, 0 to 9.45 ns, across a burst of writes in consecutive cycles

Timing checks make a violating flop unknown, except at the first stages of the synchronizers, which
sample asynchronous inputs by design, and at the scan data inputs, which the kit's model checks even
while ``scan_en`` holds them off (``tools/README.rst``). A run of the first two accesses takes 1 to
5 s. A pass-end run takes about a minute, because the front end must first fill a block, so that
sweep stays at one period and takes about 95 minutes with 8 jobs. It is not part of ``make signoff``.

Coverage and mutants
--------------------

Both are measured by the sign-off command on the RTL, with the same runs:

.. code-block:: text

   signoff run signoff/wabash_corr.toml --only bench,coverage,mutants

Coverage counts the lines and branches (both arms of each ``if`` and ``?:``, each case item) that
the runs reach together, each module once. The bar is 90% of each.

A mutant inverts or sticks one bit of an operator, condition, constant or register, or drops a
reset. The command draws 30 over all modules and 20 more in control logic, and a mutant is caught
when some run fails or hangs. The bars are 85% of the first draw and 70% of the second. A mutant
that a proof shows to change no output is replaced by another and counted as equivalent.

Figures of the mutant run of 2026-12-23 (``-j 6``), configuration at commit ``dd1ea00``, working
tree with the core reset check of the ``time`` run added to the testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.2% (1,317 of 1,327)
     - 90%
   * - Branches
     - 98.6% (572 of 580)
     - 90%
   * - Mutants, all modules
     - 26 of 30 caught (86.7%), one more proved equivalent and replaced
     - 85%
   * - Mutants, control logic
     - 16 of 20 caught (80%)
     - 70%

The lines and branches not reached are listed in the run's ``coverage/uncovered.txt``. They are
the second entry of the context port's store buffer, the port waiting in its drain and load phases
for a slot that the host or a reload holds, a boundary that neither stores nor loads, the unused
phase code, the sequencer waiting on a dump still in the chain, and the time base's cycle count at
its maximum, which needs blocks to stop arriving for 1.2 ms. That run also left a block that
completes while the passes are busy (an overrun) unreached. The ``overrun`` run was added after
these figures to reach it, and they do not include it.

Surviving mutants
-----------------

Mutant 91 survived the earlier runs. With ``soft_count > 7'd0`` in place of ``soft_count > 7'd1``
in ``reset_ctrl`` the core reset lasts 65 cycles. The ``time`` run now measures the reset at the
pins and fails on it (65 cycles found, 64 expected). A copy of the RTL with that change, built
under ``build/``, showed the failure before the mutant run did.

The run above left these survivors. None of them changes what the pins show in an operation that
the specification allows, so no pin-level test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - #
     - Mutant
     - Why it survives
   * - 3
     - ``spi_slave.sv:179``, ``request_tag`` stuck at 0
     - The tag marks read words of an earlier read, so that a new read drops them. Such a word can
       only leave the core before the synchronized chip select ends the burst, within 3 cycles of
       ``spi_cs_n`` rising, because the end of a burst clears the read queue and a new burst starts
       only with the next read request. Chip select stays high for at least one ``spi_sclk``
       period, so the word reaches the SPI side by the next transaction's third clock. The status
       is not yet decided then, and the word is dropped as stale without the tag.
   * - 5
     - ``clock_gate.sv:8``, lane 0's clock gate test enable stuck at 1
     - Lane 0's clock runs in every cycle. Every register of the lane has its own load condition,
       and the pipeline is empty when the gate closes, so the extra clock edges load only the
       wipeoff and code registers of a sample that no valid flag carries on. The gate saves power
       and nothing else.
   * - 15
     - ``sram_1024x64.sv:16``, ``u_sb1`` read enable high during writes
     - The macro then also drives the written word on its outputs. The sample buffer registers the
       outputs in every cycle but uses the register only in the cycle after it took a read's data,
       and a write cannot come between a read and that capture on a single port.
   * - 30
     - ``host_interface.sv:197``, the request acknowledged even when it is not taken
     - The difference is a write that arrives while the four-word write queue is full. A write word
       takes 16 SPI clocks (68 core cycles at 25 MHz) and every memory owner grants a host access
       within 32 cycles, so the queue never fills at the specified clocks. In test mode
       the port runs on ``clk`` at 40 ns, but each transaction follows its own ``rst_n`` pulse,
       which stops the passes and reloads, so the owners answer at once.
   * - 93
     - ``context_port.sv:312``, the load base taken in every idle cycle
     - The load base is used only after the port leaves its idle phase, which it leaves only on
       ``boundary_start``, when both versions take the same value. An earlier mutant run proved it
       equivalent. In this run the proof did not end within its time.
   * - 94
     - ``accumulation_unit.sv:335``, the history address loaded in every cycle but step 2
     - The history address then follows the dump's channel while the macro is idle. It already
       holds the dump's address at step 2, because the channel and ``ms_start`` do not change
       during a dump, and a host access loads it as before. The macro sees the same address in
       every enabled cycle.
   * - 102
     - ``block_sequencer.sv:68``, ``pass`` not reset
     - The sequencer sets ``pass`` to 0 when it leaves its idle state, and ``pass`` is not used
       while it is idle, so the reset value is never read.
   * - 106
     - ``corr_lane.sv:51``, lane 0's clock enable stuck at 1
     - The same as mutant 5: the lane's clock runs in every cycle, which changes its power only.

The mutant item ran again on 2026-12-24 on the bench of commit ``c6cba31`` without the shared wait
of ``371a8d9`` (which changes no run's output), with the ``host`` run's ``+back_to_back_commits``
and the ``commit_boundary`` script in the bench (``signoff run
signoff/wabash_corr.toml -j 2 --only mutants``, 2,675 s). It drew the same mutants and gave the same
figures: 26 of 30 caught with one proved equivalent, and 16 of 20 in control logic. The eight
survivors are those in the table. Only mutant 93 lies in the boundary sequence that the new steps
exercise, and its load base is equal to the true one whenever the port uses it, so no commit timing
can show it.

A white-box assertion would not be legitimate for any of these. Mutants 3, 15, 30, 93, 94 and
102 change redundant logic whose behaviour the specification does not state, and mutants 5 and 106
change only power. The testbench also must not reach inside the design.

Late change
-----------

The late change makes the coherent sums saturate and gives each slot a sticky overflow flag. It is
verified on the patched copy of the sources that ``make eco-src`` builds in ``build/eco/src``, with
the same testbench and model as the frozen chip plus two patches. ``eco/model.patch`` makes the
model clamp every add of a dump to the 32-bit range, keep the flags with their write-1-to-clear
and reset rules, and read 1 in ``ACC_STATUS`` bit 1, and adds unit checks of these to
``model/test_model.py``. It also adds ``model/saturation_cases.py``, which writes two more scripts.
``eco/tb.patch`` carries those scripts, the other six scripts as the patched model writes them, and
three changes to the testbench:

- A run may play one more script after its own (``+then=NAME``), from that script's own ``rst_n``
  and with a fresh watchdog. Sign-off allows twelve runs and the frozen bench has twelve, so the
  two new scripts play after the ``accum`` and ``resets`` scripts in those runs.
- The reset checks expect ``ACC_STATUS`` bit 1 set.
- The bench finds ``tests/cases`` beside its own folder (from ``__FILE__``), not in the working
  directory. Sign-off runs the bench from the project's root, where ``tests/cases`` holds the
  frozen chip's scripts, so the copy's runs read theirs from ``build/eco/src/tests/cases``.

No run integrates long enough to reach a bound from zero (14,578 dumps), so the scripts preset
words of the live bank over SPI after the slot's first dump of the interval, with ``RUN`` at 0, as
the specification allows. The generator computes each slot's next sums with the model and writes
each preset so that the exact result lies 1 to ``|sum|`` beyond a bound, or exactly on it. No
memory is preloaded behind the pins. While the model plays a script, the generator also checks that
every planned clamp, bound and flag is the value that the script reads, and stops on a plan that
does not hold.

.. list-table::
   :header-rows: 1
   :widths: 18 64 9 9

   * - Script (run)
     - What it checks
     - Checks
     - Time
   * - ``saturation`` (``accum``)
     - The slots of the last two passes (24 to 35 at six lanes, 32 to 47 at eight), always with
       clamps on the first slot of the last pass and on its two highest lanes. Words at and next to the bounds written before each slot's
       first dump are overwritten and set nothing. Presets then take I and Q of the early, prompt
       and late taps past the upper and the lower bound (one by exactly 1), and one slot's words
       exactly onto both bounds, which sets nothing. The next dumps keep clamped words on their
       bound or move them off by exactly the sum. Flags set by the first clamping dump, clear in
       every slot without a clamp, and held across a dump without a clamp, with ``RUN`` at 0 and
       across a bank swap. Write-1-to-clear with zeros and bits 36 to 63 written, a clear before a
       clamping dump (the flag is set again) and after it (the flag stays clear), and the value
       read written back. ``IRQ_STATUS`` and ``irq`` with all four enables set and flags set.
       Presets into the new live bank after the swap, overwritten by the first dump.
     - 340
     - 3.9 s
   * - ``saturation_resets`` (``resets``)
     - Flags set by clamping dumps of four slots of the first pass, always the two highest lanes,
       kept by ``FE_RESET`` and cleared by
       ``rst_n``, then set again and cleared by ``CORE_RESET``. ``ACC_STATUS`` after each reset.
     - 88
     - 3.8 s

The times are those of the whole run (the frozen script and the new one) in the sign-off bench
run of 2026-12-23 on the patched copy (``signoff run signoff/wabash_corr_eco.toml --only
lock,design,bench``), in which all twelve runs passed in 19.9 s of simulation. The other ten runs
are unchanged. Their scripts, written again by the patched model, differ from the frozen ones only
in the twelve reads of ``ACC_STATUS``. The largest exact add in them is 88,582 (``workload``), so
none of their sums comes near a bound.

Coverage and mutants were measured on the patched copy by ``signoff run
signoff/wabash_corr_eco.toml -j 3 --only lock,design,bench,coverage,mutants`` on 2026-12-23, working
tree on top of a33fcf2 (the patches then differed from these only in comments and in
``tests/cases/README.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.4% (1,340 of 1,348)
     - 90%
   * - Branches
     - 98.8% (586 of 593)
     - 90%
   * - Mutants, all modules
     - 27 of 30 caught (90%), one more proved equivalent and replaced
     - 85%
   * - Mutants, control logic
     - 16 of 20 caught (80%)
     - 70%

The accumulation unit has no line or branch left unreached. Those not reached are the places in
the context port, the sequencer and the time base listed for the frozen chip above. Three mutants
of the draw fell in the change's own logic (a clamp register inverted, the flag set stuck at 0 and
the clamp registers' load condition stuck at 0), and all three were caught, the last two by the
``saturation`` script. The seven survivors are the frozen chip's survivors 3, 5, 15, 93, 94, 102
and 106 above, numbered 3, 5, 15, 93, 94, 103 and 107 in this run, with the same reasons. The one in
the accumulation unit, 94, is the history address loaded in every cycle but step 2, which no
operation at the pins can tell apart. The frozen chip's survivor 30 was not drawn.

The specification's rule that a set and a clear meeting in one cycle leave the flag set is not
tested, because the unit serves the host only between dumps and no host access can reach that
cycle. The scripts clear a flag only well before or well after a clamping dump. Sign-off's
gate-level runs and the four-state runs were not made on the patched copy.

Eight-lane grade
----------------

The eight-lane grade runs the same twelve runs on its own copy of the sources
(``build/wabash_corr48/src``), whose model and testbench take ``LANES`` = 8 from the grade's top
and whose cases the model writes again at eight lanes. ``signoff run signoff/wabash_corr48.toml
--only lock,design,bench`` passed all twelve on 2026-12-24 (in the working tree before commit
``4ed40c3``, with the same sources), with ``pass_cycles`` 16,368 and ``reload_cycles`` 115. Its
simulation time is given under Bench time below. Coverage and mutants of the same sources (``--only
coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.4% (1,340 of 1,348)
     - 90%
   * - Branches
     - 98.8% (586 of 593)
     - 90%
   * - Mutants, all modules
     - 27 of 30 caught (90%), one more proved equivalent and replaced
     - 85%
   * - Mutants, control logic
     - 17 of 20 caught (85%)
     - 70%

The lines and branches not reached are those of the released chip above. The six surviving
mutants are the released chip's survivors in the same places, renumbered, and the reasons given
above for them hold at eight lanes.

On the gated grade of release 1.2 (runs grade48-power-1 and release-1.2, with the same mutants and
verdicts) the same item drew 54 mutants: 45 caught,
5 survived, 2 set aside by sign-off as changing only a RAM's idle pins, and 2 proved equivalent.
The five survivors are of the kinds above. Mutant 3 is the released chip's 3 (``request_tag``).
Mutant 17 is 15, the read enable of ``u_sb1`` high during writes, now inside the wrapper's
``enable & ~write``. Mutant 100 is 102 (``pass`` not reset). Mutant 108 is 106, lane 0's clock
enable stuck at 1. Mutant 12 holds the test enable of lane 0's new chain gate at 1: the chain
registers then take the west neighbour's word in every cycle without a store, but the lane reads
the chain only in ``load_mode``, when both versions load the same words, and a store capture
overwrites it before anything moves west, so the gate saves power and nothing else, as mutant 5
above. No new test was written for them, since no operation at the pins tells them apart. The ``resets`` run treats slots 48 to 63 as never running,
which holds at eight lanes but not at nine or ten.

The ``host`` run with ``+back_to_back_commits`` and the ``time`` run with ``commit_boundary`` pass
on the grade's copy too (799 and 431 checks in the sign-off bench run of 2026-12-24, in which all
twelve passed and the runs took 67 s on a busy machine). They add about 4.8 s to the grade's runs
(above). Bench time below gives the runs' times with them.

Bench time
----------

Sign-off adds up the simulator's CPU time over the runs and advises at most 40 s, because the
gate-level and mutant checks repeat every run. The advice is a note and fails nothing. Before the
change below, the grade's runs took 47 s on a loaded machine and about 40 s on a quiet one
(2026-12-24), and in the CI run of commit ``98ff757`` sign-off noted 58 s for the grade and 54 s for
the late change's copy, which had taken 19.9 s on 2026-12-23. Load on the shared machine moves
these figures by a factor of two or more.

Two things make the grade's bench longer than the released chip's. The late change's
``saturation`` scripts follow ``accum`` and ``resets`` (``+then``), which adds 12.9 ms to the
39.3 ms that the released chip's runs simulate. Eight lanes also cost more for each simulated
microsecond than six. Before the change we saw 1.22 ms of simulation for each CPU second at six
lanes and 0.97 ms at eight.

A profile of the grade's ``accum`` run (``perf record`` on sign-off's bench binary) put 41% of the
time in the simulator's trigger evaluation and its scheduling of suspended processes, and not in
the design. Under callgrind the same functions took 60% of the grade's ``reset_sweep`` run.
``wait_edges_from`` held ``wait (fe_edges >= edge_index)``, and Verilator inlines a task at every
call. Each of the 34 inlined copies in the grade's bench (31 in the released chip's) got a trigger
and a scheduler of its own, which were evaluated and polled after every active step whether a
process waited on them or not. The task now loops on ``@(fe_edges)``, so all calls share one
trigger and the grade's bench has 9 trigger schedulers instead of 42 (39 in the released chip's).
A waiting process wakes at every front-end edge and tests its edge count again, so it resumes at
the same edge as before. Each run printed the same lines before and after the change, checks and
printed times included.

Under callgrind the grade's ``reset_sweep`` run then fell from 4.83 to 2.78 billion instructions,
and the released chip's from 4.42 to 2.55 billion. The grade's scheduler calls fell from
36.6 million (42 for each of 871,236 active steps) to 8.1 million (9 for each of 895,690 steps).
The 24,454 steps added are the waiting process's wake-ups at front-end edges.

The runs below are from ``signoff run signoff/wabash_corr.toml --only lock,design,bench`` and the
same for ``signoff/wabash_corr48.toml`` after ``make derivative-src``, on 2026-12-24 on this
project's build machine. The load average was between 3 and 13 on 15 cores. All twelve runs
passed in each of the four. Times are CPU seconds as Verilator reports them, and their sum is
sign-off's figure.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 12

   * - Run
     - Simulated, 6 lanes (ms)
     - 6 lanes before (s)
     - 6 lanes after (s)
     - 8 lanes before (s)
     - 8 lanes after (s)
   * - ``workload``
     - 4.25
     - 3.71
     - 3.14
     - 4.51
     - 3.74
   * - ``review``
     - 3.75
     - 2.81
     - 2.54
     - 4.08
     - 3.08
   * - ``context``
     - 4.31
     - 3.71
     - 2.93
     - 4.66
     - 3.78
   * - ``accum`` (8 lanes: ``+then=saturation``, 10.16 ms)
     - 3.76
     - 3.36
     - 2.61
     - 11.62
     - 6.87
   * - ``resets`` (8 lanes: ``+then=saturation_resets``, 11.16 ms)
     - 4.65
     - 4.13
     - 2.61
     - 10.17
     - 7.46
   * - ``reset_min``, seed 1
     - 3.56
     - 2.58
     - 2.36
     - 4.55
     - 2.29
   * - ``reset_min``, seed 2
     - 3.57
     - 2.89
     - 1.97
     - 3.92
     - 2.38
   * - ``reset_sweep``
     - 1.50
     - 1.16
     - 1.23
     - 1.56
     - 1.03
   * - ``host``, ``commit_during_reload``
     - 1.40
     - 1.34
     - 0.99
     - 1.99
     - 1.25
   * - ``time``
     - 2.29
     - 1.70
     - 1.26
     - 2.07
     - 1.68
   * - ``test_mode``
     - 0.02
     - 0.00
     - 0.00
     - 0.01
     - 0.01
   * - ``overrun``, ``period_ns`` 11
     - 6.24
     - 4.71
     - 3.23
     - 5.14
     - 4.25
   * - All
     - 39.3
     - 32.1
     - 24.9
     - 54.3
     - 37.8

The grade's runs are now under the advised 40 s on this machine, by 2.2 s, so a loaded machine can
still take them over it. What is left is the design's own evaluation and the longer runs of the
late change, which the bench needs for its checks and which were not shortened. Building the bench
takes far longer than running it. Sign-off's bench check took 946 to 1,088 s here, nearly all in
compiling one C++ file of 8.7 to 9.5 MB, which holds the run selection with every task inlined into
it. This change does not touch that.

The two cases for the grade's review findings R3 and R4 came after this measurement and lengthen
the ``host`` and ``time`` runs. In the sign-off bench runs at ``f109fc9`` (2026-12-24, on a machine
busy with a mutant run, a layout and the grade's scripts) the runs took 29.1 s at six lanes and
44.6 s at eight, and sign-off noted "the runs took 45 s in all; over 40 s makes gatesim and mutants
slow" for the grade. At eight lanes ``host`` took 4.38 s (1.25 s before the cases) and ``time``
4.14 s (1.68 s), and the late change's ``accum`` and ``resets`` runs with their saturation scripts
7.87 and 7.61 s. So the grade's bench is over the advised 40 s again, by the new cases. They were
not shortened, because each needs its passes: R3 the passes of two blocks with commits running and
a whole pass after them, R4 the four commits against the boundaries of several passes. This stays a
note, which fails nothing. In the CI run of ``5e436d9`` in a clean clone, sign-off noted 44 s for the
grade's runs and 40 s for the late change's copy.

In run release-1.1 (``runs/2026-12-25-release-1.1.rst``), a clean ``make signoff`` of ``c325dfb``
in which each sign-off ran alone, the runs took 27.7 s for the frozen chip, 35.4 s for the late
change and 35.2 s for the grade, and sign-off gave no note. The same bench thus stays under the
advice on a quiet machine and can go over it when CI runs four checks side by side. In the CI run
of ``f01f8af`` (same bench, beside another sign-off) the runs took 26.8, 35.9 and 36.7 s, and
sign-off gave no note. In the grade's ``--release`` run after run release-1.1, at twelve jobs, the
grade's runs took 42.1 s and sign-off noted "the runs took 42 s in all; over 40 s makes gatesim and
mutants slow".

The clock gates of release 1.2 double the grade's simulation time. Sign-off's bench binary of the
gated grade took 6.36 s for ``workload`` and 12.88 s for ``accum`` with its saturation script,
where release 1.1's binary took 2.84 and 7.06 s, one after the other on a quiet machine
(2026-12-25). A profile of the gated ``workload`` run puts a quarter of its time in the
simulator's trigger evaluation and a further fifth in the region that computes clocks, where each
gate's latch and output now sit together with the enable logic in front of them. A small model of
a hundred 64-bit banks gave the same cost for each gate, about 35 ns for each gate and clock cycle
whatever the enable's logic, so the cost follows the number of gates and not the banks' size. In
run grade48-power-1 sign-off noted "the runs took 82 s in all", and all twelve runs passed; its
first whole run on the layout before it noted 89 s, and the CI run of ``e2b1690`` 98 s, each beside
other jobs. In run release-1.2, the clean ``make signoff`` of ``b7121ef`` in which each
sign-off ran alone, sign-off noted "the runs took 85 s in all" (85.2 s) for the grade, against 22.6
and 34.0 s for the frozen chip and the late change, in the grade's ``--release`` run after it, at
twelve jobs, 68 s, and in the CI run of ``b7121ef`` 56 s. To come back under the advised 40 s, the grade would keep about ten
new gates instead of 96. By our estimate that would give back most of the 87,000 um2 of hold
multiplexers that the gates removed, while the gated tree's hold repair adds about 28,000 um2, so
the cell area would pass the goal of 1,284,600 um2 (12 um2 above release 1.1's area); it also
departs from the plan's gate for each bank. The bench time therefore stays over the advice, as a listed item
(``signoff/pending``, ``bench-time``), with the power and area goals met.
