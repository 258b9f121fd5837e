First placements
================

place-1 took the first full netlist (eight lanes, 61,000 cells) through the floorplan, the grid
and placement. The floorplan check passed and clock-to-clock paths met with 0.31 ns to spare, but
the run showed four faults.

- All of the -5.14 ns came from ``scan_out[3:0]``. In operation those pads followed the last flop
  of each chain into a 10 pF load against a 2 ns output delay, and the pad alone takes 8.6 ns.
- ``u_time_base.u_mark_sync.stage1/D`` was an unconstrained endpoint, because ``ins_mark`` had a
  maximum delay but no launch clock.
- The ``scan_in`` pads had been removed by synthesis, since nothing reads them before the chains
  are stitched.
- Hold was -0.66 ns at the SRAM inputs, as expected before the clock tree.

The fixes that went into place-2:

- Each scan output pad is gated by ``test_mode`` in the stitch step, so in operation the pad stays
  low and has no timing path. Shift mode times the scan ports.
- ``ins_mark`` has a zero input delay on ``clk`` under its maximum delay.
- The ``scan_in`` pads are kept.
- ``LANES`` is 6 (see the size run).

place-2 then showed new faults, and each was fixed in the same commit series:

- Repair had buffered the nets between pads and ports, and had replaced the ``irq`` and ``pps``
  pads by buffers, because a pad looks like a buffer to it. The pads and their port nets are now
  held before global placement.
- The flow had read the kit's technology view and sign-off reads the flow platform's, whose via
  rules have other names, so sign-off could not read the DEF. The flow now reads the platform's
  views. Bond pads are left off the netlist, because they have no timing view.
- Equivalence of the stitched netlist failed everywhere: the pads are compared as boxes, so the
  constant on the ``scan_en`` port did not reach the scan flops. The ``scan_en`` pad is now a plain
  assignment in both designs, and the placed netlist is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Lanes, cells after synthesis
     - 8, 61,315
     - 6, 52,353
   * - Core, die (um)
     - 2087.5 x 2090.3, 2817
     - 2012.6 x 2014.7, 2741
   * - Utilization at the floorplan
     - 52.9%
     - 52.9%
   * - WNS, all paths
     - -5.144 (``scan_out``)
     - -0.901 (SPI inputs)
   * - WNS, ``clk`` to ``clk``
     - +0.31
     - +0.43
   * - Hold WNS
     - -0.66
     - -0.658
   * - Pin-channel density, north-west and south-east
     - 49%, 14%
     - 48.5%, 21.3%
   * - Scan chains
     - 4 x 2764
     - 2354, 2355, 2354, 2355

The SPI input paths miss with ideal clocks by construction. The 16 ns input delay counts from the
falling edge and leaves 2.8 ns after uncertainty, and the data pad takes 2.07 ns with a 3.5 ns input
slew, so even a bare flop misses by 0.73 ns. The capture clock comes through its own pad and tree,
about 2 to 3 ns, which only counts once the clocks propagate after the clock tree.

The layout picture of place-2 is ``place.png``. Placement took 15 s and the whole flow from the
netlist about 40 s.
