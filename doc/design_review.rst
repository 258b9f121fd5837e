Design review
=============

The plan was reviewed before any design work by readers who had no part in it and had only the
requirements and the plan. Each finding below came with a failing case worked through the plan. A
second reading of the plan added the cases numbered R1 to R6. The plan and the specification carry
every fix, and the last column names the testbench run (``+test=NAME``) or the layout run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A one-word SPI write with ``spi_cs_n`` raised 20 ns after the last edge lost the word when
       chip select cleared the held word and toggle, and partial resets left requests pending or
       repeated.
     - serious
     - Two-phase toggles with acknowledge. Chip select clears only the bit counter, command state
       and output enable. Crossing state is cleared by ``rst_n`` alone, a soft reset drops a
       request in flight, and reads during a core reset answer not-ready.
     - ``review`` (chip select half a clock after the last edge), ``resets``, ``reset_sweep``;
       sign-off crossings
   * - 2
     - Host waits on ``u_ctx`` of up to 184 cycles across a reload and a pass boundary, longer than
       one SPI word, so burst writes overwrote a waiting word and burst reads returned stale data.
     - serious
     - The reload reads ahead and takes 2N + 3 cycles. Every owner grants a waiting host within 32
       cycles. Four-word queues each way, and 16 dummy clocks derived in interface.rst.
     - ``context`` (256-word burst write and read across a reload and a pass boundary)
   * - 3
     - A lane's store at pass end undid a host write to context word 1 or 2 made during the pass.
     - serious
     - Enable and aiding are registers. A store mask drops the lane's store of a word the host has
       written.
     - ``context``
   * - 4
     - A slot enabled in mid-interval added its dumps onto an old interval's sums.
     - moderate
     - A working valid flag per slot, cleared at each swap. The first dump writes instead of adding.
     - ``accum``
   * - 5
     - A pass with no code epoch added part A of the previous channel.
     - moderate
     - Both parts start at zero each pass. The dump carries the epoch count and both bit epochs.
     - ``review`` (epoch at the first sample, the last sample and outside the block)
   * - 6
     - The south-east pin channel was sized as two rows and could not hold 128 output registers, the
       accumulation unit and the late change's reserve.
     - moderate
     - Channels sized from their registers: about 100 um north-west and 130 um south-east.
     - floorplan run and ``scripts/check_floorplan.py`` (channel density)
   * - 7
     - Nine lanes with alternating reads and writes gave the projection pipeline 12 cycles of latency
       and missed the 120-cycle reload.
     - moderate
     - Read-ahead makes the reload 2N plus about 3 cycles at any depth. Ten lanes stay excluded.
     - ``workload`` (``FIGURE reload_cycles``) and the size run in runs/
   * - 8
     - A reload only at block start waited up to 105,900 cycles after the commit.
     - minor
     - The commit starts the reload as soon as it reaches the core.
     - ``workload``
   * - 9
     - The chains' directions disagreed between floorplan and text.
     - minor
     - Loads east, stores west, dumps east.
     - floorplan picture in runs/
   * - 10
     - A 1PPS offset in the last cycles of a short block never matched.
     - minor
     - The offset must be below the shortest block the clock tolerances allow.
     - ``time`` (largest allowed offset)
   * - 11
     - The SRAMs' fast view is characterized at -55 C, not -40 C.
     - minor
     - That view stands for the fast corner.
     - sign-off timing at the fast corner
   * - 12
     - The kit has no falling-edge flop for the SPI output.
     - minor
     - Rising-edge flops on an inverted ``spi_sclk``.
     - sign-off port budgets on ``spi_io``; scan shift simulation
   * - 13
     - A constant-zero overflow register in the host read mux would put the late change's logic in
       the east-middle host logic.
     - moderate
     - The accumulation unit decodes its own registers and returns them over a read bus.
     - ``review`` (read of ``ACC_OVERFLOW``); the ECO run later
   * - 14
     - Every driven SRAM input failed hold by up to 0.7 ns, and the north-west channel was sized for
       92 registers where about 350 are needed.
     - moderate
     - SRAMs clocked early within the skew budget, hold repair on the rest, channels sized from
       their registers.
     - sign-off hold at both corners, hold buffer count in runs/
   * - R1
     - Context word 2 lost the half-chip bit and the delayed prompt and late code bits, so a channel
       whose code Doppler left a block in the second half of a chip restarted half a chip behind.
     - serious
     - Word 2 stores the half-chip bit (53), prompt bit (54) and late bit (55).
     - ``context`` (code drift across several half chips, words 1 and 2 against the model)
   * - R2
     - One mask bit for both context words made a host write to word 1 drop the lane's store of
       word 2, and a store could overwrite a host write that the port had already taken.
     - serious
     - One mask bit per word and slot, tested at the ``u_ctx`` port in the cycle the store would be
       written and cleared only by a load of the same word.
     - ``context`` (host write to word 1 only during the pass)
   * - R3
     - Valid flags cleared at the swap described the new interval, not the finished bank, so a late
       read could accept old sums as valid.
     - moderate
     - The flags are copied to ``ACC_VALID`` at the swap before the working flags clear.
     - ``accum`` (late read after a disabled slot is enabled)
   * - R4
     - With the inverted-clock SPI flops at the end of a chain, the last rising-edge flop's captured
       bit never reached ``scan_out``.
     - moderate
     - The inverted-clock flops go first in their chain, at the ``scan_in`` end.
     - scan shift simulation with the exact chain length
   * - R5
     - The SPI reset could only be released by ``spi_sclk`` edges, so the first command after
       ``rst_n`` was lost.
     - serious
     - The ``clk`` domain releases the SPI reset while ``spi_cs_n`` is high. The first transaction
       may start 200 ns after ``rst_n`` rises.
     - ``resets`` (first command 200 ns after ``rst_n``)
   * - R6
     - The SPI input delay named no clock edge, so setup could sign off 20 ns too loose.
     - moderate
     - The 16 ns maximum counts from the falling edge of ``spi_sclk`` and the 2 ns minimum from the
       rising edge.
     - constraints/func.sdc; sign-off port budgets

