Release 1.2: one clean-checkout run of all three levels
=======================================================

Release 1.2 is the code of commit ``b7121ef``: release 1.1 with the eight-lane grade's power
recovery (96 clock gates, ``derivative/power.patch``, and the grade's layout settings), whose code
is that of commit ``e2b1690``; the two commits after it change records and documents only. The
frozen chip and the ECO are release 1.0.1's. This record holds run release-1.2, which built all
three levels from the RTL and judged them with the sign-off command and the project's scripts, and
the grade's release bars applied after it.

.. image:: grade48_power_layout.png
   :width: 400
   :alt: the gated grade's GDS: pad ring, seal ring, six SRAMs in the corners and the routed core

The run
-------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``b7121ef`` at ``/work/rel12``,
with ``build/`` a link to an empty folder and an empty home folder. ``-j 3`` lets the three
layouts run side by side; the sign-offs then run one after another, as the recipe orders them.
It started at 14:16 UTC and ended at 18:18 with status 0 after 14,501 s. From 14:42 to 15:06 a CI
run of the same commit in another clean clone shared the machine (it passed, 14 checks, 1,423 s);
otherwise the machine ran nothing else.

All three configurations ended ``SIGNOFF OPEN`` on the electrical item alone, the ``spi_io`` rows
of ``signoff/pending``, with 28, 29 and 28 checks passed, and every project script passed on
all three databases. ``runs/signoff.csv``, which ``--record`` rewrote, did not change: ``git status``
of the clone was clean after the run.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen chip
     - ECO
     - Grade
   * - Placement, clock tree, routing, final (s)
     - 33, 181, 81, 14
     - ECO script 253
     - 35, 148, 122, 13
   * - GDS with pad ring, seal ring and fill (s, three side by side)
     - 1,302
     - 1,377
     - 1,488
   * - ``6_final.def`` MD5
     - ``56b1ad103f0853e460a6ea1eee04b3c8``, as release-1.1
     - ``4dc5d26b24404cfa0ca62a81b89bef41``, as release-1.1
     - ``64c45ba52b87ac930da1f22d9d1bbfd4``, as grade48-power-1 (release-1.1:
       ``aa6bd8f352fb7558f775484f9ec61b45``)

The frozen chip's and the ECO's DEFs equal those of release 1.1 and release 1.0.1: the layout
scripts that release 1.2 changed leave them as they were. The changes of the floorplan, placement,
clock tree and route stages act only under settings that the grade alone gives, and the scan
stitch's new rule (no shift straight between an ``fe_clk`` and an ``spi_sclk`` flop) found no
such hop to move in the frozen chip's chains. The grade's DEF equals that of run grade48-power-1, so the layout of the gated
grade repeats from a clean checkout at four threads. It differs from release 1.1's because the
grade's netlist (the gates) and its layout settings changed.

Frozen chip
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 1098 s
   OPEN  electrical   13 of 19 items passed, 1219 s
   PASS  slack        39 of 39 items passed, 1223 s
   PASS  bench        17 of 17 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 2656 s
   PASS  drc          3 of 3 items passed, 3375 s
   PASS  lvs          26 of 26 items passed, 3428 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   SCAN SHIFT PASS   (chains 2354, 2355, 2354, 2355; 9418 of 9418 scan flops)
   scan-shift: PASS on build/pnr/6_final.v
   xprop: PASS
   insertion delay 2.028 ns (limit 3.5), skew 0.513 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 56.1 % of the core, cells alone 38.0 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1280 (VSS Metal1)
   signoff: frozen chip done, status 0

ECO
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 352 s
   OPEN  electrical   13 of 19 items passed, 397 s
   PASS  slack        39 of 39 items passed, 407 s
   PASS  frozen       6 of 6 items passed, 511 s
   PASS  bench        17 of 17 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2691 s
   PASS  lvs          26 of 26 items passed, 3703 s
   PASS  drc          3 of 3 items passed, 3714 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable:
     rebuilt, levels, faults, record

   eco_removed: 297 cells removed, written to signoff/wabash_corr_eco.removed.toml
   scan-shift: PASS on build/eco/pnr/6_final.v
   xprop: PASS
   insertion delay 2.041 ns (limit 3.5), skew 0.522 ns (limit 0.6)
   utilization 56.3 % of the core, cells alone 38.2 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1284 (VSS Metal1)
   cells (fill aside): 62837 kept, 830 added, 297 removed, 0 moved, 0 resized   ECO places: PASS
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   Views check: the views match the layout
   eco-checks: status 0
   signoff: own scripts and sign-off of the frozen chip and the ECO done, status 0

Eight-lane grade
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 1634 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 1646 s
   OPEN  electrical   13 of 19 items passed, 1664 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF
           (at most 2628) [open: tool: ...]   (and the same at typ, fast and in shift)
   PASS  slack        39 of 39 items passed, 1668 s
   PASS  coverage     3 of 3 items passed, 1748 s
   PASS  clocks       13 of 13 items passed, 1995 s
   PASS  gatesim      24 of 24 items passed, 3145 s
   PASS  power        5 of 5 items passed, 3274 s
   PASS  mutants      2 of 2 items passed, 3461 s
   PASS  ir           2 of 2 items passed, 3484 s
   PASS  rtl          7 of 7 items passed, 3618 s
   PASS  lvs          24 of 24 items passed, 3693 s
   PASS  drc          3 of 3 items passed, 4040 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   Scan trace: 11108 of 11108 scan flops on the chains, 159 clock gates
   scan-shift: PASS on build/wabash_corr48/pnr/6_final.v
   xprop: 5569 samples of irq, pps, scan_out and spi_io from 40.0 ns, 0 unknown   xprop: PASS
   159 gates clock 9863 of 10695 sinks
   insertion delay 2.451 ns (limit 3.5), skew 0.574 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 55.0 % of the core, cells alone 38.3 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.0986 (VSS Metal1)
   PASS starting utilization 51.0 % of the frozen core, at most the 53 % it was sized for (-2.0 points)
     placed: cells 1124605 um2, utilization 52.9 % of the core
   PASS 4 chains of balanced length (2777, 2777, 2777, 2777)
   Floorplan check: all targets met
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   Total   15.201 mW
   Sign-off   14.136 mW for the same DEF (build/signoff/wabash_corr48/report.json); this
     breakdown differs by +1.065 mW (+7.5%)
   pad_list: against doc/pad_list.rst: lead, signal, side and pad cell equal at 48 of 48 leads
   Pad list: doc/pad_list_wabash_corr48.rst equals the list written from the GDS
   derivative-checks: status 0
   signoff: the frozen chip, the ECO and the eight-lane grade done, status 0

The goals item holds the three goals of the grade's limits: the die area (7,935,489 um2 against at
most 7,935,500), ``power_mw`` (14.136 against at most 36.9) and ``cell_area_um2`` (1,219,582
against at most 1,284,600). The equivalence lines are ``make derivative-equivalence-final``'s two
jobs, which proved the routed netlist equal to the gated RTL. The synthesized netlist, which this run
does not prove, is byte for byte that of run grade48-power-1 (MD5 ``6f343ee0...``), where
``make derivative-check-equivalence-synth`` proved it; the routed netlists of both runs are equal
too (``45eda8e4...``). The five surviving mutants are those
of run grade48-power-1 by number and signal (3, 12, 17, 100 and 108, doc/verification.rst).

