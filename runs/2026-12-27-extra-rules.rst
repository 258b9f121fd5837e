The kit's extra rules: VDD pad straps and fill bars, three levels laid out and signed off again
=============================================================================================

Sign-off runs the kit's main DRC deck on the whole chip and leaves out the deck's extra rules on a
die of this size, as a release does above 10,000 cells. Run on pieces cut out of the GDS, the
extra rules found two faults at all three levels of commit ``ca44eb8``: the TopMetal2 strap from
each north and south VDD pad to the core ring was 60 um wide, over the 30 um that TopMetal2 may
have without slits (``Slt.c.TM2``), and the fill's own Metal1 to Metal5 bars were 0.6 um wide,
under the 1.0 um that a filler shape needs (``M1Fil.a1`` to ``M5Fil.a1``). This record holds the
check, the change, and run extra-rules, which laid out all three levels again and judged them.

The check
---------

``make drc-extra`` (``scripts/drc_tiles.py``) cuts 150 um tiles out of the GDS, each with a 20 um
margin and every cut on a whole micrometre, flattens each tile and runs the kit's DRC runner on it
with the extra rules and the main deck's grid, angle, pin and forbidden-layer tables (the main
deck's front- and back-end tables, which sign-off runs on the whole chip, and the density rules are
left out). A marker counts in the tile whose own square holds the centre of its box, so slivers
and opened rings at the cuts, which lie in the margins, don't count. Markers inside an SRAM's
outline on the SRAM's own layers are listed and not counted: on every tile over an SRAM the kit's
memory shows its Metal1 pin 1 nm off the grid (``metal1_pin_Offgrid``), as the kit's own GDS of
every SRAM does. The tiles are those that hold the place between each of the 22 supply pads (12 for
the core, 10 for the pad ring) and the core ring, the die's four corners, the core ring's four
corners, and nine points of the core: 33 tiles on the frozen chip's die, about 10% of its area. The rest of the die is not checked by the extra rules here,
except by the whole-chip run below on the frozen chip.

``make drc-extra-bad`` draws a Metal1 filler bar 0.6 um wide and a TopMetal2 square 40 um wide
beside the die's middle and runs that one tile. On the new frozen GDS it failed on both, as it
must:

.. code-block:: text

   DRC tiles: 1 tiles of about 150 um with 20 um margins cut from build/gds/wabash_corr.gds in 6 s
   DRC tiles: M1Fil.a1: 1 markers, first at (1381.500, 1380.300) um
   DRC tiles: Slt.c.TM2: 1 markers, first at (1410.000, 1410.000) um
   DRC tiles: FAIL, 2 markers in 1 tiles, 0 tiles not judged, 126 s

On the frozen GDS of run sync-reset, built again here from ``ca44eb8`` (``6_final.def`` MD5
``04c9c55f723d886c40fbd19dbc684f01``, as in that run), the 33 tiles failed on exactly the two
faults:

.. code-block:: text

   DRC tiles: not counted, inside an SRAM's outline on its own layers: 1012 markers (metal1_pin_Offgrid)
   DRC tiles: M1Fil.a1: 58795 markers, first at (106.250, 104.650) um
   DRC tiles: M2Fil.a1: 102232 markers, first at (104.950, 108.050) um
   DRC tiles: M3Fil.a1: 101014 markers, first at (106.250, 41.950) um
   DRC tiles: M4Fil.a1: 111030 markers, first at (121.450, 108.050) um
   DRC tiles: M5Fil.a1: 116035 markers, first at (106.250, 41.950) um
   DRC tiles: Slt.c.TM2: 3 markers, first at (1458.000, 313.940) um
   DRC tiles: FAIL, 489109 markers in 33 tiles, 0 tiles not judged, 1523 s

The three ``Slt.c.TM2`` markers are the straps of ``u_pad_vdd_s0``, ``u_pad_vdd_n0`` and
``u_pad_vdd_n1``. Before the script, three 150 um tiles of that GDS around (44, 59), (933, 2428)
and (1458, 312) um went through both decks in full (the runner without its density rules): they
gave the same two faults and, besides, ``Seal.n`` (the seal ring must be enclosed by an unbroken
passivation ring), which a cut through the ring always breaks; sign-off's main deck on the whole
chip has no ``Seal.n`` marker.

The change
----------

Commit ``726bbe0``:

- ``flow/pdn.tcl`` draws two TopMetal2 straps of 27 um, 6 um apart, from each north and south VDD
  pad's pin to the core ring, in place of one of 60 um. The east and west pads join the ring
  through the grid generator's own connections, which the tiles show clean.
- ``flow/gds.py`` draws its Metal1 to Metal5 fill bars 1.0 um wide and 3.0 um long (the leftover
  places get 1.0 um squares), 0.5 um apart and at least 0.45 um from wires, in place of bars
  0.6 um wide.

On the frozen chip the routed DEF differs from that of run sync-reset in the VDD straps alone: with
the lines that name VDD or hold routing left out, the two DEFs are equal, and every stage's timing
report is the same. The kit's density rules (``make gds-density``) passed on the new frozen GDS in
1,066 s.

The run
-------

In the working checkout, with ``build/`` a link to a folder under ``/var/cache``: at ``ca44eb8``
``make gds`` (the old frozen GDS above, 05:31 to 05:45 UTC); with the change, ``make gds``,
``make eco-gds`` and ``make derivative-gds`` (05:41 to 06:50), then at ``d5a8714``
``make signoff SIGNOFF_FLAGS="--record -j 10"`` from 07:08. The whole-chip run of both decks and
the old GDS's tiles ran beside it.

