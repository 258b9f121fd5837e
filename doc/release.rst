Release 1.2
===========

Release 1.2 recovers power in the eight-lane grade ``wabash_corr48``: on the locked ``workload``
run at the typical corner the grade takes 14.14 mW against release 1.1's 41.01 mW, with the same
function, testbench, outline, pads and SRAM places and every timing and clock target met. The
frozen chip and the ECO stay as release 1.0.1 built them: rebuilt with this release's scripts,
their routed DEFs keep their MD5s (``56b1ad10...`` and ``4dc5d26b...``).

The code of release 1.2 is commit ``b7121ef`` (its design and scripts are those of ``e2b1690``; the
two commits between change records and documents only). Run release-1.2
(``runs/2026-12-25-release-1.2.rst``) built the frozen chip, the ECO and the grade from a clean
checkout of that commit with an empty ``build/`` and home folder, and judged all three with the
sign-off command and the project's scripts: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` ended with
status 0 after 14,501 s, each level ``SIGNOFF OPEN`` on the electrical item alone (28, 29 and
28 checks passed), and every project script passed on all three databases. The grade's routed DEF
equals that of run grade48-power-1. The grade's ``signoff run --release`` on the same checkout then
failed on that open item alone, as a release allows nothing open (29 passed, the record item among
them). No level is signed off.

Changes since 1.1
-----------------

- The grade's limits add the power workload, a power goal of at most 36.9 mW and a cell-area goal
  of at most 1,284,600 um2, and the testbench, model, cases and design description are locked as
  release 1.1 has them.
- ``make power-breakdown`` reports the grade's power on a layout, by group, unit, register bank and
  gate, from the locked ``workload`` run on the RTL, and prints sign-off's figure beside it.
- 96 clock gates in the grade's RTL (``derivative/power.patch``) on the register banks that load
  rarely, each enable the OR of the bank's load branches, with the hold multiplexers behind them
  gone, and SRAM write and read enables that rise only with the memory enable.
- The grade keeps the core of its freeze (``CORE_OUTLINE``) while its cells shrink, splits gates
  whose registers spread by location, buffers SRAM clocks that lead their read registers by too
  much, keeps scan shifts between its two outside clocks off the chains, and repairs slew once more
  on the global routes. These settings are the grade's alone.
- The specification is unchanged: nothing seen at the ports or in the registers changed, and the
  locked bench passes every run on the gated RTL and on its synthesized and routed netlists.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1)
     - Release 1.2 (run release-1.2)
   * - Power on ``workload``, typical corner (goal at most 36.9 mW)
     - 41.01 mW, of which 1.40 mW in the pad ring
     - 14.14 mW, of which 1.40 mW in the pad ring
   * - Cell area (goal at most 1,284,600 um2)
     - 1,284,588 um2
     - 1,219,582 um2
   * - Synthesized cells, registers
     - 61,792, 11,108
     - 49,953, 11,108
   * - Setup (``shift``, slow; ``func``, slow), hold (fast)
     - +0.438 ns, +0.742 ns; +0.070 ns
     - +0.175 ns, +0.761 ns; +0.043 ns
   * - ``clk`` insertion delay and skew by ``make clock-report``
     - 2.252 ns, 0.531 ns
     - 2.451 ns, 0.574 ns
   * - Static drop, strap current ratio
     - 0.20%, 0.146
     - 0.08%, 0.099
   * - Utilization at placement, routed (freeze: 53%)
     - 55.1%, 56.5%
     - 52.9%, 55.0% (51.0% at the start)
   * - Coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.3%; 90%, 85%
     - 99.7%, 99.4%; 90%, 90%
   * - Bench runs' simulation time (advice 40 s)
     - 35.2 s
     - 85.2 s
   * - Die, core, pads and SRAM places
     - 2,817 um, 2,090.40 x 2,090.34 um
     - the same (floorplan check, pad list from the GDS)

Deliverables of the grade are those listed under release 1.1, built by the same targets; its
breakdown is ``make power-breakdown`` (``build/power_breakdown/report.txt``).

Open items of release 1.2
-------------------------

The frozen chip's and the ECO's items are those of release 1.1 below, on the same databases. For
the grade:

- The ``spi_io`` capacitance items (``tool:``, tried again on the gated grade on 2026-12-25) and
  the SPI data pads beyond their output tables, as in release 1.1.