The layout picture at the top is ``runs/grade48_power_layout.png``, committed with ``5ea25f4``.
The make rule's own command run on this run's GDS picture gave an image that equals it pixel for
pixel (ImageMagick's ``compare``: 0 pixels differ) though their bytes differ, so the
committed one was kept.

Power breakdown before and after
--------------------------------

``make power-breakdown`` on the grade's routed DEF with sign-off's typical extraction, run by
``make derivative-checks`` in this run (after), beside the same script on release 1.1's routed
grade (before, ``runs/2026-12-25-grade48-power.rst``, Baseline breakdown). The report of this run
equals that of run grade48-power-1 line for line, apart from paths and the simulator's build and
run times.

.. list-table:: Power on ``workload``, typical corner (mW)
   :header-rows: 1

   * - Group
     - Before (release 1.1)
     - After (release-1.2)
   * - (a) clock tree buffers, gates and clock nets
     - 12.251
     - 5.136
   * - (b) register clock pins
     - 24.776
     - 5.406
   * - (c) registers, data and outputs
     - 1.459
     - 1.990
   * - (d) combinational logic
     - 1.186
     - 1.238
   * - (e) SRAMs
     - 0.740
     - 0.017
   * - (f) pads
     - 1.396
     - 1.396
   * - (g) leakage, all cells
     - 0.019
     - 0.019
   * - Total of the breakdown
     - 41.827
     - 15.201
   * - Sign-off's ``power_mw`` for the same DEF
     - 41.007 (release-1.1)
     - 14.136 (release-1.2)

.. list-table:: By unit (mW), the clock tree cells apart
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - Each lane (0 to 7)
     - 1.223 to 1.251
     - 0.607 to 0.625
   * - Context port
     - 2.359
     - 0.484
   * - Accumulation unit
     - 5.072
     - 0.175
   * - Projection unit
     - 1.995
     - 0.598
   * - Host units
     - 5.449
     - 0.332
   * - Sample buffer
     - 2.212
     - 1.231
   * - Time base, block sequencer
     - 0.554, 0.403
     - 0.556, 0.402
   * - Pad ring
     - 1.402
     - 1.401
   * - Clock tree cells
     - 12.222
     - 4.830

The clock took 37 of 41.8 mW before and 10.5 of 15.2 mW after. The registers' data row rose by
0.53 mW, almost all of it in the lanes (the ``regs`` column of the unit table in each report: 0.143 to
0.153 mW a lane before, 0.205 to 0.217 after). The breakdown does not split a flop's data-pin power from its output power,
so the cause was not measured; a likely one is that the D pins of the flops behind the new gates,
with the hold multiplexers gone, now follow their logic in cycles when the gate is shut.

Figures of the three levels
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (run release-1.2)
     - Frozen
     - ECO
     - Grade (release-1.1 in brackets)
   * - Setup slack, worst mode and corner (``shift``, slow)
     - +0.578 ns
     - +0.557 ns
     - +0.175 ns (+0.438)
   * - Setup slack, ``func`` at slow
     - +0.720 ns
     - +0.720 ns
     - +0.761 ns (+0.742)
   * - Hold slack (fast)
     - +0.052 ns
     - +0.051 ns
     - +0.043 ns (+0.070)
   * - ``clk`` insertion and skew from the pad pin, by ``make clock-report``
     - 2.028 ns, 0.513 ns
     - 2.041 ns, 0.522 ns
     - 2.451 ns, 0.574 ns (2.252, 0.531)
   * - Sign-off ``clock_latency_ns``, ``clock_skew_ns``
     - 1.988 ns, 0.570 ns
     - 1.997 ns, 0.569 ns
     - 2.354 ns, 0.453 ns (2.239, 0.596)
   * - Static IR drop, worst rail
     - 0.177% (2.13 mV)
     - 0.183% (2.19 mV)
     - 0.079% (0.95 mV) (0.202%, 2.42 mV)
   * - Power, ``workload``, typical (pad ring)
     - 36.97 mW (1.12)
     - 37.29 mW (1.12)
     - 14.14 mW (1.40) (41.01, 1.40)
   * - Strap current, worst J/Jmax
     - 0.1280
     - 0.1284
     - 0.0986 (0.1463)
   * - Cell area, utilization routed
     - 1,090,950 um2, 56.1%
     - 1,097,645 um2, 56.3%
     - 1,219,582 um2, 55.0% (1,284,588, 56.5%)
   * - Die
     - 2,741 um square, 7,513,081 um2
     - same
     - 2,817 um square, 7,935,489 um2 (same)
   * - Synthesized cells, registers
     - 52,256, 9,418
     - 52,897, 9,458
     - 49,953, 11,108 (61,792, 11,108)
   * - Scan chains
     - 2354, 2355, 2354, 2355
     - 2354, 2355, 2394, 2355
     - 4 x 2777 (same)
   * - ``bench_pass_cycles``, ``bench_reload_cycles``
     - 16,368, 115
     - 16,368, 115
     - 16,368, 115 (same)
   * - Bench runs' simulation time (sign-off's ``rtl_simulation_s``)
     - 22.6 s
     - 34.0 s
     - 85.2 s (35.2)
   * - Coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.3%; 86.7%, 80%
     - 99.7%, 99.3%; 90%, 80%
     - 99.7%, 99.4%; 90%, 90% (99.7%, 99.3%; 90%, 85%)
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0 (same)
   * - Checks passed, open
     - 28, electrical
     - 29, electrical
     - 28, electrical (same)

