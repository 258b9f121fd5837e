Release 1.0.1: one clean-checkout run of both databases
=======================================================

Release 1.0.1 is the code of commit ``e441a3c``. Its RTL, constraints and layout scripts are those
of release 1.0, and it changes the timing models' supplies, the specification and bench case of a
commit during a reload, and the locked set in ``signoff/``. This record holds the run that built
and judged it, release-1.0.1, and the release bars applied afterwards.

.. image:: layout.png
   :width: 400
   :alt: the delivered chip's GDS: pad ring, seal ring, six SRAMs and the routed core

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``e441a3c`` at ``/work/release-1.0.1``
(so that the lock check compares the locked set beside it), with ``build/`` an empty folder and an
empty home folder. It started at 04:59 UTC and ended at 08:09 with status 0 after 11,365 s. The
machine was shared with other work for most of the run (layout and equivalence jobs of the
eight-lane grade and a CI run), so its times are longer than on an idle machine: the frozen chip's
DRC item ended 3,510 s into its sign-off, against 1,875 s in run A of release 1.0.

Both routed DEFs came out the same as before: the frozen chip's ``6_final.def`` has the MD5 sum
``56b1ad10...`` of release 1.0, and the ECO's ``4dc5d26b...`` equals that of a build of
``c84474b`` made the same day. ``runs/signoff.csv``, which the run rewrote, did not change.

Frozen chip
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   13 of 19 items passed, 1104 s
   PASS  slack        39 of 39 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 3510 s
   PASS  lvs          26 of 26 items passed, 3546 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen,
     rebuilt, levels, faults, record

   scan-shift: PASS on build/pnr/6_final.v   (chains 2354, 2355, 2354, 2355)
   xprop: PASS
   insertion delay 2.028 ns (limit 3.5), skew 0.513 ns (limit 0.6)   Clock report: PASS
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   PASS Liberty slow supplies at the slow pad library's voltages: IOVDD 3 V, IOVSS 0 V, VDD 1.08 V, VSS 0 V
   Views check: the views match the layout
   utilization 56.1 % of the core
   strap current: PASS worst J/Jmax 0.1220 (VSS Metal1)
   signoff: frozen chip done, status 0

ECO
---

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  frozen       6 of 6 items passed, 573 s
   OPEN  electrical   13 of 19 items passed, 1336 s
   PASS  slack        39 of 39 items passed, 1395 s
   PASS  lvs          26 of 26 items passed, 3695 s
   PASS  drc          3 of 3 items passed, 4033 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable:
     rebuilt, levels, faults, record

   scan-shift: PASS on build/eco/pnr/6_final.v   (chains 2354, 2355, 2394, 2355)
   xprop: PASS
   insertion delay 2.041 ns (limit 3.5), skew 0.522 ns (limit 0.6)   Clock report: PASS
   utilization 56.3 % of the core
   strap current: PASS worst J/Jmax 0.1224 (VSS Metal1)
   cells (fill aside): 62837 kept, 830 added, 297 removed, 0 moved, 0 resized   ECO places: PASS
   equivalence: EQUIVALENT, build/eco/pnr/6_final.v against the patched RTL (make eco-equivalence)
   PASS Liberty slow supplies at the slow pad library's voltages: IOVDD 3 V, IOVSS 0 V, VDD 1.08 V, VSS 0 V
   Views check: the views match the layout
   eco-checks: status 0
   signoff: own scripts and sign-off of the frozen chip and the ECO done, status 0

The electrical item is open on the same six ``spi_io`` capacitance items as the frozen chip, each
under its ``tool:`` row, and ``make port-drive`` reported OPEN on the 12 SPI output corners under
its own row. The equivalence tool's verdict line is kept in ``tools/README.rst``.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 12`` on the same checkout, once for each
configuration, after the run above. A release allows nothing open, so the ``tool:`` rows of the
``spi_io`` capacitance items fail it. The frozen configuration (4,175 s, exit 1):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1005 s
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF
           (at most 2628) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4157 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wabash_corr (not signed off): 29 passed; failed: electrical; not applicable:
     frozen, rebuilt, levels, faults

The record item now compares the run's figures with ``runs/signoff.csv`` and passes all 18.
The ECO configuration (4,426 s, exit 1) ended the same way, on the same six items:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 1115 s
   FAIL  electrical   13 of 19 items passed, 2106 s
   PASS  lvs          26 of 26 items passed, 4025 s
   PASS  drc          3 of 3 items passed, 4403 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wabash_corr_eco (not signed off): 30 passed; failed: electrical; not applicable:
     rebuilt, levels, faults

In release 1.0 both ``--release`` runs also failed the record item, which had no ECO figures then;
now only the open ``tool:`` rows stand between the release and its bars.

Frozen against ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure (run release-1.0.1)
     - Frozen
     - ECO
   * - Setup slack, worst mode and corner (``shift``, slow)
     - +0.578 ns
     - +0.557 ns
   * - Setup slack, ``func`` at slow (``spi_io[1]`` into the SPI request address)
     - +0.720 ns
     - +0.720 ns
   * - Hold slack (fast)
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
   * - Cells added, removed, moved, resized
     -
     - 830, 297, 0, 0
   * - Scan chains
     - 2354, 2355, 2354, 2355
     - 2354, 2355, 2394, 2355
   * - Coverage (lines, branches), mutants (all, control)
     - 99.4%, 98.8%; 86.7%, 80%
     - 99.4%, 98.8%; 90%, 80%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Checks passed, open
     - 28, electrical
     - 29, electrical

Differences from release 1.0
----------------------------

Every figure above equals release 1.0's: the RTL, constraints and layout scripts did not change,
and both routed DEFs are the same. What differs is what the run judged and how it ended:

- The timing models now give ``IOVDD`` 3.0, 3.3 and 3.6 V at the three corners, and ``make
  check-views`` checked that on both databases.
- The ``host`` run includes the commit during a reload, and the bench passed on both.
- The lock check compared the whole locked set, the eight-lane grade's limits included, and passed.
- The target ended with status 0 and both configurations ``SIGNOFF OPEN``. In run C of release 1.0
  the ECO's electrical item failed instead, because its pending row was missing, and the target
  ended non-zero. Run C took 5,248 s; this run's 11,365 s reflects the shared machine.
