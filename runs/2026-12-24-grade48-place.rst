Eight-lane grade: placement, lanes in strips against free placement
====================================================================

The grade's first placements, at ``c1e4375`` with the released chip's floorplan script: the six
SRAMs in their corners with the released orientations, halos and Metal5 and TopMetal1 only over
them, a core of 2,090.40 by 2,090.34 um (53.0%) and a die of 2,817 um. The plan's floorplan puts
lanes 0 to ``LANES`` - 1 from west to east in the band between the macro rows, so that the context
chain starts at ``u_ctx`` in the south-west and the dumps end at ``u_acc`` in the south-east. We
placed the grade both ways. The paths and densities come from ``scripts/place_report.tcl`` on
each placed database, at the slow corner with ideal clocks, 5% derates and the scan flops in.

.. image:: grade48_place.png
   :width: 300
   :alt: the grade placed freely: lanes interleaved east of the centre column

Strips
------

A floorplan step (not kept) gave each lane an inclusive region of the band 261 um wide and 755 um
tall, west to east. The placer keeps every other cell out of a region, so with the lanes' 818
registers alone in them the lanes' logic was pushed to the band's edges and one lane's integrator
path missed by 3.03 ns. With each lane's logic added to its region (the cells found by walking
back from the lane's registers to the registers before them, 1,857 to 3,005 a lane), placement
gave:

.. code-block:: text

   Path sample broadcast, one register a lane      40 flops, worst slack   4.917 ns
   Path lane inputs behind the broadcast         6496 flops, worst slack   0.162 ns
   Path context chain registers                   568 flops, worst slack   0.166 ns
   Path dump chain registers                     2176 flops, worst slack   0.162 ns
   Lane 0:   813 cells, centre (520, 1271) um ... Lane 7:   813 cells, centre (2303, 1314) um

The reset release from ``u_reset_ctrl`` to the far lanes missed recovery by 1.54 ns, and the clock
tree then spread from 1.822 to 3.208 ns, 1.386 ns of skew against the specification's 0.6 ns:
every lane's gated branch now spans a 755 um strip, and the outer strips lie 1 mm from the trunk.
Setup after the tree was +0.019 ns.

Free placement
--------------

Without regions the placer interleaves the lanes east of the centre column, as it does in the
released chip (lane centres at x = 1,673 to 1,737 um here, 1,668 to 1,747 um there), and every
chain hop and the broadcast stay short:

.. code-block:: text

   Path sample broadcast, one register a lane      40 flops, worst slack   5.973 ns
   Path lane inputs behind the broadcast         6496 flops, worst slack   1.049 ns
   Path context chain registers                   568 flops, worst slack   2.601 ns
   Path dump chain registers                     2176 flops, worst slack   2.770 ns
   Path accumulation unit                        1186 flops, worst slack   0.841 ns
   Density lane band (between the macro rows)    917315 um2 of cells in 2062771 um2 free,  44.5 %
   Density north-west pin channel                 25339 um2 of cells in   48638 um2 free,  52.1 %
   Density south-east pin channel                 16447 um2 of cells in   72986 um2 free,  22.5 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Strips
     - Free
     - Released chip, free
   * - Worst ``clk`` setup slack at placement
     - -1.535 ns (reset recovery)
     - +0.841 ns
     - +0.751 ns
   * - Broadcast, chains (worst of three)
     - +0.162 ns
     - +1.049 ns
     - +0.931 ns
   * - Setup slack (slow) and hold slack (fast) after the tree
     - +0.019, +0.100 ns
     - +0.748, +0.100 ns
     - +0.788, +0.100 ns
   * - ``clk`` latency and skew after the tree
     - 1.822 to 3.208 ns, 1.386 ns
     - 1.971 to 2.532 ns, 0.561 ns
     - 1.801 to 2.332 ns, 0.531 ns

The only failing path at placement in either run besides those above is ``spi_io`` into the SPI
address register with ideal clocks (-0.918 ns free, -0.880 ns in the released chip), which the
``spi_sclk`` tree's own latency closes, as in the released chip.

Decision
--------

The grade is placed freely, with the released floorplan script. The broadcast needs no change:
each lane already has its own register of the sample, and the hop from the sample buffer to those
40 registers has 6 ns to spare. The strips cost the tree more skew than the specification allows
and gained no path, so the floorplan step was not kept, and the plan now describes the band as the
placer fills it. The south-east channel holds the accumulation unit with the late change at 22.5%
cell density, so the room the late change needs is there.