``make signoff`` itself ran the frozen chip's sign-off and its scripts up to the start of its reset
sweep; it was then stopped, so that the later steps could overlap, and the same steps ran by hand
in the order of its recipe: the frozen chip's reset sweep and ``make drc-extra``;
``make eco-removed`` (275 cells, the file unchanged) and ``signoff run
signoff/wabash_corr_eco.toml --record -j 10`` (08:15 to 09:43); ``make eco-checks`` from 09:34,
once the ECO's sign-off had written its extraction and drop results, beside the end of that
sign-off and the grade's; ``signoff run signoff/wabash_corr48.toml --record -j 10 --out
build/signoff/wabash_corr48`` from 09:43; and every script of ``make derivative-checks``, those
that read nothing of the grade's sign-off beside the ECO's sign-off and the rest after the grade's.
The CI run of ``d5a8714`` (clean clone, empty home folder) ran beside the frozen chip's sign-off.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen chip
     - ECO
     - Grade
   * - Synthesized cells (sign-off's count)
     - 52,158
     - 52,839
     - 50,361
   * - GDS with pad ring, seal ring and fill (s, side by side)
     - 681
     - 792
     - 892
   * - ``6_final.def`` MD5
     - ``c0241bcb9a7bf199792e362e5cbaa181``
     - ``0fffcbd88ec9cf01d8eb75e54e5797e5``
     - ``c80b040f5d6910b2910635bd21de2d25``

The ECO added 822 cells and removed 275, moved and resized none (goals 1,000, 400, 0 and 0), as on
the frozen database of run sync-reset.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Each run noted ``the kit's extra rules were not run: decks.extra_rules is false in a design of
over 10,000 cells`` and 701 ``Pad.fR`` markers where a bond pad meets its I/O cell, which it does
not count. The three sign-offs took 3,567 s, 5,251 s and 4,033 s on a loaded machine. The grade's
bench runs took 65.3 s of simulation (sign-off's note: 65 s against the advised 40 s), against
43.6 s in run sync-reset, with the tile checks and sweeps beside them.

The project's scripts:

- frozen chip: ``scan-shift``, ``xprop``, ``clock-report``, ``port-nets``, ``port-drive`` (OPEN on
  its own row, as before), ``check-views``, ``utilization``, ``strap-current``, the reset sweep
  (1,205 s with 8 jobs) and ``drc-extra`` (1,752 s with 6 jobs) passed;
- ECO: ``eco-removed`` (275 cells) and ``eco-checks`` (scan shift, four-state run, clock report,
  utilization, strap current, ECO places, equivalence of the routed ECO netlist with the patched
  RTL, views, reset sweep in 1,079 s, ``drc-extra`` in 1,031 s) passed;
- grade: every script of ``make derivative-checks`` passed (scan shift with 4 x 2,777 flops,
  four-state run, clock report with every SRAM ahead of its read registers, port nets and drive,
  views, utilization, strap current, floorplan check, reset sweep in 1,740 s, ``drc-extra`` in
  1,388 s, equivalence of the routed netlist with the RTL, power breakdown at 15.778 mW against
  sign-off's 14.68 mW, pad list equal to ``doc/pad_list_wabash_corr48.rst``).

The reset sweeps gave the ranges of run sync-reset: frozen chip and ECO whole up to 18.75 ns (slow)
and 18.80 ns (fast) with no access beyond, the grade whole up to 18.40 ns (slow) and 18.65 ns
(fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO
     - Grade
   * - Setup, slow (``func``, ``shift``)
     - +0.553, +0.562 ns
     - +0.557, +0.567 ns
     - +0.560, +0.372 ns
   * - Hold, fast
     - +0.108 ns
     - +0.065 ns
     - +0.041 ns
   * - ``make clock-report`` (extracted wires): insertion, skew
     - 2.131, 0.577 ns
     - 2.132, 0.577 ns
     - 2.260, 0.569 ns
   * - Sign-off's ``clock_latency_ns``, ``clock_skew_ns``
     - 2.075, 0.620 ns
     - 2.081, 0.619 ns
     - 2.185, 0.551 ns
   * - Power, ``workload``, typical
     - 37.05 mW
     - 37.36 mW
     - 14.68 mW
   * - Static drop (sign-off), strap current ratio (``make strap-current``)
     - 0.19%, 0.099
     - 0.19%, 0.100
     - 0.08%, 0.085
   * - Utilization (``make utilization``)
     - 56.1%
     - 56.3%
     - 55.5%
   * - ``make drc-extra``: tiles, markers counted, markers inside the SRAMs
     - 33, 0, 1,012
     - 33, 0, 1,012
     - 33, 0, 912

Every figure of the three levels equals run sync-reset's (for the ECO, that run's second
database), but the grade's bench time.

Not finished: a whole-chip run of the kit's runner with both decks (density left out) on the new
frozen GDS, with 4 workers of 4 threads at low priority, begun at 06:21. By 11:00 every table of
the main deck had ended: their only markers are 701 ``Pad.fR`` where a bond pad meets its I/O cell
and 6,156 ``metal1_pin_Offgrid`` inside the SRAMs (1,024 in the memory's own cell, 5,120 at
places inside their outlines) and in the pads' clamp cells (12), all in the kit's cells. The extra
rules had not ended after almost five hours, when the run was stopped at the end of the session. Besides,
the first trial of the tile script (three tiles of 460 um, unflattened, both decks) left one run
of the extra rules with 15 threads going for four hours until it was stopped; the runs above
shared the machine with it.
