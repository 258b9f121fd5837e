Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit ``7f61a20`` with an empty ``build/``: synthesis,
floorplan, grid, placement with scan, clock trees, routing, the final stage, GDS with seal ring and
fill, ``signoff run signoff/wabash_corr.toml`` on every check, mode and corner, and the project's
own scripts. It took 1,904 s on four threads a tool and exited 0.

.. image:: layout.png
   :width: 400
   :alt: the chip's GDS: pad ring, seal ring, six SRAMs and the routed core

The layout stages wrote the same DEF as the working copy's build of ``d867a1b`` (equal after the
header lines), so the layout is the one that the partial run below judged.

Before it: DRC and electrical on the new fill
---------------------------------------------

``signoff run --only drc,electrical`` on the GDS of ``d867a1b``, whose fill bars follow each
layer's preferred direction and keep clear of the seal ring, found no marker outside the kit's
black boxes; the five fill rows of ``signoff/pending`` (22 markers in signoff-2) had nothing left
under them and were removed. The electrical item still failed on ``spi_io`` alone:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF (at most 2628)
   fail capacitance/func/fast_1p32V_m40C: 8 pins over; worst spi_io[0] 1.036e+04 fF (at most 9694)

The timer's report lists the ports ``spi_io[0]`` to ``spi_io[3]``, held to the Liberty limit of
``sg13g2_IOPadOut30mA``, the cell that the constraints give the host's driver on the board. No
kit cell takes 10 pF, and ``[[timing.macro_pin]]``, which excuses the pads' own board-side pins,
refused the ports in a trial configuration (``spi_io[0] matches no macro or pad pin (INSTANCE/PIN)``).
The row now starts with ``tool:``, and ``make port-drive`` stands in: at each corner the load
(10.37 pF with the pad) lies within the driver's tables (to 30 pF) and the driver's edge (2.60 ns
slow, 1.70 typical, 1.24 fast) within the pad's input tables (to 3.5 ns).

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  electrical   13 of 19 items passed
   PASS  drc          3 of 3 items passed, 1285 s
   PASS  lvs          26 of 26 items passed, 1167 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN wabash_corr (not signed off): 29 passed; open: electrical;
     not applicable: frozen, rebuilt, levels, faults

The project's scripts, in the same run:

.. code-block:: text

   scan-shift: PASS on build/pnr/6_final.v   (chains of 2354, 2355, 2354 and 2355 flops)
   xprop: 5569 samples of irq, pps, scan_out and spi_io from 40.0 ns, 0 unknown
   Clock report: clk, slow corner, extracted wires, 9005 sinks
     insertion delay 1.976 ns (limit 3.5), skew 0.508 ns (limit 0.6)   PASS
   Port drive: PASS
   Views check: the views match the layout
   utilization 56.2 % of the core, cells alone 38.1 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1288 (VSS Metal1)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-4
   * - Setup, hold slack
     - +0.548, +0.065 ns
     - +0.548, +0.063 ns
   * - DRC markers
     - 22
     - 0
   * - Electrical items failing
     - 6 (``spi_io`` driver load)
     - 6 (``spi_io`` driver load, a ``tool:`` row)
   * - IR drop, VDD
     - 0.17%
     - 0.17%
   * - Power on the workload, typical corner
     - 32.9 mW
     - 32.9 mW
   * - ``clk`` latency and skew as sign-off measures them
     - 2.04, 0.69 ns
     - 2.04, 0.69 ns
   * - ``clk`` insertion and skew by ``make clock-report``
     - 2.087, 0.375 ns (tree stage, no derates)
     - 1.976, 0.508 ns (final layout, extracted wires, derates)

The clock report counts the pins that ``clk`` alone reaches in the functional mode: every flop of
the core and the six SRAMs. Sign-off's ``clock_skew_ns`` figure, which it holds to no limit, is
larger. Its cause was not traced in full: in the shift mode ``clk`` also reaches the SPI flops
through the test clock mux, and their port-register arrival there reads 2.563 ns against a mean of
2.042 ns (``clocks`` check), which is about what the figure's 0.692 ns needs.

The clock report prints the pad pin's arrival, 2.145 ns after the port with extracted wires against
0.297 ns with placement estimates. The extraction gives the ``clk`` port's net 1.62 pF of wire, the
bond pad's metal included, and the SDC's driving cell (``sg13g2_buf_4``) then gives the pad pin a
3.87 ns edge, beyond the 3.5 ns of the pad's input tables, so the pad's own delay is extrapolated.
Insertion delay counts from the pad pin and includes that delay, so the figure errs on the long
side; skew is not affected, since every sink shares the pad. Sign-off's mean arrival from the port,
2.04 ns, suggests that its extraction does not load the port with the bond pad's metal; that was
not traced.
