Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) in the
``func`` mode with 5% derates; before the clock tree the clocks are ideal. Each run's record says
what it found and what changed after it. ``layout.png`` is the GDS picture of the ECO chip as
delivered (``make eco-gds``), scaled by ``make runs/layout.png``; ``place.png`` is the placement
picture that ``make picture`` draws, committed with the first run records. ``grade48_power_layout.png``
is the gated grade's GDS picture (``make runs/grade48_power_layout.png``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `size <2026-12-23-size.rst>`_
     - ``66c1d63``
     - synthesis at 6 to 9 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 826,194 at 6 lanes
   * - `place-1 <2026-12-23-place.rst>`_
     - ``66c1d63``, 8 lanes
     - placement
     - -5.144
     - -34.4
     - -0.66
     - not routed
     - not routed
     - 1,124,179
   * - `place-2 <2026-12-23-place.rst>`_
     - ``802f11e``, 6 lanes
     - placement
     - -0.901 (SPI inputs), +0.43 (``clk`` to ``clk``)
     - -13.38
     - -0.658
     - not routed
     - not routed
     - 1,035,598
   * - `signoff-1 <2026-12-23-signoff-1.rst>`_
     - ``96f58e6``, 6 lanes
     - routed, GDS, whole sign-off
     - +0.548
     - 0
     - +0.065
     - 0 after detailed routing
     - 53 (fill and density)
     - 1,090,099
   * - `signoff-2 <2026-12-23-signoff-2.rst>`_
     - ``979dca1``, 6 lanes
     - routed, GDS, whole sign-off
     - +0.548
     - 0
     - +0.065
     - 0 after detailed routing
     - 22 (fill and density)
     - 1,090,099
   * - signoff-3 (recorded)
     - ``7d9ad51`` configuration, same layout as signoff-2
     - routed, GDS, whole sign-off with ``--record``
     - +0.548
     - 0
     - +0.065
     - 0 after detailed routing
     - 22 (fill and density)
     - 1,090,099
   * - `signoff-4 <2026-12-23-signoff-4.rst>`_
     - ``7f61a20``, layout stages of ``d867a1b``
     - ``make signoff`` from a clean checkout: GDS, whole sign-off and the project's scripts
     - +0.548
     - 0
     - +0.063
     - 0 after detailed routing
     - 0
     - 1,092,164
   * - `drivers <2026-12-23-drivers.rst>`_
     - ``8332df2``
     - layout rebuilt with the new board drivers; sign-off's slack, clocks, electrical, corners
       and parasitics
     - +0.720
     - 0
     - +0.052
     - 0 after detailed routing
     - not run
     - 1,090,950
   * - `release-1.0 frozen <2026-12-23-release.rst>`_ (run A)
     - ``fe0591b``
     - ``make signoff`` from a clean checkout, frozen chip: GDS, whole sign-off, scripts
     - +0.720
     - 0
     - +0.052
     - 0 after detailed routing
     - 0
     - 1,090,950
   * - `release-1.0 ECO <2026-12-23-release.rst>`_ (run B)
     - ``400f7c9``
     - ECO on the frozen routed chip in the working copy: GDS, whole sign-off with
       ``--release``, the ECO's checks
     - +0.720
     - 0
     - +0.051
     - 0 after detailed routing
     - 0
     - 1,097,645
   * - `grade48 synthesis <2026-12-24-grade48-synthesis.rst>`_
     - ``6fbff4f``, 8 lanes
     - synthesis of the eight-lane grade
     - -1.236 (ideal clocks, estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 968,906 logic
   * - `grade48 place <2026-12-24-grade48-place.rst>`_
     - ``c1e4375``, 8 lanes
     - placement and clock tree, lanes in strips and placed freely
     - +0.841 free, -1.535 strips (``clk``, placement); +0.748 free after the tree
     - 0 (``clk``)
     - +0.100 free (fast, after the tree)
     - not routed
     - not routed
     - 1,224,349 free
   * - `release-1.0.1 frozen <2026-12-24-release-1.0.1.rst>`_
     - ``e441a3c``
     - ``make signoff`` from a clean checkout, frozen chip: GDS, whole sign-off, scripts; then
       ``--release``
     - +0.578 (``shift``), +0.720 (``func``)
     - 0
     - +0.052
     - 0 after detailed routing
     - 0
     - 1,090,950
   * - `release-1.0.1 ECO <2026-12-24-release-1.0.1.rst>`_
     - ``e441a3c``
     - the same run, ECO: GDS, whole sign-off, the ECO's checks; then ``--release``
     - +0.557 (``shift``), +0.720 (``func``)
     - 0
     - +0.051
     - 0 after detailed routing
     - 0
     - 1,097,645
   * - `grade48 pass 1 <2026-12-24-grade48-pass1.rst>`_
     - ``dac2880``, 8 lanes
     - the grade's layout to GDS, the project's scripts, sign-off's slack, electrical, clocks, IR
       and power
     - +0.438 (``shift``), +0.742 (``func``)
     - 0
     - +0.070
     - 0 after detailed routing
     - 0 router markers
     - 1,284,588
   * - `grade48 equivalence <2026-12-24-grade48-equivalence.rst>`_
     - ``1012023``, 8 lanes
     - proof of the routed netlists of the grade, the released chip and the ECO over a bridge
       netlist; the grade's proved in 272 s (undecided after 3,600 s before)
     - n/a (databases of grade48 pass 1 and release-1.0.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `three-level-1 <2026-12-24-three-level.rst>`_
     - ``8a6c5bb``, 6 lanes and 8 lanes
     - ``make signoff`` of the frozen chip, the ECO and the grade from a clean checkout: all three
       ``SIGNOFF OPEN`` on the ``spi_io`` rows alone, every script passing, status 0 after 15,969 s
     - +0.578 / +0.557 / +0.438 (``shift``)
     - 0
     - +0.052 / +0.051 / +0.070
     - 0 after detailed routing
     - 0 router markers
     - as release-1.0.1 and grade48 pass 1 (same DEFs)
   * - `grade48-closure-1 <2026-12-24-grade48-closure.rst>`_
     - ``97f8c9a``, 8 lanes (scripts at ``f109fc9``)
     - whole sign-off of the grade with its die area goal: ``SIGNOFF OPEN`` on the ``spi_io`` row
       alone, 29 passed, goal met (7,935,489 um2); every project script passing with the new views
       targets
     - +0.438 (``shift``), +0.742 (``func``)
     - 0
     - +0.070
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers
     - 1,284,588
   * - `release-1.1 <2026-12-25-release-1.1.rst>`_
     - ``c325dfb``, 6 lanes and 8 lanes
     - ``make signoff`` of the frozen chip, the ECO and the grade from a clean checkout of release
       1.1: all three ``SIGNOFF OPEN`` on the ``spi_io`` rows alone (28, 29 and 28 passed), every
       script passing, status 0 after 14,608 s; then the grade's ``--release``: ``SIGNOFF FAIL`` on
       the ``spi_io`` items alone, 29 passed, record passed
     - +0.578 / +0.557 / +0.438 (``shift``)
     - 0
     - +0.052 / +0.051 / +0.070
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers
     - 1,090,950 / 1,097,645 / 1,284,588 (same DEFs as three-level-1)
   * - `grade48-power clock tree runs <2026-12-25-grade48-power.rst>`_
     - ``687fd47`` to ``e2b1690``, 8 lanes, gated
     - clock tree and routing of the gated grade, six trees judged by ``make clock-report``: skew
       0.628, 0.734, 0.538 (0.546 routed), 0.616 routed, 0.573 routed, 0.527 routed ns; the last
       one's whole sign-off stopped on a scan hop between ``fe_clk`` and ``spi_sclk`` (setup
       -2.198) and three slews over; fixed in the stitch and the route stage
     - -2.198 (scan hop)
     - -6.436
     - passed (figure not kept: the run was stopped)
     - 0 after detailed routing
     - 0 router markers
     - 1,219,582 to 1,220,215
   * - `grade48-power-1 <2026-12-25-grade48-power.rst>`_
     - ``e2b1690``, 8 lanes, gated
     - whole sign-off of the gated grade with ``--record``: ``SIGNOFF OPEN`` on the ``spi_io`` rows
       alone, 28 passed, power 14.14 mW and cell area 1,219,582 um2 within their goals; every
       project script passing; bench 82.4 s over the advised 40 s
     - +0.175 (``shift``), +0.761 (``func``)
     - 0
     - +0.043
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers
     - 1,219,582
   * - `release-1.2 <2026-12-25-release-1.2.rst>`_
     - ``b7121ef``, 6 lanes and 8 lanes, gated
     - ``make signoff`` of the frozen chip, the ECO and the gated grade from a clean checkout of
       release 1.2: all three ``SIGNOFF OPEN`` on the ``spi_io`` rows alone (28, 29 and 28
       passed), every script passing, status 0 after 14,501 s, the same three DEFs as release-1.1
       (frozen chip, ECO) and grade48-power-1 (grade); grade power 14.14 mW, cell area
       1,219,582 um2; then the grade's ``--release``: ``SIGNOFF FAIL`` on the ``spi_io`` items alone, 29 passed,
       record passed
     - +0.578 / +0.557 / +0.175 (``shift``)
     - 0
     - +0.052 / +0.051 / +0.043
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers
     - 1,090,950 / 1,097,645 / 1,219,582
   * - `sram-reset <2026-12-26-sram-reset.rst>`_
     - ``b78c986`` (frozen chip, ECO), ``b9e7634`` (grade)
     - the SRAM input registers' reset at a clock edge at all three levels: new layouts, GDS, whole
       sign-off of each with the scripts: all three ``SIGNOFF OPEN`` on the ``spi_io`` rows alone
       (28, 29 and 28 passed) and every script passing, after the grade's Metal1 fill in filler
       cells and its SRAM clock steps in the tree stage (skew 0.611 to 0.589 ns); grade power
       15.01 mW
     - +0.524 / +0.528 / +0.263 (``shift``)
     - 0
     - +0.065 / +0.065 / +0.073
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers (grade after the fill's mend)
     - 1,084,378 / 1,090,681 / 1,228,142
   * - `sync-reset <2026-12-26-sync-reset.rst>`_
     - ``4ae24a2`` (RTL), ``3caf00e`` (flow), ``7e8d866`` (ECO's second database)
     - the core reset asserted in step with ``clk`` at all three levels and the reset sweep on the
       routed netlist (69 of 1,924 points failing on the old frozen chip, none on the new layouts):
       new layouts, GDS, whole sign-off of each with the scripts; frozen chip and grade
       ``SIGNOFF OPEN`` on the ``spi_io`` rows alone (28 passed), ECO's first database
       ``SIGNOFF FAIL`` on one SRAM input's slew, mended by a buffer in the ECO script, and its second
       database ``SIGNOFF OPEN`` on the ``spi_io`` rows alone (29 passed)
     - +0.553 / +0.557 / +0.372 (``shift``)
     - 0
     - +0.108 / +0.065 / +0.041
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers
     - 1,091,548 / 1,098,271 / 1,238,199
   * - `extra-rules <2026-12-27-extra-rules.rst>`_
     - ``726bbe0`` (flow), ``d5a8714`` (checks)
     - the kit's extra DRC rules on tiles of the GDS (``make drc-extra``): the old frozen GDS failed on
       ``M1Fil.a1`` to ``M5Fil.a1`` (0.6 um fill bars) and ``Slt.c.TM2`` (60 um VDD pad straps);
       two 27 um straps and 1.0 um bars at all three levels, new GDS, whole sign-off of each with the
       scripts: all three ``SIGNOFF OPEN`` on the ``spi_io`` rows alone (28, 29 and 28 passed), every
       script passing, no extra-rule marker on the sampled tiles
     - +0.553 / +0.557 / +0.372 (``shift``)
     - 0
     - +0.108 / +0.065 / +0.041
     - 0 after detailed routing
     - 0 router markers, 0 DRC markers (main deck), 0 extra-rule markers on 33 tiles a level
     - 1,091,548 / 1,098,285 / 1,238,199
