Closure of the eight-lane grade
===============================

Run grade48-closure-1 judged the grade's routed database against its limits with the outline goal
of its freeze (``die_area_um2`` at most 7,935,500 um2), and ran the project's scripts on it with the
new hand-off view targets. It decides what closure of the grade still needs before release 1.1.

The run
-------

In a checkout of ``97f8c9a`` whose ``build/`` was kept from earlier sessions, ``make -j 3 gds eco-gds
derivative-gds`` rebuilt all three levels from synthesis on, because a fresh checkout gives every
source a new date. The three routed DEFs came out as in run three-level-1:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def`` MD5
   * - Frozen chip
     - ``56b1ad103f0853e460a6ea1eee04b3c8``
   * - ECO
     - ``4dc5d26b24404cfa0ca62a81b89bef41``
   * - Grade
     - ``aa6bd8f352fb7558f775484f9ec61b45``

``signoff run signoff/wabash_corr48.toml`` then ran every check on the grade (4,890 s), and
``make derivative-checks`` ran the project's scripts at ``f109fc9``, whose bench has the new runs.
The sign-off's function checks (bench, coverage, mutants, gate-level simulation) ran on the bench
of ``97f8c9a``, before the new ``host`` and ``time`` runs and before the shared wait.

Sign-off
--------

.. code-block:: text

   PASS  size         2 of 2 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 1202 s
   OPEN  electrical   13 of 19 items passed, 1391 s
     fail capacitance/func/slow_1p08V_125C: 8 pins over; worst spi_io[0] 1.039e+04 fF (at most 2628)
   PASS  slack        39 of 39 items passed, 1399 s
   PASS  clocks       13 of 13 items passed, 1834 s
   PASS  bench        17 of 17 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 3164 s
   PASS  ir           2 of 2 items passed, 3188 s
   PASS  rtl          7 of 7 items passed, 3593 s
   PASS  lvs          24 of 24 items passed, 4803 s
   PASS  drc          3 of 3 items passed, 4890 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN wabash_corr48 (not signed off): 29 passed; open: electrical; not applicable:
     frozen, rebuilt, levels, faults

The die is 2,817 x 2,817 um, 7,935,489 um2 against the goal of 7,935,500, so the outline holds.
The record item passed its 18 items against the figures that run three-level-1 wrote to
``runs/signoff.csv``. The only open item is the capacitance of ``spi_io[3:0]``, which stands under
its ``tool:`` row of ``signoff/pending``. No other check fails, so closure of the grade needs no
change to its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, grade48-closure-1
   * - Setup slack, slow (``shift``, ``func``)
     - +0.438 ns, +0.742 ns
   * - Hold slack, fast
     - +0.070 ns
   * - ``clock_skew_ns``, ``clock_latency_ns``
     - 0.596 ns, 2.239 ns
   * - Power on ``workload``, typical (pad ring)
     - 41.0 mW (1.40 mW)
   * - Static drop, worst rail
     - 0.20%, 2.42 mV
   * - Synthesized cells, utilization
     - 61,792, 56.5%
   * - Lines, branches, mutants (all, control)
     - 99.4%, 98.8%, 90%, 85%
   * - Router markers, DRC markers
     - 0, 0

Project scripts
---------------

.. code-block:: text

   scan-shift: PASS on build/wabash_corr48/pnr/6_final.v
   xprop: PASS
   insertion delay 2.252 ns (limit 3.5), skew 0.531 ns (limit 0.6)
   Port drive: OPEN, 12 of 90 outside the tables, each under a row of signoff/pending
   PASS hand-off SDC build/wabash_corr48/views/wabash_corr48_shift.sdc equals constraints/shift.sdc
   Views check: the views match the layout
   utilization 56.5 % of the core, cells alone 40.3 % of the core outside the macros
   strap current: PASS worst J/Jmax 0.1463 (VSS Metal1)
   Floorplan check: all targets met
   rtl: ... Verdict: EQUIVALENT (exit 0) ...    netlist: ... Verdict: EQUIVALENT (exit 0) ...
   derivative-checks: status 0

The views now name the shift SDC after the design and the check holds it to the committed file.
``make check-views-bad`` then ran on the released chip's views and failed on each broken input as
it must, the functional SDC in place of the shift SDC included. It rebuilt the released layout from
synthesis first, since the bench runs listed in ``design.json`` had changed, and the routed DEF came
out the same (``56b1ad10...``).

Pad list
--------

``make derivative-pad-list`` wrote ``doc/pad_list_wabash_corr48.rst`` from the grade's GDS and
DEF and compared it with the released list:

.. code-block:: text

   pad_list: against doc/pad_list.rst: lead, signal, side and pad cell equal at 48 of 48 leads
   pad_list: against doc/pad_list.rst: bond pad centres differ at 48 of 48 leads (die 2817 um against 2741 um)

The released list, written again from the released chip's GDS, equals the one written from its DEF
before. ``make pad-list-bad`` shows the comparison failing on two swapped signals.

Bench time
----------

Sign-off's bench runs at ``f109fc9``, with the cases for R3 and R4 and the shared wait, took 29.1 s
at six lanes and 44.6 s at eight on a busy machine, with the note "the runs took 45 s in all; over
40 s makes gatesim and mutants slow" for the grade (doc/verification.rst, Bench time).

Capacitance row
---------------

The ``tool:`` row was tried once more on the released chip with the pattern ``spi_io*`` under
``[[timing.macro_pin]]`` and ``--only electrical``; sign-off refused it after 208 s with
"spi_io* matches no macro or pad pin (INSTANCE/PIN)".
