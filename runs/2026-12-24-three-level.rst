make signoff of all three levels from a clean checkout
======================================================

Run three-level-1 built the frozen chip, the ECO and the eight-lane grade from the RTL to GDS and
judged all three with the sign-off command and the project's scripts, in one ``make signoff``
from a clean checkout. It is the first such run of the three levels.

The run
-------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``8a6c5bb`` at
``/work/three-level``, with ``build/`` an empty folder and an empty home folder. ``-j 3`` lets the
three layouts run side by side; the sign-offs then run one after another, as the recipe orders
them. It started at 15:39 UTC. A first start at ``58a4eee`` stopped at once under ``-j``, because
no rule named the stage that writes ``build/pnr/6_final.v``, which the ECO's patch reads; commit
``bdbdc78`` ties that file and the DEF to the final stage. A second start at ``bdbdc78`` was stopped
after a few minutes to take in the new equivalence rule (``1012023``). The machine was shared for
the first 25 minutes with a CI run of ``98ff757``.

It ended at 20:05 with status 0 after 15,969 s. All three configurations ended ``SIGNOFF OPEN`` on
the electrical item alone (the ``spi_io`` rows of ``signoff/pending``), with 28, 29 and 28 checks
passed, and every project script passed on all three databases. The grade's record item was N/A
in this run because ``--record`` wrote its figures; ``runs/signoff.csv`` now holds them, so later
runs compare against them.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen chip
     - ECO
     - Grade
   * - Placement, clock tree, routing, final (s)
     - 44, 244, 83, 11
     - ECO script 272
     - 56, 267, 93, 13
   * - GDS with pad ring, seal ring and fill (s, three side by side)
     - 1,359 to 1,548
     - 1,359 to 1,548
     - 1,359 to 1,548
   * - ``6_final.def`` MD5
     - ``56b1ad10...``, as release 1.0 and 1.0.1
     - ``4dc5d26b...``, as release 1.0.1
     - ``aa6bd8f3...``, as grade48 pass 1

(The three GDS steps took 1,359, 1,548 and 1,341 s; the log does not say which was which.)

Frozen chip
-----------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1076 s
   OPEN  electrical   13 of 19 items passed, 1149 s
   PASS  slack        39 of 39 items passed, 1171 s
   PASS  ir           2 of 2 items passed, 2585 s
   PASS  lvs          26 of 26 items passed, 3679 s
   PASS  drc          3 of 3 items passed, 3989 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   scan-shift: PASS on build/pnr/6_final.v
   xprop: PASS
   insertion delay 2.028 ns (limit 3.5), skew 0.513 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 56.1 % of the core
   strap current: PASS worst J/Jmax 0.1280 (VSS Metal1)
   signoff: frozen chip done, status 0

ECO
---

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 362 s
   PASS  frozen       6 of 6 items passed, 566 s
   OPEN  electrical   13 of 19 items passed, 509 s
   PASS  slack        39 of 39 items passed, 548 s
   PASS  lvs          26 of 26 items passed, 3775 s
   PASS  drc          3 of 3 items passed, 3787 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable:
     rebuilt, levels, faults, record

   scan-shift: PASS on build/eco/pnr/6_final.v
   xprop: PASS
   insertion delay 2.041 ns (limit 3.5), skew 0.522 ns (limit 0.6)   Clock report: PASS
   utilization 56.3 % of the core
   strap current: PASS worst J/Jmax 0.1284 (VSS Metal1)
   ECO places: PASS
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   Views check: the views match the layout
   eco-checks: status 0

Figures against release 1.0.1
-----------------------------

Timing, clock tree, cells and utilization of both released databases equal those of run
release-1.0.1, as their DEFs do. Three figures moved, because the ``workload`` bench run, whose
activity sign-off's power and IR checks read, gained a block that runs every running slot inside
the 54 aided ones (commit ``4ed40c3``, for the eight-lane grade):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, release-1.0.1
     - Frozen, three-level-1
     - ECO, release-1.0.1
     - ECO, three-level-1
   * - Power, ``workload``, typical (mW)
     - 33.0
     - 36.97
     - 33.3
     - 37.29
   * - Static IR drop, worst rail
     - 0.166%
     - 0.177%
     - 0.167%
     - 0.183%
   * - Strap current, worst J/Jmax
     - 0.1220
     - 0.1280
     - 0.1224
     - 0.1284

All stay far inside their limits. ``runs/signoff.csv`` takes the new power figures from this run.

Eight-lane grade
----------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1005 s
   OPEN  electrical   13 of 19 items passed, 1202 s
   PASS  slack        39 of 39 items passed, 1209 s
   PASS  clocks       13 of 13 items passed, 1943 s
   PASS  power        5 of 5 items passed, 2169 s
   PASS  ir           2 of 2 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 4856 s
   PASS  lvs          24 of 24 items passed, 4986 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   scan-shift: PASS on build/wabash_corr48/pnr/6_final.v
   xprop: PASS
   insertion delay 2.252 ns (limit 3.5), skew 0.531 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 56.5 % of the core, cells alone 40.3 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1463 (VSS Metal1)
   Floorplan check: all targets met
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   derivative-checks: status 0

The grade's sign-off figures equal those of grade48 pass 1 (setup +0.438 ns in ``shift`` and
+0.742 ns in ``func`` at slow, hold +0.070 ns, IR 0.20%, power 41.0 mW), since its DEF is the same
and its workload already had the block of every running slot. Against the first pass, the record
item is no longer failed, and the project's proof of the routed netlist now ends with a proof.
The ``spi_io`` rows stay open at all three levels; the grade's was tried again this session
(``signoff/pending``).
