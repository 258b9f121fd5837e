Core reset in step with clk: reset sweep on the routed netlist, three levels laid out and signed off again
==========================================================================================================

Run sram-reset moved the registers at the six SRAMs' inputs to a reset taken at a rising edge of
``clk``, but the registers in front of them still cleared the moment ``rst_n`` fell. On the routed
frozen chip of that run, simulated with its extracted delays, a fall of ``rst_n`` 1 to 3.4 ns
before the edge that registers a front-end word's write left ``u_sb0`` with a word that was
neither its old value nor the front end's. This record holds the new check that showed it, the
change at all three levels, and run sync-reset, which laid them out again and judged them.

The check
---------

``make reset-sweep`` (Verification, Reset sweep on the routed netlist) writes one SDF a corner from
the final database, simulates the routed netlist with the kit's cell models, lowers ``rst_n`` again
``d`` before the ``clk`` edge that registers the access under test, and compares every word of the
six SRAMs with its preset and with the reference run. ``d`` runs from -2 to 22 ns in 50 ps steps.
On the frozen chip of run sram-reset (``6_final.def`` MD5 ``053ada1091c0f523d335c01fb069f998``,
kept in a folder of its own) it failed 69 of 1,924 runs:

.. code-block:: text

   slow corner, fe_word: reference 2.9 s
     target sb0[2] <= d6f84b8ebbbdc0bd, registered at clk edge 374
             d (ns)  verdict  outcome
     -2.00 to  1.00  pass     whole write
      1.05 to  3.40  FAIL     unknown SRAM inputs; write with 1 to 33 bits cleared
                              first fault: sb0[2] = d6fx4b8ebbbdc0bd, old a05a000209b5d770, reference d6f84b8ebbbdc0bd
      3.45 to  3.75  pass     read
      3.80 to 22.00  pass     no access
   reset sweep: 69 failing runs, 556 s in all
   RESET SWEEP FAIL

.. list-table::
   :header-rows: 1

   * - Access, corner
     - Before (``053ada10...``)
     - After (``04c9c55f...``)
   * - Front-end word into ``u_sb0``, slow
     - whole below 1.05 ns; 1.05 to 3.40 ns FAIL (bits cleared or unknown); read 3.45 to 3.75 ns;
       none from 3.80 ns
     - whole to 18.75 ns, none from 18.80 ns
   * - Front-end word into ``u_sb0``, fast
     - whole below 0.40 ns; 0.40 to 1.20 ns FAIL; read 1.25 to 1.35 ns; none from 1.40 ns
     - whole to 18.80 ns, none from 18.85 ns
   * - Host context word into ``u_ctx``, slow
     - whole to 3.30 ns; 3.35 to 3.45 ns FAIL (unknown inputs at ``u_ctx``); none from 3.50 ns
     - whole to 18.75 ns, none from 18.80 ns
   * - Host context word into ``u_ctx``, fast
     - whole to 1.30 ns; 1.35 ns FAIL; none from 1.40 ns
     - whole to 18.80 ns, none from 18.85 ns
   * - Pass end (history, accumulator, lane context stores), both corners
     - 0 to 4 ns: 11 of 324 points FAIL (unknown inputs at ``u_ctx``, ``u_acc`` and ``u_hist``)
     - 0 to 9.45 ns: whole writes (``make reset-sweep-pass-end``, 5,635 s with 8 jobs)

The context write's misses are timing violations at the context port's input registers, whose
reset term then came from the asynchronous tree; the bench makes such a flop unknown. A pass-end
sweep of 0 to 4 ns on the old database failed 11 of 324 points the same way (``u_ctx`` inputs
unknown at 3.35 to 3.45 ns slow and 1.35 ns fast, ``u_acc`` at 4.00 ns slow and 1.60 ns fast,
``u_hist`` at 1.65 ns fast). The ranges
before the change lie close to those first seen with another extraction (1.00 to 3.30 ns corrupted
at the slow corner). The same fe_word and host_context sweep passed on the ECO database and on
the grade (below).