Review of the late change
-------------------------

The late change alters the accumulation unit, so its specification (the section on saturation and
overflow flags in ``interface.rst``) had the same review before its RTL was written, by a reader
with the requirements, the plan and the new section. The reader worked each case cycle by cycle
through the frozen unit. The cases that held are listed with their tests too, because the tests
were written for them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Case
     - Severity
     - Fix or finding
     - Covered by
   * - E1
     - Two dumps of one slot back to back, and a dump right after a host write of the same word.
       The next dump's first read comes five edges after the last write, so it reads the clamped
       value.
     - holds
     - None needed.
     - ``accum`` then ``saturation`` (further dumps on a clamped word)
   * - E2
     - A bank swap against a dump. A swap needs the unit idle, and the first dump after it writes
       without reading, so it never clamps and the flag survives the swap.
     - holds
     - None needed.
     - ``saturation`` (flag held across a swap, first dump of the next interval)
   * - E3
     - A clear and a set of the same slot in one cycle cannot happen, because a set needs a dump
       and a clear needs the host's grant between dumps. The text's outcome for a meeting cannot
       be observed.
     - minor
     - The text states the order a host sees. The RTL lets the set win if both ever meet.
     - ``saturation`` (clear before and after a clamping dump); the meeting itself is not
       reachable from the pins
   * - E4
     - A flag read, set again and then cleared by the write-back is lost, and nothing promises that
       it shows again.
     - minor
     - The text says the second clamp is not reported again.
     - ``saturation`` (read, write back, exact flags cleared)
   * - E5
     - Flags belong to slots, not banks, so a host that reads late can blame the wrong interval.
     - moderate
     - The text gives the rule: read and clear within 14,577 blocks of ``INTERVAL_DONE``, the
       fewest dumps after which a word of the new interval can clamp.
     - interface.rst, saturation section
   * - E6
     - The clamp in the add's own cycle left 0.3 to 0.5 ns on the unit's longest path
       (``step`` through the tap mux and the adder into ``acc_write_data``, +1.66 ns frozen).
     - moderate
     - The sum is registered unclamped with its clamp and direction. The clamp acts between that
       register and the macro's data input, which had 8 ns to spare, and the flags are set from
       the registered clamps a cycle later, still inside the dump.
     - the ECO run's timing report (paths into ``acc_write_data``, the flags and ``u_acc``)
   * - E7
     - The text said that 1 s integrations overflow, but 1,000 blocks give at most 147,312,000,
       6.9% of the range.
     - minor
     - The text gives the bound on a sum (147,312) and the threshold of 14,578 dumps.
     - interface.rst, saturation section
   * - E8
     - A host preset written before the slot's first dump of the interval is overwritten by that
       dump, against the first text.
     - moderate
     - The text says when a preset takes effect.
     - ``saturation`` (presets before a first dump, after reset and after a swap)
   * - E9
     - The host could not tell the changed chip from the frozen one, whose ``ACC_OVERFLOW`` also
       reads 0.
     - minor
     - ``ACC_STATUS`` bit 1 reads 1 in the changed chip.
     - ``saturation_resets`` and the reset checks (``ACC_STATUS`` after each reset)
   * - E10
     - Resets: ``core_rst_n`` holds both chip and core reset, so the flags clear with the valid
       flags, and the front-end reset does not reach them.
     - holds
     - The reset table names the flags.
     - ``resets`` then ``saturation_resets``
   * - E11
     - The plan did not say how the new flops get their clock, scan and hold repair.
     - minor
     - The plan's section on the late change gives them.
     - the ECO run's clock report and scan shift simulation

