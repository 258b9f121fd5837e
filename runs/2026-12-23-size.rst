Size sweep at the first synthesis
=================================

The plan estimated about 28,000 cells at eight lanes, from 2,000 cells a lane and 6,000 for the
projection unit. The first synthesis of the full RTL (commit ``66c1d63``, slow corner, registers
kept, layout-aware wire estimate) gave more than twice that, so we synthesized every accepted lane
count to choose ``LANES``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Logic cells (no buffers or ties)
     - Flops
     - Logic area (um2)
   * - 6
     - 52,472
     - 48,934
     - 9,418
     - 826,194
   * - 7
     - 57,176
     - 53,187
     - 10,237
     - 896,637
   * - 8
     - 61,315
     - 57,003
     - 11,056
     - 963,938
   * - 9
     - 65,241
     - 60,563
     - 11,875
     - 1,030,050

A lane costs about 4,250 logic cells, 819 of them flops. The lane keeps 184 bits of channel state,
six 20-bit integrators, part A, a 274-bit dump register so the next pass can start at once, and a
71-bit context chain register, and every register with an enable takes a flop and a mux, because
the kit has no enable flop. The plan's 2,000 cells assumed about half of that.

The projection unit first came out at 15,918 cells with a full-rate pipeline. The reload alternates
reads and writes at the context port, so the arithmetic only needs one slot every two cycles, and
sharing the multipliers at half rate brought it to 7,819 cells with the same reload times.

No lane count comes near 30,000 cells. Six is the nearest, so ``LANES`` is 6 (36 channel slots,
slots 36 to 63 never run), and the planned size is corrected to about 52,000 cells in plan.rst. The
locked limits already plan 60,000 cells, which the size check allows up to 1.5 times.

Each count was synthesized with ``tools/synth.tcl`` on a copy of the top with the lane count
changed, under ``build/size/``.
