Grade power recovery: breakdown, clock gates and their layout
=============================================================

This record holds the runs that took the eight-lane grade from release 1.1's 41.01 mW on the
``workload`` run to the gated design: the breakdown of release 1.1 that chose the banks, the RTL
change, the clock tree runs that settled how the gated tree is balanced, and run grade48-power-1,
the whole sign-off of the gated grade. The frozen chip and the ECO were not touched.

.. image:: grade48_power_layout.png
   :width: 400
   :alt: the gated grade's GDS: pad ring, seal ring, six SRAMs in the corners and the routed core

Baseline breakdown
------------------

``make power-breakdown`` on release 1.1's routed grade (``6_final.def``, sha256 ``e92f438f...``)
with sign-off's typical extraction of it and the activity of the locked bench's ``workload`` run on
the release's RTL (460,739 cycles of ``clk``). Excerpt of ``report.txt``:

.. code-block:: text

   Total   41.827 mW
   Sign-off   41.007 mW for the same DEF; this breakdown differs by +0.820 mW (+2.0%)

   Group                                                  mW      %
   (a) clock tree buffers, gates and clock nets       12.251   29.3
   (b) register clock pins                            24.776   59.2
   (c) registers, data and outputs                     1.459    3.5
   (d) combinational logic                             1.186    2.8
   (e) SRAMs                                           0.740    1.8
   (f) pads                                            1.396    3.3
   (g) leakage, all cells                              0.019    0.0

   Unit                       mW      %  clk pins     regs    logic     SRAM    clock    pads
   lane 0                  1.229    2.9     0.955    0.146    0.124    0.000    0.003   0.000
   ...                                 (lanes 1 to 7 from 1.223 to 1.251)
   context port            2.359    5.6     2.289    0.002    0.002    0.065    0.000   0.000
   accumulation unit       5.072   12.1     4.778    0.019    0.013    0.259    0.000   0.000
   projection unit         1.995    4.8     1.950    0.012    0.032    0.000    0.000   0.000
   host units              5.449   13.0     5.411    0.030    0.007    0.000    0.000   0.000
   sample buffer           2.212    5.3     1.570    0.139    0.085    0.416    0.000   0.000
   time base               0.554    1.3     0.517    0.026    0.011    0.000    0.000   0.000
   block sequencer         0.403    1.0     0.388    0.009    0.006    0.000    0.000   0.000
   pad ring                1.402    3.4     0.000    0.000    0.001    0.000    0.005   1.396
   clock tree             12.222   29.2     0.000    0.000    0.000    0.000   12.221   0.000

   Bank                                            bits  clock  cycles  fraction      mW
   u_core.gen_lane[3].u_lane.dump_record        271/273    clk      40   0.00009   0.357
   u_core.u_sample_buffer.sb0_write_data             64    clk    3355   0.00728   0.153
   u_core.u_context_port.sram_write_mask             64    clk      17   0.00004   0.148
   u_core.u_host_interface.chan_aiding               64    clk       2   0.00000   0.146
   u_core.u_accumulation_unit.finished_valid         64    clk       3   0.00001   0.145

The clock took 37 of the 41.8 mW: the clock pins of registers clocked in every cycle (24.8 mW)
and the tree that drove them (12.2 mW). About 25 mW sat outside the lanes, in units whose
registers take a new value in well under 1% of the cycles. The lanes were already gated whole,
open 28.5% of the cycles, and took 1.2 mW each. The breakdown's timer first ran in the layout
tool, which gave 30.17 mW for the same inputs, 14.6 mW of flop internal power against sign-off's
25.8 mW; OpenROAD's timer, which counts the flop's default internal-power group on every clock
edge as sign-off does, runs it now (tools/README.rst).

The change
----------

``derivative/power.patch`` puts 96 new gates on the grade's RTL: five in each lane (rates, code
state, part A, chain and dump registers) and 56 in the host interface, the accumulation unit, the
context port, the projection unit and the sample buffer (the table in the plan's section on power
recovery). The locked bench passed all twelve runs on the gated RTL. Synthesis went from 61,820 cells
and 968,906 um2 of logic to 49,981 cells and 881,961 um2, with the same 11,108 flops, because the
hold multiplexers behind the gates went away.

Clock tree runs
---------------

