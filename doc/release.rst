Release 1.0
===========

Release 1.0 hands over Wabash-CORR as delivered: the frozen chip with the late change (saturating
coherent sums and a sticky overflow flag per slot) applied as an ECO on its routed database. The
release commit is named in the README, and the run that built and judged it from a clean checkout
is ``runs/2026-12-23-release.rst``.

Deliverables
------------

Everything below is built by ``make`` from the repository. ``make signoff`` builds the frozen chip
and the ECO to GDS, runs the sign-off on both and the project's checks, and writes the views.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Built by
   * - GDS with pad ring, seal ring and fill (the ECO database)
     - ``build/eco/gds/wabash_corr.gds``
     - ``make eco-gds``
   * - Abstract LEF, netlist, SDC for the ``func`` and ``shift`` modes
     - ``build/eco/views``
     - ``make eco-views`` (after sign-off of the ECO)
   * - Liberty timing model and SPEF for each corner
     - ``build/eco/views/wabash_corr_{slow,typ,fast}.{lib,spef}``
     - ``make eco-views``, checked by ``make eco-check-views``
   * - Pad list and bond diagram
     - ``doc/pad_list.rst``
     - ``make pad-list`` (the ECO keeps every pad, which ``make eco-places`` checks)
   * - ECO script
     - ``flow/eco.tcl``, ``scripts/eco_cones.py``, ``scripts/eco_netlist.py``
     - ``make eco``
   * - Patch of the late change
     - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch``
     - ``make eco-src`` applies them to a copy
   * - Specification, plan, integration notes, verification, review
     - ``doc/interface.rst``, ``doc/plan.rst``, ``doc/integration.rst``,
       ``doc/verification.rst``, ``doc/design_review.rst``
     -

Open items
----------

The release is not signed off. Sign-off of both databases ends ``SIGNOFF OPEN`` with the rows of
``signoff/pending``, and ``signoff run --release`` fails on them, as the release run record shows.

- Sign-off's capacitance item holds the SPI data ports to the Liberty limit of the cell that
  models the host's driver (2.63 pF at the slow corner) under the specification's 10 pF board
  load. No cell of the kit takes 10 pF and the configuration cannot excuse a port, so the row
  starts with ``tool:``. ``make port-drive`` stands in for it.
- The SPI data pads, as outputs, drive 11.8 to 12.2 pF (the 10 pF board, their own pin and the
  bond pad's metal), beyond the 10 pF end of their output tables, so their delay there is
  extrapolated. The kit has no stronger bidirectional pad.
- The hand-off views carry no parasitics on the 26 nets from the pads to the bond pads, since
  sign-off's extraction leaves them out, and every corner's SPEF is one nominal extraction with
  its capacitance scaled (1.12 slow, 0.88 fast).
