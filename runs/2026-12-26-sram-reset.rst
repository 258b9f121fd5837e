SRAM input registers: reset at a clock edge, three levels laid out and signed off again
=======================================================================================

``rst_n`` cleared the registers that drive the six SRAM macros' inputs asynchronously while
``clk`` kept running, so a reset falling just before a rising edge could change a macro's enable,
address, data or mask inside its setup and hold window during an access. This record holds what
showed it, the change at all three levels (frozen chip, ECO, eight-lane grade), the layouts built
from it and run sram-reset, which judged them with the sign-off command and the project's scripts.

The check
---------

An assertion in each SRAM wrapper (``rtl/sram_*.sv``) fails a run when an input changes at any time
but a rising edge of ``clk`` while an access is at the pins or begins (the enable sampled before the
change, or the new enable, is 1). The twelve bench runs of each level ran in the four-state
simulator with the assertion added to the wrappers, first on the RTL of commit ``1bbf577`` (as in
release 1.2) and then on the changed RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Frozen chip
     - ECO (patched copy)
     - Grade
   * - Memory input registers cleared asynchronously (``1bbf577``), with the assertion
     - ``reset_sweep`` fails: ``u_ctx`` at 95.3, 108.8, 422.5 and 426.6 us, ``u_sb0`` at
       451.9 us; the other eleven runs pass
     - the same five hits in ``reset_sweep``
     - the same five hits in ``reset_sweep``
   * - Cleared at a rising edge of ``clk`` (commit ``2a1e2fa``)
     - all twelve pass, the assertion silent
     - all twelve pass
     - all twelve pass

The first version of the assertion took an unknown enable for an access, and fired at time 0 in
every four-state run at every level; it now counts only an enable of 1. ``make sram-inputs-bad``
keeps the failing case: ``reset_sweep`` on a copy of the context port whose memory inputs take the
core reset asynchronously fails with four hits on ``u_ctx`` (2.7 s). It runs in CI as
``ci-sram-inputs``.

The change
----------

Commit ``2a1e2fa`` moved the memory input registers of the context port, the sample buffer (both
sides) and the accumulation unit (accumulators with the late change's clamp flags, history with its
lane mask, prediction) to a reset taken at a rising edge of ``clk``, in ``rtl/``, ``eco/rtl.patch``
and ``derivative/power.patch``; the grade's gated banks there open their clocks while the reset is
low. The first layout of the frozen chip from it passed its sign-off (``SIGNOFF OPEN`` on the
``spi_io`` item alone, 28 checks passed), but ``make scan-shift`` failed on its routed netlist: in
shift mode ``scan_en`` selects the scan path, so ``rst_n`` no longer cleared these registers, and
the chains unloaded unknown values where reset values were due (53, 40, 56 and 37 load mismatches
on the four chains). Commit ``a79c0a4`` gives them back the asynchronous clear in test mode alone,
through a kit multiplexer (``u_test_mux`` in ``reset_ctrl``) that holds that clear high in operation;
the specification's test-mode paragraph now asks the tester to lower ``rst_n`` only while no SRAM
access is in flight. On the next layout the scan shift simulation passed on all four chains before
sign-off started, and the twelve bench runs of each level again passed in the four-state simulator
with the assertion silent.

The ECO's cone prover then left 22 cones of the projection unit's speed sums undecided at its
default of 1,000 SAT conflicts a node: the frozen chip's placement had rebuilt them differently from
the patched netlist's synthesis. At 100,000 conflicts (``ECO_CONFLICTS`` in ``eco.mk``, commit
``2ba56a9``) all were proved in under a minute.

What stays open from reasoning: the logic in front of these registers still takes ``rst_n`` at
once, so a reset that falls within the spread of its own arrival at a bank's registers before an
edge can let that edge register part of the idle state and part of the access that was coming. The
plan's Resets section states it. A zero-delay run cannot show it.

The run
-------