Each line is one clock tree run from the same placement or its successor, judged by
``make clock-report`` (skew from the earliest early arrival to the latest late one, SRAM clock
pins included, limit 0.6 ns).

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Finding
   * - Gates as synthesized, one cell each
     - 2.528
     - 0.628
     - The flops span 2.33 to 2.53 ns, but the SRAMs, which the tree leads on purpose, start at
       2.142 ns; fails
   * - SRAM leaf buffers moved to later tree nets
     - 2.645
     - 0.734
     - The moved leaves loaded tree nets 300 um away and made their registers late
       (``acc_enable`` at 2.645 ns); taken back
   * - A buffer ahead of each SRAM clock pin that led its read registers by over 0.16 ns
     - 2.528
     - 0.538
     - Passes with estimated wires; routed and extracted, 0.546 ns, but ``u_ctx`` and ``u_sb0``
       came 1 and 12 ps after their first read register; fails
   * - A buffer that leaves under 0.08 ns of lead comes out again; gates whose registers spread
       over 700 um split by location (28 gates, 55 copies)
     - 2.231 (estimated), 2.110 (extracted)
     - 0.555, 0.616
     - Splitting made the gated subtrees local and cut the insertion by 0.3 ns, but three SRAMs
       kept 0.2 ns of lead; fails extracted
   * - The lower bound at 0.04 ns
     - 2.103 (extracted)
     - 0.573
     - Passes
   * - The lower bound at 0.02 ns, at most 0.12 ns of lead, four threads as ``make`` runs
     - 2.110 (extracted)
     - 0.527
     - Passes; the layout of the first whole sign-off below (``6_final.def`` ``bb8fe6b6...``)

The first split was made at the clock tree stage, after repair, and put a ninth load on a
``scan_en`` buffer net, which the tree stage's own check stopped on. The split now runs right after
the scan chains are stitched, before repair.

First whole sign-off
--------------------

``signoff run signoff/wabash_corr48.toml --record`` on that layout found two faults that the
layout's own reports had not shown, and was stopped during DRC once they were known. Until then it
passed lock, design, size, structure, placement, antenna, equiv, crossings, bench, parasitics,
corners, grid, coverage, exceptions, constrained, clocks, sdc, macros, routing, gatesim (24 of 24),
power, ir and mutants. Its power table adds up to 14.19 mW.

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 1812 s
         fail setup/func/slow_1p08V_125C: -2.1976 ns (at least 0),
         u_core.u_host_interface.u_spi_slave.request_data[23]$_DFFE_PN0P_/Q to
         u_core.u_fe_capture.sample[3]$_DFF_PN0_/SCD; 3 of 22865 endpoints miss
   FAIL  electrical   11 of 19 items passed, 1806 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst
         u_core.u_sample_buffer.sb0_address[5]$_DFF_PN0_/D 2.794 ns (at most 2.507)

The setup miss is a scan shift from an ``spi_sclk`` flop straight into an ``fe_clk`` flop (and
one back). The chains are stitched by location, and the gated grade placed the two domains' flops
side by side; in functional mode the scan data pin is still timed, and no constraint relates the
two outside clocks, so the hop is timed as a synchronous path. The stitch now puts the next
``clk`` flop of the chain between such a pair, so each hop is a crossing to or from ``clk``, which
the constraints bound. The slew miss is a long route from an ``o21ai_1`` to a sample buffer
register (188 fF), and the list of slews also showed ``u_acc``'s ``A_MEN`` at 0.653 ns against
the SRAM's 0.595 ns, since its enable net now also drives the new write and read enable gates.
The route stage of the grade now runs ``repair_design`` on the global routes as well.

The new placement changed the tree: its latency grew to 2.26 to 2.77 ns and the extracted skew
to 0.698 ns. Two more clock tree runs (an SRAM buffer kept down to 5 ps of lead, and a lead
correction on the global routes, which made ``u_acc`` earlier instead) gave 0.608 and 0.628 ns.
The global routes had put ``u_acc``'s lead 0.08 ns lower than extraction did. The route stage
now extracts the routed wires and gives an SRAM one more buffer where it still leads its read
registers by over 0.10 ns and one buffer leaves it 20 ps; here that was ``u_acc`` (0.165 ns), and
the changed nets were routed again (about 30 s). The clock report then gave 2.451 ns of insertion
and 0.574 ns of skew, with every SRAM ahead of its read registers. The frozen chip, rebuilt from
its placement with the changed scripts, and the ECO on it kept their routed DEFs' MD5s
(``56b1ad10...`` and ``4dc5d26b...``).

Run grade48-power-1
-------------------

The layout of commit ``e2b1690`` with ``make derivative-final`` at the default four threads,
``make derivative-gds``, then ``signoff run signoff/wabash_corr48.toml --record`` and the project's
scripts on the same database.

