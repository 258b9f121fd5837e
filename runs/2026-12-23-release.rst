Release 1.0: the frozen chip and the ECO
========================================

Release 1.0 is the frozen chip with the late change built as an ECO on its routed database. This
record holds the runs that judged it.

.. image:: layout.png
   :width: 400
   :alt: the ECO chip's GDS: pad ring, seal ring, six SRAMs and the routed core

Runs
----

- Run A: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``fe0591b`` with an empty
  ``build/``. Its frozen part ran whole: synthesis, layout, GDS, sign-off and every project script,
  ending with status 0. It was stopped during the ECO's sign-off, because the ECO sign-off of the
  working copy had meanwhile found the clock slew miss described below, which ``400f7c9`` fixes.
  The frozen chip's inputs are the same in both commits, and the clean clone's routed DEF equals
  the working copy's.
- Run B: ``signoff run --release`` on both configurations in the working copy at ``400f7c9``, on
  the same frozen layout and the fixed ECO layout, with the ECO's project checks.
- Run C: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``400f7c9``. See the end of
  this record.

Frozen chip (run A)
-------------------

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  lvs          26 of 26 items passed, 1836 s
   SIGNOFF OPEN wabash_corr (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

   scan-shift: PASS on build/pnr/6_final.v   (chains 2354, 2355, 2354, 2355)
   xprop: PASS
   insertion delay 2.028 ns (limit 3.5), skew 0.513 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   Views check: the views match the layout
   utilization 56.1 % of the core
   strap current: PASS worst J/Jmax 0.1220 (VSS Metal1)

The lock reads N/A in a clone, which has no locked copy beside it; the working copy's
``signoff run --only lock`` passes. The record item wrote 16 figures to ``runs/signoff.csv``.

ECO (run B)
-----------

The first ECO sign-off failed the clock slew item at the typical corner: 207 ps at the eight flops
of one new leaf (``write_clamp_q`` among them) against 150 ps, behind an ``sg13g2_buf_4``. The new
flops spread wider than a frozen leaf cluster, so their leaf buffers became ``sg13g2_buf_8``. After
that, ``signoff run signoff/wabash_corr_eco.toml --release``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (frozen.except allows 297 changes)
   PASS  equiv        6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  electrical   the same six spi_io capacitance items as the frozen chip
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  lvs          26 of 26 items passed, 1751 s
   PASS  goals        7 of 7 items passed
   ERROR record       runs/signoff.csv has no row for wabash_corr_eco: run once with --record
   SIGNOFF FAIL wabash_corr_eco (not signed off): 29 passed; failed: electrical, record

A release allows nothing open, so the ``tool:`` row on ``spi_io`` fails it, and the record item
had no ECO figures before run C. The frozen configuration's ``--release`` ended the same way:
28 passed, failed electrical and record (``excepted_endpoints`` 21,740 against 21,674 recorded
before the new drivers).

The ECO's project checks in the same working copy:

.. code-block:: text

   scan-shift: PASS on build/eco/pnr/6_final.v   (chains 2354, 2355, 2394, 2355)
   insertion delay 2.041 ns (limit 3.5), skew 0.522 ns (limit 0.6)   Clock report: PASS
   utilization 56.3 % of the core
   strap current: PASS worst J/Jmax 0.1224 (VSS Metal1)
   cells (fill aside): 62837 kept, 830 added, 297 removed, 0 moved, 0 resized   ECO places: PASS
   equivalence: EQUIVALENT, build/eco/pnr/6_final.v against the patched RTL (make eco-equivalence)

Frozen against ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run A)
     - ECO (run B)
   * - Setup slack, worst mode and corner
     - +0.578 ns
     - +0.557 ns
   * - Hold slack
     - +0.052 ns
     - +0.051 ns
   * - ``clk`` insertion and skew from the pad pin, by ``make clock-report``
     - 2.028 ns, 0.513 ns
     - 2.041 ns, 0.522 ns
   * - Sign-off ``clock_skew_ns``
     - 0.570 ns
     - 0.569 ns
   * - Static IR drop, worst rail
     - 0.166%
     - 0.167%
   * - Power, ``workload``, typical
     - 33.0 mW
     - 33.3 mW
   * - Cell area, utilization
     - 1,090,950 um2, 56.1%
     - 1,097,645 um2, 56.3%
   * - Synthesized cells
     - 52,256
     - 52,897
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 830, 297, 0, 0; 1,975
   * - Scan chains
     - 2354, 2355, 2354, 2355
     - 2354, 2355, 2394, 2355
   * - Coverage (lines, branches), mutants (all, control)
     - 99.4%, 98.8%; 86.7%, 80%
     - 99.4%, 98.8%; 90%, 80%
   * - DRC, LVS
     - 0, clean
     - 0, clean

Run C
-----

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``400f7c9`` took 5,248 s. The frozen
chip ended as in run A (``SIGNOFF OPEN``, 27 passed, electrical open) and every frozen script
passed. The ECO ended:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
   SIGNOFF FAIL wabash_corr_eco (not signed off): 28 passed; failed: electrical;
     not applicable: lock, rebuilt, levels, faults, record

   scan-shift: PASS on build/eco/pnr/6_final.v
   xprop: PASS
   insertion delay 2.041 ns (limit 3.5), skew 0.522 ns (limit 0.6)   Clock report: PASS
   strap current: PASS worst J/Jmax 0.1224 (VSS Metal1)
   ECO places: PASS
   Views check: the views match the layout
   eco-checks: status 0

The electrical item failed rather than stood open because the ``tool:`` row of ``signoff/pending``
was keyed to the frozen configuration's name alone. Commit ``ed2954f`` adds the same row for
``wabash_corr_eco``, and ``signoff run --only electrical`` of the ECO then reports it OPEN. The
target exited non-zero for that reason alone. Every other check and script passed on both
databases, including the ECO's equivalence with the patched RTL and the hand-off views of the ECO
database. ``runs/signoff.csv`` takes this run's recorded figures of both configurations.