In the working checkout, with ``build/`` a link to a folder under ``/var/cache``, at commit
``b78c986``: ``make -j 3 gds eco-gds derivative-gds`` (05:51 to 06:04 UTC), then
``make signoff SIGNOFF_FLAGS="--record -j 14"`` (06:04 to 07:39), which ran the three sign-offs one
after another with the project's scripts after each. The frozen chip and the ECO ended there. The
grade's sign-off failed the density rule M1Fil.h in one window (below); at commit ``436ab19``, which
changes only the grade's GDS fill, ``make derivative-gds`` wrote its GDS again from the same routed
DEF, and ``make derivative-signoff SIGNOFF_FLAGS="--record -j 14"`` judged it (07:53 to 08:31). Its
clock report failed (below); at commit ``b9e7634`` the grade's tree, routes and GDS were built
again from its placement and the same command judged them (09:10 to 09:49). The machine ran
nothing else during the sign-offs but short looks at the logs; the CI run of ``dd3db99``, the
grade's checks on its second GDS and the tree trials ran between them.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen chip
     - ECO
     - Grade
   * - Synthesized cells
     - 52,479
     - 52,922
     - 50,239
   * - Placement, clock tree, routing, final (s)
     - 13, 44, 30, 5
     - ECO script 89
     - 14, 63, 53, 5; tree, routing, final again 67, 47, 5
   * - GDS with pad ring, seal ring and fill (s, three side by side)
     - 518
     - 493
     - 554
   * - ``6_final.def`` MD5
     - ``053ada1091c0f523d335c01fb069f998``
     - ``607358425b05e3e9904a39b44427508f``
     - ``579ef43f5e914bd5c64833ca5f33081e``, then ``4469519adadc46b2083a15e85096d1e2`` with the
       tree stage of ``b9e7634``

The ECO added 591 cells from the patched netlist's cones, 5 clock leaf buffers and 198 repair cells
(162 for setup and design rules, 36 for hold), 795 in all by sign-off's count, and removed 292; it
moved and resized none (goals 1,000, 400, 0 and 0). The chains before the change hold 2,354, 2,355,
2,354 and 2,355 flops, as in release 1.2.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL wabash_corr48 (not signed off): 27 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The grade's first GDS failed one density rule: M1Fil.h, Metal1 and its fill at 24.931% of the 800
x 800 um window from (400, 800) to (1,200, 1,600) against 25%, 441 um2 short. The window holds
35,280 filler cells of the freeze core, whose Metal1 is only their rails, and the fill step kept
its Metal1 bars 1 um from every cell. With ``DERIVATIVE_M1_FILL_IN_FILLERS`` the bars may go into
filler cells (495,440 long bars against 350,047), and the second sign-off passed DRC.

The three grade lines are its first GDS, its second GDS and its layout with the new tree stage. In
the end each level failed only the ``spi_io`` capacitance items that ``signoff/pending`` lists.
The project's scripts after each sign-off:

- frozen chip: ``scan-shift``, ``xprop``, ``clock-report``, ``port-nets``, ``port-drive`` (OPEN on
  its own row, as before), ``check-views``, ``utilization`` and ``strap-current`` passed;
- ECO: ``eco-removed`` (292 cells) and ``eco-checks`` (scan shift, four-state run, clock report,
  utilization, strap current, ECO places, equivalence of the routed ECO netlist with the patched
  RTL, views) passed;