The change
----------

Commit ``0c14373``: the ``clk`` domain's reset synchronizer samples ``rst_n`` on its data input
instead of taking it as a clear, so the core reset, the crossing reset and the SPI reset all start
just after a rising edge of ``clk``, two edges after ``rst_n`` falls, and the SRAM input registers
take the reset one edge later. The front end's held word and first-word flag, which the front-end
reset cleared at any time, keep their value in operation. ``rst_n`` got a zero input delay on
``clk`` in the functional constraints, as ``ins_mark`` has, because its path into the synchronizer
was unconstrained (the placement stage's check stopped on it). Both files are outside the ECO's
and the grade's patches, so all three levels took the change.

The first layout of the frozen chip passed its sign-off (``SIGNOFF OPEN`` on the ``spi_io`` item
alone), but ``make scan-shift`` failed on its routed netlist: chain 1 shifted out X at load cycles
1,191 to 1,193, from flops that no longer had a clear in test mode. Commit ``4ae24a2`` clears the
synchronizer and the held word through the test-mode clear of ``u_test_mux`` (``rst_n`` in test
mode, high in operation), so operation is unchanged. The scan shift then passed on the placed and
the routed netlists before sign-off started. On that layout the ECO's cone prover left one bit of
the projection unit's write data undecided at 100,000 SAT conflicts; at 1,000,000 (commit
``3caf00e``) all 20,362 unlisted endpoints were proved unchanged.

The ECO's sign-off then failed the electrical item on one SRAM input besides the ``spi_io`` rows:
``u_acc`` ``A_ADDR[6]`` at 0.647 ns against the macro's 0.595 ns at the slow corner, in both modes.
The ECO's detailed route had moved the frozen net ``net3350`` (``rebuffer3350`` to that pin) from
about 220 um, mostly one TopMetal1 run, to about 930 um on Metal3 to TopMetal1 around the late
change's cells. The script's own report saw 0.585 ns there, on an extraction to which sign-off adds
12% of capacitance at the slow corner, and reported no violation. Commit ``7e8d866`` makes the ECO
script extract after its detailed route and give every SRAM input over 0.5 ns a ``sg13g2_buf_4``
beside its pin, then place that buffer alone and route the net again. On the frozen database it
buffered that one pin (6 s), with 0 routing markers, and ``signoff run --only electrical`` on the
new database failed only the ``spi_io`` rows; the slew items passed.

The run
-------

In the working checkout, with ``build/`` a link to a folder under ``/var/cache``: at ``4ae24a2``,
``make gds``, ``make derivative-gds`` and then, at ``3caf00e``, ``make eco-gds`` (13:35 to 14:06
UTC), then ``make signoff SIGNOFF_FLAGS="--record -j 10"`` from 14:44 to 17:17. The reset
sweeps of the three levels ran beside the sign-off with 4 to 8 jobs, as did the CI run of
``3b0a22c``. The ECO was built again at ``7e8d866`` (16:28 to 16:40) once its first sign-off and
scripts had ended, and judged again after the grade with ``signoff run signoff/wabash_corr_eco.toml --record -j 12``
(17:18 to 17:50) and ``make eco-checks``.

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
   * - Placement, clock tree, routing, final (s)
     - 20, 64, 36, 6
     - ECO script 107, then 95 with the SRAM input step
     - 21, 84, 69, 6
   * - GDS with pad ring, seal ring and fill (s, side by side)
     - 554
     - 569, then 585
     - 603
   * - ``6_final.def`` MD5
     - ``04c9c55f723d886c40fbd19dbc684f01``
     - ``b01ff5374e51a44329e7084b8e401703``, then ``d27b4e1c971c45e222eea76bf30e1701``
     - ``4836fcdcd445b5942cf686b4dca8bec5``

