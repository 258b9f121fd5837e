Second whole sign-off
=====================

The second whole run used the committed configuration with the macro pins, the retimed registers
and the eleven bench runs, on the same routed database as signoff-1 and a GDS with more metal fill.
It took 23 minutes.

.. code-block:: text

   PASS  coverage     lines 99.246 % (at least 90), branches 98.621 % (at least 90)
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 80 %, 16 of 20
   PASS  gatesim      every run on the synthesized and the final netlist, from three random
                      starts and from all ones
   PASS  rtl          9316 of 9441 registers' next states proved equal to the RTL, the retimed
                      ones over random runs
   PASS  slack        setup 0.54753 ns, spi_io[3] to u_spi_slave.request_address[3]
   PASS  ir           drop/VDD 0.16983 % (at most 3), 2.04 mV
   PASS  lvs          26 of 26 items passed
   FAIL  drc          rule/M2Fil.h 7, rule/M3Fil.h 5, AFil.c 2, AFil.c1 4, GFil.d 4
   FAIL  electrical   capacitance: 8 pins over; worst spi_io[0] 1.039e+04 fF (at most 2628)
   ERROR record       runs/signoff.csv has no row for wabash_corr

Every check but drc, electrical and record passed. Against signoff-1 the added fill cleared
Metal4 and Metal5 density and left Metal2 and Metal3 under 25% in 12 windows over the logic; the
fill spacing to the seal ring at two corners is unchanged. The electrical misses are the
specification's 10 pF on the bidirectional SPI pins, charged to the driving cell that the
constraints give the host. Each miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - DRC markers
     - 53
     - 22
   * - Electrical items failing
     - 12 (pad slew and load)
     - 6 (``spi_io`` driver load)
   * - Mutants caught, all and control
     - not run
     - 26 of 30, 16 of 20
   * - Line and branch coverage
     - not run
     - 99.2%, 98.6%
   * - Setup, hold slack
     - +0.548, +0.065 ns
     - +0.548, +0.065 ns
   * - ``clk`` latency and skew as sign-off measures them, with derates
     - 2.04, 0.69 ns
     - 2.04, 0.69 ns

The clock figures differ from ``make clock-report`` (2.087 and 0.375 ns), which measures from the
clock pad's pin without derates. With the 5% early and late derates the skew is over the
specification's 0.6 ns, and ``signoff/pending`` lists it.

A third whole run with ``--record`` on the same layout wrote ``runs/signoff.csv``. It ended with
27 checks passed, drc and electrical open as listed, and record failing only because its pending
row then had nothing under it, so the row was removed:

.. code-block:: text

   OPEN  drc          3 of 8 items passed, 1214 s
   PASS  lvs          26 of 26 items passed, 1550 s
   FAIL  record       fail pending/*: nothing fails under the pending row wabash_corr:record
   SIGNOFF FAIL wabash_corr (not signed off): 27 passed; failed: record; open: drc, electrical
