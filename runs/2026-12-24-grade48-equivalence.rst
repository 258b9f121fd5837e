Eight-lane grade: equivalence over a bridge netlist
===================================================

The first full pass of the grade left the proof of its routed netlist against its RTL undecided
(``runs/2026-12-24-grade48-pass1.rst``). This run changed how the project's equivalence rule
proves a netlist, and proved the routed netlists of all three levels with it. The databases are
those of the first full pass and of run release-1.0.1: no layout ran again.

Before
------

One job compared the netlist with a reference of the RTL, without hints: synthesis writes no
stage netlists for a top whose logic drives an inout pad, which the SPI data pads are. The
released chip and the ECO were proved in under a minute that way. The grade's job ran out of its
budget of 3,600 s with 61 compare points open. The report named the first eight of them, all bits
of ``low_sum`` in the projection unit, the register that takes the sum of three products
``velocity * byte`` (the full list was not kept). No difference had been found.

Change
------

The rule now proves each netlist in two jobs over a bridge netlist (``tools/README.rst`` gives the
steps):

1. The job's own top (the RTL top with ``spi_io`` as four scalar ports, ``scan_out`` off and the
   ``scan_en`` pad as a wire) is synthesized with the project's synthesis script and settings. It
   has no inout pad, so synthesis writes its stages.
2. The RTL is proved against that bridge netlist, with the stages as guides.
3. The bridge netlist is proved against the netlist under test, two gate netlists.

Both proofs let each power-up of the netlist act as some power-up of the one it is compared
with, in functional mode (``scan_en`` held at 0); together they give the netlist against the RTL.
The rule passes only if both end with a proof.

Results
-------

Commit ``1012023``, four threads for each proof, three levels side by side on the shared machine:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Bridge cells
     - RTL against bridge
     - Bridge against netlist
     - Time, bridge synthesis to last proof
   * - Grade, ``build/wabash_corr48/pnr/6_final.v`` (``make derivative-equivalence-final``)
     - 61,581
     - proved
     - proved
     - 272 s (before: undecided after 3,600 s)
   * - Released chip, ``build/pnr/6_final.v``
     - 52,626
     - proved
     - proved
     - 63 s
   * - ECO, ``build/eco/pnr/6_final.v`` (``make eco-equivalence``)
     - 53,135
     - proved
     - proved
     - 63 s

The bridge differs from the project's own synthesis (61,581 against 61,820 cells for the grade),
since a port change draws the cells anew; the second proof covers that difference.

``make equivalence-bad`` on the released chip's placed netlist, with its first AND gate made an OR,
failed as it must (130 s): the netlist proof ended without a proof, reporting a difference at a
lane integrator bit under a guessed register pairing, without a trace of inputs that shows it.

What follows
------------

The grade's ``derivative-equivalence`` row left ``signoff/pending``, and CI now runs the proof of
the grade's placed netlist and the bad-input case. ``make signoff`` proves the routed netlists of the ECO and the grade
with the same rule.
