Release 1.1: one clean-checkout run of all three levels
=======================================================

Release 1.1 is the code of commit ``c325dfb``. It adds the eight-lane grade ``wabash_corr48``
beside the frozen chip and the ECO of release 1.0.1, whose RTL, constraints and layout scripts it
keeps. This record holds run release-1.1, which built all three levels from the RTL and judged them
with the sign-off command and the project's scripts, and the grade's release bars applied after it.

.. image:: grade48_layout.png
   :width: 400
   :alt: the eight-lane grade's GDS: pad ring, seal ring, six SRAMs and the routed core

The run
-------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``c325dfb`` at ``/work/rel11``,
with ``build/`` a link to an empty folder and an empty home folder. ``-j 3`` lets the three
layouts run side by side; the sign-offs then run one after another, as the recipe orders them.
It started at 01:44 UTC and ended at 05:47 with status 0 after 14,608 s. Apart from one
``signoff run --only electrical`` of the ``spi_io`` retry (below, 198 s in the first minutes), the
machine ran nothing else.

All three configurations ended ``SIGNOFF OPEN`` on the electrical item alone, the ``spi_io`` rows
of ``signoff/pending``, with 28, 29 and 28 checks passed, and every project script passed on
all three databases. ``runs/signoff.csv``, which ``--record`` rewrote, did not change.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen chip
     - ECO
     - Grade
   * - Placement, clock tree, routing, final (s)
     - 40, 220, 77, 11
     - ECO script 243
     - 51, 247, 80, 11
   * - GDS with pad ring, seal ring and fill (s, three side by side)
     - 1,279
     - 1,293
     - 1,392
   * - ``6_final.def`` MD5
     - ``56b1ad103f0853e460a6ea1eee04b3c8``, as three-level-1
     - ``4dc5d26b24404cfa0ca62a81b89bef41``, as three-level-1
     - ``aa6bd8f352fb7558f775484f9ec61b45``, as three-level-1

All three DEFs equal those of run three-level-1, and the
frozen chip's and the ECO's those of release 1.0.1, so the layout scripts built the same databases.

Frozen chip
-----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 1077 s
   OPEN  electrical   13 of 19 items passed, 1197 s
   PASS  slack        39 of 39 items passed, 1202 s
   PASS  bench        17 of 17 items passed, 2183 s
   PASS  mutants      2 of 2 items passed, 2806 s
   PASS  lvs          26 of 26 items passed, 3392 s
   PASS  drc          3 of 3 items passed, 3982 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   SCAN SHIFT PASS   (chains 2354, 2355, 2354, 2355; 9418 of 9418 scan flops)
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

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 303 s
   OPEN  electrical   13 of 19 items passed, 387 s
   PASS  slack        39 of 39 items passed, 394 s
   PASS  frozen       6 of 6 items passed, 436 s
   PASS  bench        17 of 17 items passed, 1726 s
   PASS  mutants      2 of 2 items passed, 2662 s
   PASS  lvs          26 of 26 items passed, 2783 s
   PASS  drc          3 of 3 items passed, 3475 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable:
     rebuilt, levels, faults, record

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

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 251 s
   OPEN  electrical   13 of 19 items passed, 460 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF
           (at most 2628) [open: tool: ...]   (and the same at typ, fast and in shift)
   PASS  slack        39 of 39 items passed, 468 s
   PASS  clocks       13 of 13 items passed, 1265 s
   PASS  coverage     3 of 3 items passed, 2057 s
   PASS  bench        17 of 17 items passed, 2297 s
   PASS  mutants      2 of 2 items passed, 2940 s
   PASS  power        5 of 5 items passed, 3025 s
   PASS  ir           2 of 2 items passed, 3314 s
   PASS  rtl          7 of 7 items passed, 3382 s
   PASS  lvs          24 of 24 items passed, 3519 s
   PASS  drc          3 of 3 items passed, 4340 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   PASS 4 chains of balanced length (2777, 2777, 2777, 2777)
   scan-shift: PASS on build/wabash_corr48/pnr/6_final.v
   xprop: PASS
   insertion delay 2.252 ns (limit 3.5), skew 0.531 ns (limit 0.6)
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 56.5 % of the core, cells alone 40.3 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1463 (VSS Metal1)
   Floorplan check: all targets met
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   pad_list: against doc/pad_list.rst: lead, signal, side and pad cell equal at 48 of 48 leads
   pad_list: against doc/pad_list.rst: bond pad centres differ at 48 of 48 leads (die 2817 um against 2741 um)
   Pad list: doc/pad_list_wabash_corr48.rst equals the list written from the GDS
   derivative-checks: status 0
   signoff: the frozen chip, the ECO and the eight-lane grade done, status 0

The goals item holds the die area goal of the grade's limits: 7,935,489 um2 against at most
7,935,500. The views check compared the grade's LEF, netlist, three SPEFs, three timing models and
both SDCs with its routed DEF, and the pad list written from its GDS equals the committed one.