Differences from release-1.1
----------------------------

The frozen chip and the ECO have the DEFs of release-1.1, so their timing, clock trees, cells,
area, power, drop, strap current, coverage and mutants equal that run's to the last digit shown.
Only their bench runs' simulation time moved, 22.6 and 34.0 s against 27.7 and 35.4 s, with the same
bench and simulator; the time follows the machine's load (doc/verification.rst, Bench time).

The grade differs because its RTL gained the clock gates and its layout the grade's settings; every
figure of it equals run grade48-power-1, which built the same DEF, except the bench time (85.2 s
there 82.4 s). Against release-1.1:

- Power fell from 41.01 to 14.14 mW, 65.5%, almost all of it the clock of registers that now load
  only behind their gates (the breakdown above). The drop and the strap current fell with the
  current (0.20% to 0.08%, 0.146 to 0.099).
- The synthesized cells fell from 61,792 to 49,953 and the cell area from 1,284,588 to
  1,219,582 um2, since the hold multiplexers behind the gates went away; the registers are the same
  11,108. Routed utilization in the same core fell from 56.5% to 55.0%.
- The gated tree is deeper: ``make clock-report`` gives 2.451 ns of insertion and 0.574 ns of skew
  (2.252 and 0.531), within 3.5 and 0.6 ns, and sign-off's ``clock_latency_ns`` rose from 2.239 to
  2.354 ns. Sign-off's ``clock_skew_ns`` fell from 0.596 to 0.453 ns.