- The bench runs take 85.2 s of simulation in run release-1.2 (68.1 s in its ``--release`` run)
  against sign-off's advised 40 s, twice release 1.1's, because every clock gate costs the
  simulator a fixed time in each cycle (``bench-time``, doc/verification.rst, Bench time). Sign-off notes it and fails nothing; the
  power and area goals are met.
- Found after the release, at all three levels: the GDS breaks two of the kit's extra rules, which
  sign-off leaves out on a die of this size. Each north and south VDD pad's TopMetal2 strap to the
  core ring is 60 um wide, over the 30 um allowed without slits (``Slt.c.TM2``), and the fill's own
  Metal1 to Metal5 bars are 0.6 um wide, under the filler's 1.0 um (``M1Fil.a1`` to ``M5Fil.a1``).
  The flow after the release draws two 27 um straps and 1.0 um bars, and ``make drc-extra`` checks
  these rules on tiles of the GDS; no release carries the change yet.

Release 1.1
===========

Release 1.1 adds the eight-lane grade ``wabash_corr48`` beside release 1.0.1. The grade is the
delivered function (the frozen RTL with the late change) at eight lanes, serving channel slots 0 to
47 in the same package, with the same leads, pad cells, registers and memory windows. Its RTL is
``derivative/rtl.patch`` on the frozen RTL with ``eco/rtl.patch``, frozen at commit ``6fbff4f``.
The frozen chip and the ECO stay as release 1.0.1 built them, with the same routed DEFs.

The code of release 1.1 is commit ``c325dfb``. Run release-1.1
(``runs/2026-12-25-release-1.1.rst``) built the frozen chip, the ECO and the grade from a clean
checkout of that commit with an empty ``build/`` and home folder, and judged all three with the
sign-off command and the project's scripts: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` ended with
status 0 after 14,608 s, each level ``SIGNOFF OPEN`` on the electrical item alone (28, 29 and
28 checks passed), and every project script passed on all three databases. The three routed
DEFs equal those of run three-level-1, and the frozen chip's and the ECO's those of release 1.0.1.
``signoff run signoff/wabash_corr48.toml --release`` then failed on the open ``spi_io`` capacitance
items alone (29 checks passed, the record item among them), as a release allows nothing open. No
level is signed off.

Changes since 1.0.1
-------------------

- The eight-lane grade, its limits (with the die area goal of its outline), its sign-off
  configuration, its layout by the released chip's scripts, and ``make signoff`` judging all three
  levels.
