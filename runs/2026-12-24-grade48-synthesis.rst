Eight-lane grade: first synthesis
=================================

The first synthesis of ``wabash_corr48``: the frozen RTL with the late change and ``LANES`` = 8,
built by ``make derivative-synth`` at ``6fbff4f`` with the released chip's synthesis settings
(4 threads, 29 s). The released chip's netlist, synthesized again with the script that now takes
the top's name, came out byte-identical to the one before.

.. list-table::
   :header-rows: 1

   * - Figure (synthesis summary)
     - ``wabash_corr`` (6 lanes, frozen RTL)
     - ``wabash_corr48`` (8 lanes, with the late change)
   * - Cells
     - 52,284
     - 61,820
   * - Logic cells, logic area
     - 48,700, 824,133 um2
     - 57,370, 968,906 um2
   * - Flops
     - 9,418
     - 11,108
   * - Buffers
     - 3,528
     - 4,394
   * - Worst slack estimate, ideal clocks
     - -1.385 ns
     - -1.236 ns

The two lanes add 1,636 flops (818 each) and the late change 54 more, the rest of the growth is
the lanes' logic. The locked figure of 60,000 cells is 3% below the count, which sign-off's size
item judges against its own ratio. The estimate's worst path is ``gen_lane[1]``'s code phase
adder, as in the released chip, and it is met once the clock tree is in (placement run). One
new note of synthesis is a net of ``gen_lane[0]`` that drives 19 register pins, which it leaves
to layout to buffer.

The floorplan script derives the core from these cells with scan flops, 1,130,576 um2, and the
macros' 1,185,224 um2: at 53% the core is 2,090.40 by 2,090.34 um and the die 2,817 um square,
against 2,012.6 um and 2,741 um for the released chip.