- grade, second GDS: ``derivative-checks`` passed the scan shift (4 x 2,777 flops), the
  four-state run, port nets and drive, views, utilization, strap current, the floorplan check,
  equivalence of the routed netlist with the RTL and the pad list, and failed two: the clock report
  (below) and the power breakdown, whose elaboration of the RTL stopped at the wrappers' assertion.
  Commit ``dd3db99`` elaborates with assertions ignored, and ``make derivative-checks`` on the same
  database then passed every script but the clock report, the breakdown among them (16.074 mW
  against sign-off's 15.013 mW);
- grade with the new tree stage: every script of ``derivative-checks`` passed, the clock report
  among them (insertion 2.399 ns, skew 0.589 ns, every SRAM ahead of its read registers), and the
  power breakdown read 16.068 mW against sign-off's 15.006 mW (+7.1%; +7.5% in run release-1.2).

The clock report of the grade's first tree, on extracted wires at the slow corner: insertion
2.391 ns, skew 0.611 ns
against the specification's 0.6 ns (earliest ``u_ctx`` at 1.780 ns with early derates, latest a
lane's gated dump registers at 2.391 ns), and ``u_hist`` clocked at 2.144 ns, 13 ps after its first
read register (2.131 ns). The tree stage had left ``u_hist`` 17 ps ahead on placement wires after a
delay buffer, and the routes moved it; ``u_ctx``, whose own leaf buffer was already the smallest of
the tree's sizes, kept 0.124 ns of lead over the 0.10 ns aim and set the earliest arrival. Two
trials of the tree stage ran on the same placement in a folder of their own. Keeping 50 ps of lead
after any delay, with one small buffer in series where a large one took too much, made every SRAM
lead but gave 0.613 ns of skew (``u_hist`` then early at 1.784 ns, 0.145 ns ahead). Keeping 50 ps
of lead and letting a leaf buffer that drives an SRAM alone step down to ``sg13g2_buf_1`` gave
leads of 0.090 ns (``u_ctx``) and 0.096 ns (``u_hist``); the route stage delayed ``u_sb0`` and
``u_sb1`` once more, and the report passed at 2.399 ns of insertion and 0.589 ns of skew. Commit
``b9e7634`` takes the second. The frozen chip's tree stage, which gives no ``SRAM_MAX_LEAD``, wrote
the same DEF with it (``053ada10...``) in a folder of its own, so the frozen chip's and the ECO's
sign-offs stand; the grade's layout from its placement again gave the trial's DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO
     - Grade
   * - Setup, slow (``func``, ``shift``)
     - +0.524, +0.965 ns
     - +0.528, +0.958 ns
     - +0.765, +0.263 ns
   * - Hold, fast
     - +0.065 ns
     - +0.065 ns
     - +0.073 ns
   * - ``make clock-report`` (extracted wires): insertion, skew
     - 1.935, 0.497 ns
     - 1.949, 0.504 ns
     - 2.399, 0.589 ns (2.391, 0.611 ns with the first tree)
   * - Sign-off's ``clock_latency_ns``, ``clock_skew_ns``
     - 1.925, 0.508 ns
     - 1.934, 0.506 ns
     - 2.300, 0.511 ns
   * - Power, ``workload``, typical
     - 36.51 mW
     - 36.84 mW
     - 15.01 mW
   * - Static IR drop
     - 0.19% (2.24 mV)
     - 0.19% (2.27 mV)
     - 0.08% (0.97 mV)
   * - Strap current, worst J/Jmax
     - 0.119 (VSS, Metal1)
     - 0.120 (VSS, Metal1)
     - 0.093 (VSS, Metal1)
   * - Utilization, routed
     - 55.9%
     - 56.1%
     - 55.2% (51.1% at the start)
   * - Cell area
     - 1,084,378 um2
     - 1,090,681 um2
     - 1,228,142 um2
   * - Coverage (lines, branches); mutants (all, control)
     - 99.7%, 99.3%; 86.7%, 80%
     - 99.7%, 99.3%; 90%, 80%
     - 99.7%, 99.4%; 90%, 90%
   * - Bench runs' simulation time
     - 13.6 s
     - 15.9 s
     - 43.0 s (noted over 40 s)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0 (after the fill's mend), clean

``--record`` rewrote ``runs/signoff.csv`` with these runs' figures.

Before the run, ``signoff run`` with a configuration that adds the four ``spi_io`` ports to
``[[timing.macro_pin]]`` and ``--only electrical``, on the first layout of the frozen chip, was
refused again after 133 s: "spi_io[0] matches no macro or pad pin (INSTANCE/PIN)".
