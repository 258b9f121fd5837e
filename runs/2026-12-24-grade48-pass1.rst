Eight-lane grade: first full pass
=================================

The grade's first full pass from its RTL to GDS and through the whole sign-off, at ``dac2880`` (the
grade's sources of ``4ed40c3``, RTL of ``6fbff4f``), with the released chip's stage scripts and
the floorplan chosen in the placement run. Every stage ran once, with no change between them.

.. image:: grade48_layout.png
   :width: 300
   :alt: the grade's GDS: the same pad ring and SRAM corners on a 2,817 um die

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 56.5% of the core with the macros after repair; ``clk`` worst slack +0.841 ns at the slow
       corner with ideal clocks
   * - Clock tree
     - setup +0.748 ns (slow), hold +0.100 ns (fast); ``clk`` latency 1.971 to 2.532 ns
   * - Global and detailed routing
     - no overflow on any layer (13.1% of the tracks used, Metal2 28.8%), 0 violations after
       detailed routing, antenna repair to 0 net and 0 pin violations
   * - Final
     - setup +0.668 ns (slow), hold +0.082 ns (fast); ``shift`` +0.514 ns (slow); 0 routing
       markers
   * - GDS
     - pad ring, seal ring and fill, 2,817 um square

The stage times on the shared machine were 60 s for placement, 254 s for the tree, 108 s for
routing and 14 s for the final stage, and the GDS took about 25 minutes, most of it in the fill.

Project scripts
---------------

.. code-block:: text

   chain 0: length 2777 ...  chain 3: length 2777        SCAN SHIFT PASS
   scan-shift: PASS on build/wabash_corr48/pnr/6_final.v
   xprop: PASS
   Clock report: clk, slow corner, extracted wires, 10695 sinks, from the pad pin (1.078 ns after the port)
     insertion delay 2.252 ns (limit 3.5), skew 0.531 ns (limit 0.6)
   Clock report: PASS
   utilization 56.5 % of the core, cells alone 40.3 % of the core outside the macros
   PASS 4 chains of balanced length (2777, 2777, 2777, 2777)
   Floorplan check: all targets met

The port-net, port-drive, views and strap-current scripts read sign-off's extraction and IR
currents, here those of the partial sign-off below:

.. code-block:: text

   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   PASS Liberty slow supplies at the slow pad library's voltages: IOVDD 3 V, IOVSS 0 V, VDD 1.08 V, VSS 0 V
   Views check: the views match the layout
   strap current: PASS worst J/Jmax 0.1463 (VSS Metal1)

The grade's port nets carry the same capacitance as the released chip's (1.43 to 1.81 pF), so the
SPI rows of ``signoff/pending`` hold for it with the same figures.

Equivalence
-----------

``make derivative-equivalence-final`` ran out of its budget of 3,600 s without an answer: 61
compare points were still open, no difference had been found, and 16 register bits of the RTL
(bits 265 and 266 of one register in each lane) were reported dead, with no partner in the
netlist. The released chip's placed netlist is proved in seconds with the same job, so the proof of
the grade needs more than a longer budget: hints from synthesis, or a proof unit by unit. It stands
in ``signoff/pending``. Sign-off's own equivalence item is in the sign-off report below. (Later:
the project's rule now proves it over a bridge netlist, ``runs/2026-12-24-grade48-equivalence.rst``.)

Sign-off
--------

While the release runs held the machine's one whole sign-off, ``signoff run
signoff/wabash_corr48.toml --only slack,electrical,clocks,ir,power`` judged the routed grade:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 1403 s
   PASS  slack        39 of 39 items passed, 1405 s
   PASS  power        5 of 5 items passed, 1500 s
   PASS  clocks       13 of 13 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1948 s
   SIGNOFF PARTIAL wabash_corr48 (not signed off): 4 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wabash_corr48``
     - Released chip (ECO, release-1.0.1)
   * - Setup slack, worst (``shift``, slow); ``func`` at slow
     - +0.438 ns; +0.742 ns
     - +0.557 ns; +0.720 ns
   * - Hold slack (fast)
     - +0.070 ns
     - +0.051 ns
   * - ``clk`` insertion and skew from the pad pin (``make clock-report``)
     - 2.252 ns, 0.531 ns
     - 2.041 ns, 0.522 ns
   * - Sign-off ``clock_skew_ns``
     - 0.596 ns
     - 0.569 ns
   * - Static IR drop, worst rail
     - 0.202%
     - 0.167%
   * - Power, ``workload``, typical
     - 41.0 mW
     - 33.3 mW
   * - Utilization, routed
     - 56.5%
     - 56.3%
   * - Scan chains
     - 4 x 2,777
     - 2,354 to 2,394

The electrical item is open on the ``spi_io`` capacitance items alone, under the grade's own
``tool:`` row.

The whole sign-off, ``signoff run signoff/wabash_corr48.toml -j 14`` after the release runs,
took 4,540 s and ended ``SIGNOFF FAIL``: 28 checks passed (equiv, DRC and LVS among them),
electrical open on the ``spi_io`` row, and the record item failed because ``runs/signoff.csv`` has
no row of the grade yet; a run with ``--record`` writes it.