- The testbench runs at the lane count of the design. The ``workload`` run keeps every running slot
  busy, so the released chip's power on it rose from 33.3 to 37.29 mW (run release-1.1). The
  ``host`` run commits in every SPI transaction while passes run (the grade's review, R3), and the
  ``time`` run places commits across pass boundaries from the boundary schedule (R4). A shared wait
  in the testbench cut the bench runs' simulation time by a fifth (six lanes) to a third (eight).
- The specification gives the grades, the outcome of a commit during a pass boundary and of commits
  in every SPI transaction, and the commit rate that drops no block (500,000 a second).
- Equivalence of a routed netlist is proved over a bridge netlist, in two jobs.
- The hand-off views name the shift SDC after the design, and the views check compares it. The pad
  list takes its bond pads from the GDS.

Deliverables of the grade
-------------------------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Built by
   * - GDS with pad ring, seal ring and fill
     - ``build/wabash_corr48/gds/wabash_corr48.gds``
     - ``make derivative-gds``
   * - Abstract LEF, netlist, SDC for the ``func`` and ``shift`` modes
     - ``build/wabash_corr48/views``
     - ``make derivative-views`` (after the grade's sign-off)
   * - Liberty timing model and SPEF for each corner
     - ``build/wabash_corr48/views/wabash_corr48_{slow,typ,fast}.{lib,spef}``
     - ``make derivative-views``, checked by ``make derivative-check-views``
   * - Pad list and bond diagram
     - ``doc/pad_list_wabash_corr48.rst``
     - ``make derivative-pad-list``, compared with the released chip's list
   * - Sources of the grade
     - ``derivative/rtl.patch`` on ``rtl/`` with ``eco/rtl.patch``
     - ``make derivative-src``

Open items of release 1.1
-------------------------

The same two items stand open at all three levels, each in ``signoff/pending``: sign-off's
capacitance item on ``spi_io[3:0]`` (``tool:``, with ``make port-drive`` standing in), and the SPI
data pads driving beyond their output tables. They are described under release 1.0.1 below. The
capacitance item was tried again with signoff 1.6d on the day of the run, and the configuration
still takes no port (runs/2026-12-25-release-1.1.rst).

A note that fails nothing: sign-off advises at most 40 s for the bench runs' simulation time. In
run release-1.1 the grade's runs took 35.2 s and in the CI run of ``f01f8af`` 36.7 s, but in the
grade's ``--release`` run sign-off noted 42 s, and in the CI run of ``5e436d9``, with the same
bench, 44 s (doc/verification.rst, Bench time).
The figure moves with the machine's load.

Release 1.0.1
=============

Release 1.0.1 hands over Wabash-CORR as delivered: the frozen chip with the late change (saturating
coherent sums and a sticky overflow flag per slot) applied as an ECO on its routed database. Its
code is commit ``e441a3c``, and run release-1.0.1 (``runs/2026-12-24-release-1.0.1.rst``) built and
judged it from a clean checkout of that commit. Release 1.0 was commit ``400f7c9``
(``runs/2026-12-23-release.rst``).

Changes since 1.0
-----------------

The RTL, the constraints and the layout scripts are those of release 1.0, and both databases come
out as before (the same routed DEF of the frozen chip, the same ECO).

- The timing models give ``IOVDD`` the pad ring's voltage of each corner (3.0, 3.3 and 3.6 V)
  and ``VDD`` the core's, taken from the kit's pad library of that corner. Release 1.0 gave every
  supply the core's voltage. ``make check-views`` now holds each model's supplies to its corner.
- The specification settles a commit that arrives during a reload: the 120-cycle bound holds for
  a commit that finds no reload running, a kept commit's last rate word comes within 4N + 21
  cycles, and ``TIMING_MAX`` counts each reload from its own start. The ``host`` bench run gains
  the case, as close as the SPI port allows.
- The locked limits of the eight-lane grade that follows are in ``signoff/``, so that the lock
  check compares the whole locked set. Nothing includes them in this release.
- The integration notes take every figure from run release-1.0.1 and describe the delivered
  chip's views as they are built. The release record states results in the project's words.

Deliverables
------------

Everything below is built by ``make`` from the repository. ``make signoff`` builds the frozen chip
and the ECO to GDS, runs the sign-off on both and the project's checks, and writes the views.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Built by
   * - GDS with pad ring, seal ring and fill (the ECO database)
     - ``build/eco/gds/wabash_corr.gds``
     - ``make eco-gds``
   * - Abstract LEF, netlist, SDC for the ``func`` and ``shift`` modes
     - ``build/eco/views``
     - ``make eco-views`` (after sign-off of the ECO)
   * - Liberty timing model and SPEF for each corner
     - ``build/eco/views/wabash_corr_{slow,typ,fast}.{lib,spef}``
     - ``make eco-views``, checked by ``make eco-check-views``
   * - Pad list and bond diagram
     - ``doc/pad_list.rst``
     - ``make pad-list`` (the ECO keeps every pad, which ``make eco-places`` checks)
   * - ECO script
     - ``flow/eco.tcl``, ``scripts/eco_cones.py``, ``scripts/eco_netlist.py``
     - ``make eco``
   * - Patch of the late change
     - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch``
     - ``make eco-src`` applies them to a copy
   * - Specification, plan, integration notes, verification, review
     - ``doc/interface.rst``, ``doc/plan.rst``, ``doc/integration.rst``,
       ``doc/verification.rst``, ``doc/design_review.rst``
     -

Open items
----------

The release is not signed off. Sign-off of both databases ends ``SIGNOFF OPEN`` with the rows of
``signoff/pending``, and ``signoff run --release`` fails on them, as the release run record shows.

- Sign-off's capacitance item holds the SPI data ports to the Liberty limit of the cell that
  models the host's driver (2.63 pF at the slow corner) under the specification's 10 pF board
  load. No cell of the kit takes 10 pF and the configuration cannot excuse a port, so the row
  starts with ``tool:``. ``make port-drive`` stands in for it.
- The SPI data pads, as outputs, drive 11.8 to 12.2 pF (the 10 pF board, their own pin and the
  bond pad's metal), beyond the 10 pF end of their output tables, so their delay there is
  extrapolated. The kit has no stronger bidirectional pad.
- The hand-off views carry no parasitics on the 26 nets from the pads to the bond pads, since
  sign-off's extraction leaves them out, and every corner's SPEF is one nominal extraction with
  its capacitance scaled (1.12 slow, 0.88 fast).