Review of the eight-lane grade
------------------------------

The eight-lane grade ``wabash_corr48`` changes the lane count and the floorplan, so the
requirements, the plan and the specification had the same review before its floorplan was
written, by a reader who had no part in them and worked cases at ``LANES`` = 8 by hand. The cases
D1 to D6 came from an earlier reading of the plan, and R1 to R7 from this review. The cases that
held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With 48 aided slots a second commit, in the core two cycles after the first, is kept and
       gets its last rate word about 203 cycles after it arrived, while ``TIMING_MAX`` restarts with
       the second reload.
     - moderate
     - The specification of release 1.0.1 gives the 120-cycle bound for a commit that finds no
       reload running, 4N + 21 cycles for a kept one, and what ``TIMING_MAX`` counts. Over the SPI
       port two commits are at least about 106 cycles apart, so that is the spacing that the bench
       reaches.
     - ``host`` (with ``commit_during_reload``) on both grades
   * - D2
     - The grade's CI steps on a netlist about 19% larger would take CI from 1,019 s to 1,800 to
       2,000 s if run one after another.
     - moderate
     - The grade's steps run beside the released chip's on the machine's cores.
     - CI time in the README
   * - D3
     - The schedule table gave six-lane figures. A quiet pass boundary takes about 5 x ``LANES`` + 22
       cycles (63 at eight lanes, 65 with host slots), and the last store waits for ``LANES`` dumps of
       about 10 cycles each.
     - minor
     - The plan gives both as formulas in ``LANES``.
     - ``workload`` prints the mean pass boundary from the pins (62.7 cycles at eight lanes); one
       long boundary among them would only raise the mean
   * - D4
     - A workload of 48 aided slots would measure about 102 cycles and let an 18-cycle regression
       of the 54-slot bound through.
     - minor
     - The workload keeps 54 aided slots, all running slots among them.
     - ``workload`` (``FIGURE reload_cycles``)
   * - D5
     - The band keeps its length at eight lanes while each lane's share narrows from about 335 to
       261 um, with a third more chain and dump registers and broadcast loads.
     - minor
     - The placement run records the broadcast and chain paths and the placed density of the band
       and the pin channels, with lanes in strips and placed freely.
     - the placement run of the grade
   * - D6
     - The inverted-clock SPI output flops must lead their chain, because behind a rising-edge flop
       they lose its captured bit.
     - minor
     - The same stitching script as the released chip.
     - scan shift simulation through every chain of the grade
   * - R1
     - ``CHAN_AIDING`` keeps all 64 bits and the reload visits every aided slot, the 16 that never
       run included. All ones gives 2 x 64 + 7 = 135 cycles against 120, on both grades.
     - high
     - None in the RTL: the specification states the bound for up to 54 aided slots and that an
       aided slot that never runs adds two cycles. Both grades keep one register behaviour, so one
       host driver serves both.
     - ``workload`` at 54 aided slots
   * - R2
     - The kept commit had no bound that holds, and at 48 aided slots a kept commit cannot be
       produced from the pins at 25 MHz.
     - moderate
     - As D1. At 54 aided slots the kept commit is reached from the pins.
     - ``host`` (with ``commit_during_reload``)
   * - R3
     - Commits in every SPI transaction hold ``u_ctx`` for the reloads, so at 52 or more aided
       slots a pass boundary waits until the commits stop and blocks are dropped with ``OVERRUN``.
     - moderate
     - None in the RTL. The reload has the port first, as specified, and ``OVERRUN`` reports the
       dropped blocks.
     - ``host`` with ``back_to_back_commits`` on both grades: commits every 2 us and then in every
       transaction through the six passes of a block with 54 aided slots, each reload within
       2N + 11 cycles, the passes 2,169 cycles longer at six lanes and 2,639 at eight, ``OVERRUN``
       against the filling side and the passes' length, then a whole pass and a lone reload after
       the commits stop. No block was dropped, because the boundaries move on in the few cycles
       that each reload leaves free, so the drop itself is reached only by ``overrun``
   * - R4
     - A commit during a pass boundary can rewrite word 0 of a slot that has already loaded it, so
       that slot runs the pass on the old rate while the others take the new one.
     - moderate
     - None in the RTL. A slot takes the new rate at its first pass start after the reload wrote its
       word 0.
     - ``time`` with ``+script=commit_boundary`` on both grades: commits placed from the boundary
       schedule among the lanes' word-0 loads, among their word-1 and word-2 loads, after them and
       before them, with every slot's words 1 and 2 and sums checked against the old or new rate
       that the model gives it
   * - R5
     - From the plan's figures, the south-east channel could not hold the accumulation unit and the
       late change.
     - moderate
     - None needed: the placed grade has 22.5% cell density in that channel.
     - the placement run of the grade
   * - R6
     - The locked cell figure of 60,000 lies below the grade's own estimate.
     - moderate
     - The first synthesis gives 61,820 cells. Sign-off judges the count against the figure within
       its own ratio.
     - the first synthesis run; sign-off's size item
   * - R7
     - Plan and specification figures were the six-lane ones, and a late change that counted 36
       flags would leave slots 36 to 47 without one.
     - minor
     - The flags follow ``6 * LANES`` in the RTL. The plan and the specification give the grade's
       figures.
     - ``saturation`` with clamps on slots 40, 46 and 47 at eight lanes