- The worst setup slack fell from +0.438 to +0.175 ns, in the ``shift`` mode at the slow corner.
  In both runs that path is the same kind (sign-off's ``setup.rpt`` of each): an SPI output flop
  clocked on the falling edge of ``clk`` drives its ``spi_io`` pad against the shift SDC's 10 ns
  output delay, half of the 40 ns shift period (``spi_io_out[3]`` in release-1.1, ``spi_io_out[2]``
  here). Here placement's slew repair put a buffer (``load_slew14365``, 0.61 ns) between the flop
  and the pad, where release 1.1's flop drove the pad directly; the arrival at the pad is 28.63 ns
  against 28.36 ns. The ``func`` mode's slack rose from +0.742 to +0.761 ns. Hold fell from
  +0.070 to +0.043 ns, at the fast corner.
- Coverage: lines 1,482 of 1,486 (1,344 of 1,348) and branches 647 of 651 (589 of 593). The gated
  RTL counts more lines and branches; the four lines and four branches not reached are the same
  code as in release-1.1 at the gated RTL's line numbers (sign-off's ``uncovered.txt`` of both runs
  equal apart from the numbers; the lines are the context port's ``boundary_done`` leg and the
  ``default`` of its phase ``case``). Mutants: 27 of
  30 caught (2 proved equivalent, 2 set aside by sign-off) and 18 of 20 control mutants (17 of 20),
  a draw on the changed RTL (doc/verification.rst).
- The bench runs took 85.2 s against 35.2 s, over the advised 40 s, because every clock gate costs
  the simulator a fixed time in each cycle (``bench-time`` in ``signoff/pending``).
- The run took 14,501 s against 14,608 s. The three GDS steps took 1,302 to 1,488 s (1,279 to
  1,392 there) and the DRC items ended at 3,375, 3,714 and 4,040 s (3,982, 3,475 and 4,340 there).

The ``spi_io`` retry
--------------------

During the release bars' run below, ``signoff run`` of a temporary copy of the grade's configuration
with one more ``[[timing.macro_pin]]`` entry, ``name = ["spi_io[0]", "spi_io[1]", "spi_io[2]",
"spi_io[3]"]``, and ``--only electrical`` on this run's routed grade (signoff 1.6d, its own output
folder) ended after 126 s with "[[timing.macro_pin]] spi_io[0] matches no macro or pad pin
(INSTANCE/PIN)", as in run grade48-power-1 and release-1.1. The entry takes only instance pins (the
pads' outside pins are listed already), so the ports stay held to the limit of the host's driver
cell, the ``tool:`` rows stand, and the copy was deleted.

Release bars
------------

``signoff run signoff/wabash_corr48.toml --release -j 12`` on the same checkout, once, after the
run above, with its own output folder. It started at 18:25 and ended at 19:44 with exit status 1
after 4,771 s; the ``spi_io`` retry above ran beside it from 18:56 to 19:00. A release allows nothing open,
so the ``tool:`` row of the ``spi_io`` capacitance items fails it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2452 s
           note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   FAIL  electrical   13 of 19 items passed, 2453 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF
           (at most 2628) [open: tool: ...]   (and the same at typ, fast and in shift)
   PASS  slack        39 of 39 items passed, 2457 s
   PASS  power        5 of 5 items passed, 2684 s
   PASS  mutants      2 of 2 items passed, 3603 s
   PASS  lvs          24 of 24 items passed, 4314 s
   PASS  drc          3 of 3 items passed, 4757 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wabash_corr48 (not signed off): 29 passed; failed: electrical; not applicable:
     frozen, rebuilt, levels, faults

The record item compared the run's figures with ``runs/signoff.csv`` and passed all 18; setup
(+0.175 ns), hold (+0.043 ns), power (14.136 mW), drop (0.08%), cell area (1,219,582 um2) and the
die area (7,935,489 um2) equal the run above, as do coverage and mutants. Only the bench runs' time
differs: 68.1 s here against 85.2 s above, both over the advised 40 s (``bench-time``). So the
gated grade, like release 1.1's grade and the frozen chip and the ECO before it, stands between its
release bars and sign-off on the open ``tool:`` row alone.