It started at 12:32 UTC and ended after 4,094 s (``6_final.def`` ``64c45ba5...``, GDS 1,344 s
before it). Sign-off ended ``SIGNOFF OPEN`` with 28 checks passed, the electrical item open on the
``spi_io`` capacitance rows alone, as in release 1.1:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2378 s
   PASS  clocks       13 of 13 items passed, 2793 s
   PASS  bench        17 of 17 items passed, 2652 s
         note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        5 of 5 items passed, 2851 s
   PASS  gatesim      24 of 24 items passed, 3372 s
   PASS  mutants      2 of 2 items passed, 3448 s
   PASS  lvs          24 of 24 items passed, 3669 s
   PASS  drc          3 of 3 items passed, 4094 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable:
   frozen, rebuilt, levels, faults, record

``--record`` rewrote the grade's rows of ``runs/signoff.csv``. The record item was not applicable
because the run wrote the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - grade48-power-1
   * - ``power_mw`` on ``workload``, typical corner (goal 36.9)
     - 41.007
     - 14.136, of which 1.400 in the pads
   * - Sign-off's clock, sequential, combinational and macro power (mW)
     - 12.01, 26.09, 0.76, 0.74
     - 5.05, 6.88, 0.79, 0.02
   * - ``cell_area_um2`` (goal 1,284,600)
     - 1,284,588
     - 1,219,582
   * - Synthesized cells, registers
     - 61,792, 11,108
     - 49,953, 11,108
   * - Setup: ``func`` slow, ``shift`` slow (ns)
     - +0.742, +0.438
     - +0.761, +0.175
   * - Hold, fast (ns)
     - +0.070
     - +0.043
   * - ``clock_latency_ns``, ``clock_skew_ns``
     - 2.239, 0.596
     - 2.354, 0.453
   * - Static drop
     - 0.20%
     - 0.08% (0.95 mV)
   * - Utilization routed
     - 56.5%
     - 55.0%
   * - Lines, branches, mutants (all, control)
     - 99.7%, 99.3%, 90%, 85%
     - 99.7%, 99.4%, 90%, 90%
   * - Bench runs' simulation time
     - 35.2 s
     - 82.4 s

The shift-mode setup fell to +0.175 ns. Correction, from run release-1.2, which built the same
DEF: this record first put that path on a scan hop, but sign-off's report gives an SPI output flop
on the falling edge of ``clk`` driving its ``spi_io`` pad against the shift SDC's output delay, the
same kind of path as release 1.1's +0.438 ns, now with a buffer of placement's slew repair between
flop and pad (runs/2026-12-25-release-1.2.rst, Differences from release-1.1). Nothing else moved by
more than the layout's own spread. The drop fell with the current.

The project's scripts on the same database (``make derivative-checks`` after the sign-off):
``scan-shift`` passed on the final netlist (4 x 2,777 flops, the SPI flops first, 159 clock gates
traced); ``xprop`` passed (0 unknown of 5,569 samples); ``clock-report`` gave 2.451 ns of insertion
and 0.574 ns of skew with every SRAM ahead of its read registers; ``port-drive`` was ``OPEN`` on its
``spi_io`` rows alone; the views check matched the views to the layout; the floorplan check held the
core to the frozen outline (51.0% at the start, 52.9% placed); the strap current check gave a worst
J/Jmax of 0.0986 (VSS, Metal1); the routed netlist was proved equal to the gated RTL
(``make derivative-equivalence-final``), as was the synthesized one; and the pad list written from
the GDS equals ``doc/pad_list_wabash_corr48.rst``. A first call of the checks ran before sign-off's
drop analysis had written its currents, so the strap current check could not run and failed; it
passed once they were there, and a second call of all the checks after the sign-off ended
with status 0.

``make power-breakdown`` on the same DEF with sign-off's typical extraction:

.. code-block:: text

   Total   15.201 mW
   Sign-off   14.136 mW for the same DEF (build/signoff/wabash_corr48/report.json); this
   breakdown differs by +1.065 mW (+7.5%)

   Group                                                  mW      %
   (a) clock tree buffers, gates and clock nets        5.136   33.8
   (b) register clock pins                             5.406   35.6
   (c) registers, data and outputs                     1.990   13.1
   (d) combinational logic                             1.238    8.1
   (e) SRAMs                                           0.017    0.1
   (f) pads                                            1.396    9.2
   (g) leakage, all cells                              0.019    0.1

It reads 7.5% over sign-off here, against 2.0% on release 1.1, most of it in the clock tree's
row: it gives every copy of a gate its RTL gate's rate, while sign-off simulates each copy.

What was not run: the frozen chip's and the ECO's sign-off (their DEFs are unchanged), the
clean-checkout ``make signoff`` of all three levels and the grade's ``--release`` run, which
release 1.2 still needs. The ``spi_io`` capacitance row was tried again on this database with the
four ports under ``[[timing.macro_pin]]`` (``--only electrical``, signoff 1.6d): "spi_io[0] matches
no macro or pad pin (INSTANCE/PIN)" after 286 s, as before.