The ECO added 821 cells and removed 275 on the first database, 822 and 275 on the second; it moved
and resized none (goals 1,000, 400, 0 and 0). The chains hold 2,354, 2,355, 2,354 and 2,355 flops
in the frozen chip and 4 x 2,777 in the grade.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN wabash_corr (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL wabash_corr_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_acc.u_ram/A_ADDR[6] 0.6468 ns (at most 0.5952)
   SIGNOFF OPEN wabash_corr48 (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN wabash_corr_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The last line is the ECO's second database, with the SRAM input buffer.

The project's scripts after each sign-off:

- frozen chip: ``scan-shift``, ``xprop``, ``clock-report``, ``port-nets``, ``port-drive`` (OPEN on
  its own row, as before), ``check-views``, ``utilization`` and ``strap-current`` passed;
- ECO, first database: ``eco-removed`` (275 cells) and ``eco-checks`` (scan shift, four-state run,
  clock report, utilization, strap current, ECO places, equivalence of the routed ECO netlist with
  the patched RTL, views) passed;
- ECO, second database: ``eco-removed`` (275 cells) and ``eco-checks``, now with the reset sweep,
  passed, the sweep with all 1,924 points whole up to 18.75 ns (slow) and 18.80 ns (fast) and none
  beyond (518 s with 8 jobs);
- grade: every script of ``derivative-checks`` passed (scan shift, four-state run, clock report with
  every SRAM ahead of its read registers, port nets and drive, views, utilization, strap current,
  floorplan check, equivalence of the routed netlist with the RTL, power breakdown at 15.778 mW
  against sign-off's 14.68 mW, pad list).

The reset sweep (``make reset-sweep`` with each level's folder) ran beside the sign-off on the same
three databases and passed every point: frozen chip and ECO whole up to 18.75 ns (slow) and
18.80 ns (fast), none beyond; grade whole up to 18.40 ns (slow) and 18.65 ns (fast). After the
run, ``make derivative-check-reset-sweep`` (commit ``74dbf0b``) gave the grade's same ranges in
539 s. The pass-end sweep ran on the frozen chip alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO, second database (first where it differs)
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
   * - Static IR drop
     - 0.19% (2.25 mV)
     - 0.19% (2.28 mV)
     - 0.08% (0.96 mV)
   * - Strap current, worst J/Jmax
     - 0.099 (VSS, Metal1)
     - 0.100 (VSS, Metal1)
     - 0.085 (VSS, Metal1)
   * - Utilization, routed
     - 56.1%
     - 56.3%
     - 55.5% (51.1% at the start)
   * - Cell area
     - 1,091,548 um2
     - 1,098,285 um2 (1,098,271 um2)
     - 1,238,199 um2
   * - Coverage (lines, branches); mutants (all, control)
     - 99.7%, 99.3%; 86.7%, 80%
     - 99.7%, 99.3%; 90%, 85%
     - 99.7%, 99.4%; 90%, 90%
   * - Bench runs' simulation time
     - 16.6 s
     - 16.1 s (18.8 s)
     - 43.6 s (noted over 40 s)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Every other figure of the ECO's two databases agreed to the digits shown. ``--record`` rewrote
``runs/signoff.csv`` with these runs' figures, the ECO's from its second database.

The frozen chip's insertion delay rose by 0.2 ns against run sram-reset and its skew came within
23 ps of the 0.6 ns limit; the cause was not traced in this run.

Before the run, ``signoff run`` with a configuration that adds the four ``spi_io`` ports to
``[[timing.macro_pin]]`` and ``--only electrical``, on the first layout of the frozen chip from
``0c14373``, was refused again after 92 s: "spi_io[0] matches no macro or pad pin (INSTANCE/PIN)".

Not run or not checked: the pass-end sweep on the ECO and the grade, and on the frozen chip beyond
one period; the reset sweep's delays come from the flow's own extraction, not sign-off's.