Figures of the three levels
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (run release-1.1)
     - Frozen
     - ECO
     - Grade
   * - Setup slack, worst mode and corner (``shift``, slow)
     - +0.578 ns
     - +0.557 ns
     - +0.438 ns
   * - Setup slack, ``func`` at slow
     - +0.720 ns
     - +0.720 ns
     - +0.742 ns
   * - Hold slack (fast)
     - +0.052 ns
     - +0.051 ns
     - +0.070 ns
   * - ``clk`` insertion and skew from the pad pin, by ``make clock-report``
     - 2.028 ns, 0.513 ns
     - 2.041 ns, 0.522 ns
     - 2.252 ns, 0.531 ns
   * - Sign-off ``clock_latency_ns``, ``clock_skew_ns``
     - 1.988 ns, 0.570 ns
     - 1.997 ns, 0.569 ns
     - 2.239 ns, 0.596 ns
   * - Static IR drop, worst rail
     - 0.177% (2.13 mV)
     - 0.183% (2.19 mV)
     - 0.202% (2.42 mV)
   * - Power, ``workload``, typical (pad ring)
     - 36.97 mW (1.12)
     - 37.29 mW (1.12)
     - 41.01 mW (1.40)
   * - Strap current, worst J/Jmax
     - 0.1280
     - 0.1284
     - 0.1463
   * - Cell area, utilization
     - 1,090,950 um2, 56.1%
     - 1,097,645 um2, 56.3%
     - 1,284,588 um2, 56.5%
   * - Die
     - 2,741 um square, 7,513,081 um2
     - same
     - 2,817 um square, 7,935,489 um2
   * - Synthesized cells, registers
     - 52,256, 9,418
     - 52,897, 9,458
     - 61,792, 11,108
   * - Scan chains
     - 2354, 2355, 2354, 2355
     - 2354, 2355, 2394, 2355
     - 4 x 2777
   * - ``bench_pass_cycles``, ``bench_reload_cycles``
     - 16,368, 115
     - 16,368, 115
     - 16,368, 115
   * - Bench runs' simulation time (sign-off's ``rtl_simulation_s``)
     - 27.7 s
     - 35.4 s
     - 35.2 s
   * - Coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.3%; 86.7%, 80%
     - 99.7%, 99.3%; 90%, 80%
     - 99.7%, 99.3%; 90%, 85%
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Checks passed, open
     - 28, electrical
     - 29, electrical
     - 28, electrical

Differences from three-level-1
------------------------------

The layouts are the same (the same three DEFs), so timing, the clock trees, cells, area, power,
drop and strap current equal run three-level-1 to the figures' last digit. What differs comes from
the bench, which gained the R3 and R4 cases and the shared wait since three-level-1:

- Coverage rose from 99.4% of lines and 98.8% of branches to 99.7% and 99.3% at all three levels.
  Against three-level-1, sign-off's list of code not reached (``coverage/uncovered.txt``) lost the
  same three branches at each level, all in the context port's buffer of kept commits
  (``rtl/context_port.sv`` lines 269, 354 and 369), and gained none. The new ``host`` and ``time``
  cases are the only change of the bench that adds stimulus.
- The bench runs' simulation time fell from 37.7, 50.3 and 54.4 s to 27.7, 35.4 and 35.2 s, by the
  shared wait, with the two new cases included. The grade's runs are under the advised 40 s here,
  with each sign-off running alone; sign-off gave no note on them in this run.
- The mutant figures and the survivors are those of three-level-1: eight at the frozen chip
  (86.7% and 80%), seven at the ECO (90% and 80%) and six at the grade (90% and 85%), by the same
  mutant numbers and signals.
- The grade passed 28 checks here against 29 in run grade48-closure-1, because ``--record`` wrote
  the figures and left the record item not applicable, as in three-level-1.
- The run took 14,608 s against 15,969 s. Three-level-1 shared its first 25 minutes with a CI
  run; here the GDS steps took 1,279 to 1,392 s (1,341 to 1,548 there) and the DRC items ended at
  3,982, 3,475 and 4,340 s (3,989, 3,787 and 4,856 there).

The ``spi_io`` retry
--------------------

In the run's first minutes, ``signoff run`` of a temporary copy of the frozen chip's
configuration with one more ``[[timing.macro_pin]]`` entry, ``name = ["spi_io",
"wabash_corr/spi_io[0]"]``, and ``--only electrical`` on the frozen chip's routed database of the
day before in the working folder (signoff 1.6d) ended after 198 s with "[[timing.macro_pin]]
spi_io matches no macro or pad pin (INSTANCE/PIN)". The entry takes only instance pins, so the
``tool:`` rows stand, and the copy was deleted.

Release bars
------------

``signoff run signoff/wabash_corr48.toml --release -j 12`` on the same checkout, once, after the
run above, with its own output folder. It started at 05:53 and ended at 07:08 with exit status 1
after 4,504 s. From 05:56 to 06:23 it shared the machine with the CI run of ``f01f8af``.
A release allows nothing open, so the ``tool:`` row of the ``spi_io`` capacitance items fails it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2834 s
   FAIL  electrical   13 of 19 items passed, 2879 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF
           (at most 2628) [open: tool: ...]   (and the same at typ, fast and in shift)
   PASS  slack        39 of 39 items passed, 2884 s
   PASS  lvs          24 of 24 items passed, 4348 s
   PASS  mutants      2 of 2 items passed, 4395 s
   PASS  drc          3 of 3 items passed, 4504 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wabash_corr48 (not signed off): 29 passed; failed: electrical; not applicable:
     frozen, rebuilt, levels, faults

The record item compared the run's figures with ``runs/signoff.csv`` and passed all 18; setup
(+0.438 ns), hold (+0.070 ns), power (41.0 mW), drop (0.20%) and the die area (7,935,489 um2)
equal the run above. Only the bench runs' time differs: 42.1 s here against 35.2 s above. The
bench directory was made at 06:21 and the item ended at 06:40, after the CI run had ended, so its
runs shared the machine with this run's own items at twelve jobs; the log does not say what slowed
them. Sign-off noted "the runs took 42 s in all; over 40 s makes gatesim and mutants slow". The
note fails nothing. So the grade, like the frozen chip and the ECO in release
1.0.1, stands between its release bars and sign-off on the open ``tool:`` row alone.
