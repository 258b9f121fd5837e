Board drivers, pad edges and the skew figure
============================================

A reading of signoff-4 left three things unexplained: the ``clk`` pad's 3.87 ns input edge, beyond
its 3.5 ns tables, the gap between sign-off's mean ``clk`` arrival and the clock report's first
stage, and sign-off's ``clock_skew_ns`` of 0.692 ns against the 0.6 ns skew target.

Board drivers
-------------

Every input was driven by ``sg13g2_buf_4``. Each port net carries the pad pin (about 0.2 pF) and
the bond pad's metal, which the router's extraction prices at 1.62 pF (1.81 pF with the slow
corner's capacitance scaling), and ``sg13g2_buf_4``'s tables end at 1.2 pF. So the driver's own
delay and the pad's input edge were both extrapolated. Of the buffers that sign-off's port rules
allow (drive 8 at most), only ``sg13g2_buf_8`` has tables to 2.4 pF. It now models the oscillator,
the front end, the host's chip select, the tester, the reset supervisor and the INS time mark, and
the SPI data lines keep the host's pad. ``make port-drive`` now checks all 26 ports both ways at
every corner (90 port directions) from port-net capacitance that ``make port-nets`` extracts from
the routed chip, and ``make port-drive-bad`` fails on ``sg13g2_buf_1`` on ``clk``.

.. code-block:: text

   slow_1p08V_125C  clk  clock  in  sg13g2_buf_8 into 2.038 pF (tables 0.001 to 2.4), edge 2.136 ns
                                    at sg13g2_IOPadIn (tables 0.12 to 3.5): ok
   slow_1p08V_125C  spi_io[0]  inout  out  sg13g2_IOPadInOut30mA into 12.185 pF (tables 1 to 10):
                                    FAIL, load outside the pad's output tables
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending

The one miss is the SPI data pads as outputs: the specification's 10 pF board load, the pad's own
pin and the bond pad's metal come to 11.8 to 12.2 pF, while the output tables of
``sg13g2_IOPadInOut30mA``, the kit's strongest bidirectional pad, end at 10 pF. It stands in
``signoff/pending`` with its figures.

Where the bond pad is counted
-----------------------------

Sign-off's extraction writes no parasitics for the 26 port nets, which the DEF carries as special
nets from the pad to the bond pad. Its timing therefore loads each port with the pad pins only,
and its ``clk`` arrival counts from the port through the board driver's small delay: a mean of
2.042 ns at the registers with ``sg13g2_buf_4``, 1.988 ns with ``sg13g2_buf_8`` (slow corner). The
router's extraction, which ``make clock-report`` and ``make port-nets`` use, counts the bond pad as
stacked plates on the port net. The clock report measures from the ``clk`` pad's own pin, as the
specification's insertion target reads (pad to every flop and SRAM clock pin), so the board's
drive stays out of that figure. The pad pin's arrival after the port fell from 2.145 ns to
1.078 ns with the new driver, and the insertion delay is now read from an edge inside the pad's
tables.

The skew figure
---------------

The figure ``clock_skew_ns`` is the largest spread of register clock arrivals in any clock, mode
and corner of sign-off's timing. On the signoff-4 layout it was ``spi_sclk`` in ``func`` at the
slow corner: from ``u_spi_slave.address[1]`` at 1.497 ns to the inverted-clock flop
``u_spi_slave.spi_io_out[1]`` at 2.189 ns, a spread of 0.692 ns. The SPI output flops take
``spi_sclk`` through an inverter, because the kit has no falling-edge flop, and that inverter is
the difference. The same flops give 0.684 ns in ``shift``, where ``clk`` reaches them through the
test clock mux. The functional ``clk`` tree spread 0.245 ns over its 8,999 register clock pins in
the same run, and the clock report, with the SRAM clock pins and on-chip variation, gave 0.508 ns.
So the core tree met its 0.6 ns target and ``clock_skew_ns`` measures the SPI domain. Its port
skew item, which judges the SPI port registers, passed (0.546 ns against 1.2 ns).

Before and after
----------------

The layout was rebuilt from synthesis with the new constraints (``build/pnr`` from commit
``8332df2``). The figures after come from ``signoff run --only slack,clocks,electrical,corners,
parasitics`` and ``make clock-report`` on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (``sg13g2_buf_4``)
     - New drivers (``sg13g2_buf_8``)
   * - ``clk`` pad input edge, slow
     - 3.87 ns (tables to 3.5)
     - 2.14 ns
   * - Setup slack (worst mode and corner)
     - +0.548 ns
     - +0.578 ns (``shift``, slow)
   * - Hold slack (fast)
     - +0.063 ns
     - +0.052 ns
   * - Sign-off ``clock_latency_ns`` (mean, from the port)
     - 2.042 ns
     - 1.988 ns
   * - Sign-off ``clock_skew_ns`` (largest spread, any clock)
     - 0.692 ns (``spi_sclk``)
     - 0.570 ns (``spi_sclk``)
   * - Clock report insertion, from the ``clk`` pad pin
     - 1.976 ns
     - 2.028 ns
   * - Clock report skew, with SRAMs and derates
     - 0.508 ns
     - 0.513 ns
   * - ``clk`` pad pin arrival after the port
     - 2.145 ns
     - 1.078 ns

The electrical item still fails on the ``spi_io`` ports alone. ``[[timing.macro_pin]]`` was tried
once more on them with signoff 1.6d and refused them again, so the ``tool:`` row stands.