The widths and address maps hold 64 slots whatever the lane count, the accumulation unit keeps up
with 24 dumps a pass, the clamp path does not change, and the chain hops get shorter. The clock
tree and the static drop were left to the layout runs.

Review of the grade's power recovery
------------------------------------

The power recovery of the grade adds clock gates to its RTL, so the plan's section on it had the
same review before the first change, by a reader who had the requirements, the whole plan and the
grade's RTL, build and run records. Each case was worked on the RTL as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A hold on the sample broadcast register while no lane advances keeps its valid at 0 from
       reset and after each pass, so no lane advances again and every dump is zero, while
       ``pass_cycles`` still reads 16,368. Keyed to the incoming valid it integrates the last
       sample through the drain. Its input already holds between passes.
     - serious
     - Dropped: the broadcast register and its valid stay as they were, ungated.
     - ``workload`` and ``accum`` on the gated grade, correlations checked against the model
   * - P2
     - A gate on the code generator's half-chip tick alone misses the word-2 load at pass start
       and the clear at dump capture, so the first pass runs from G1 = G2 = 0 and the previous
       slot's code state is stored into the next slot's word 2. The dump record moves on during
       the next pass, not only at the boundary.
     - serious
     - Each gate's enable is the OR of every branch under which a register of its bank loads. The
       lane's code gate opens on the word-2 load, the dump capture and the tick, and its dump gate
       on capture and on every shift of the dump chain.
     - every bench run on the RTL, the synthesized and the final netlist; the equivalence proof of
       both netlists against the gated RTL; the gate table in the plan, each enable term traced
       to its branch
   * - P3
     - A far one-cycle pulse (dump capture, store capture, dump take) registered near its gate
       opens the gate a cycle after the multiplexers behind it have selected, so integrators never
       reach a dump and stores are lost.
     - serious
     - Every pulse drives its gate through the enable's combinational OR, as the lane gate's
       enable did. No enable is registered.
     - ``context``, ``accum`` and ``workload``; gating setup and hold in sign-off's timing, both
       modes, every corner
   * - P4
     - The floorplan sizes the core from the synthesized area at 53%, so removing the hold
       multiplexers would shrink the core to about 2,059 um and move the SRAMs and the pads.
     - serious
     - The grade keeps its freeze core of 2,090.40 x 2,090.34 um by ``CORE_OUTLINE``, which only
       the grade's make targets set; its starting utilization falls to 51.0%.
     - the floorplan check (core equal to the frozen outline), the pad list compared from the
       grade's GDS, the die-area goal, the released chip's and the ECO's DEF MD5s
   * - P5
     - One gate per lane strip assumed strips, but the grade is placed freely, and strips gave
       1.386 ns of skew.
     - moderate
     - One gate per bank in each lane, placed freely among its flops, with the tree balanced
       through the gates. An SRAM that leads its read registers by more than 0.16 ns gets buffers
       in front of its clock pin, since its lead counts against the skew limit.
     - ``make clock-report`` on the gated grade, with the gated subtrees listed
