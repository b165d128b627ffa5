Integration notes
=================

Hibonite-ISE is delivered as the top level ``ise_top`` with eight placed
copies of the hardened slice ``ise_slice``. This note is for the chip
integrator. Ports, registers and word formats are in the interface note;
function, clocks and floorplan are in the plan.

Hand-off views
--------------

``make`` builds, from a clean checkout, the views of both levels under
``build/``. Each level has its synthesized and final netlist, its
constraints by mode, a LEF abstract and Liberty timing views at SS, TT and
FF (the slice's are what the top is timed with), and, once routing is in the
flow, its GDS and SPEF. The constraints are the files under
``constraints/ise_top/``: one entry file a mode (``func.sdc``,
``shift.sdc``, ``capture.sdc``, ``mbist.sdc``), sourcing files that are
arranged by clock and interface.

Clocks and resets
-----------------

- ``core_clk`` enters at the midpoint of the north edge. The tree from that
  pin to the flops is built to 646 ps of insertion (765 ps for the divided
  clock), to match the other uplink blocks on the same root.
- ``axil_clk`` is an output. The AXI4-Lite master must be clocked from it,
  because the register file runs on the divided clock and its budgets count
  from that pin.
- ``tck`` is asynchronous and is also the scan shift clock. ``tdo`` changes
  on the falling edge, and the SoC's TAP linker captures it on the falling
  edge.
- All three resets may be asserted and released at any time and in any
  order. ``axil_clk`` runs during every reset, so ``axil_aresetn`` can be
  released through a synchronizer on ``axil_clk``. The minimum lengths are in
  the interface note, section Resets.

Port timing
-----------

The budgets below are the specification's. Each is the part of the cycle
that the outside may use, counted from the mean clock arrival at the port
registers (for ``axil_*``, from the ``axil_clk`` pin).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Edge
   * - ``re{k}_*``
     - 270 ps
     - west
   * - ``rpt_*``
     - 340 ps
     - east
   * - ``axil_*``, ``irq``
     - 680 ps
     - east
   * - TAP and scan
     - 10 ns
     - north

Power
-----

The top has an M8 and M9 mesh to be fed from bumps: VDD on a 50 um lattice
and VSS on a second lattice offset by 25 um in x and y. The static drop
budget is 2.4% at full-load power, 0.4% of it inside the slices.

Test
----

``test_mode`` is static and selects TCK for every tree. In the shift mode
``scan_en`` is 1. Eight chains run from ``scan_in[k]`` to ``scan_out[k]``,
each through the top's segment k and chain k of every slice. Memory BIST is
started and read through the TAP instructions ``BIST_CTRL`` and
``BIST_STATUS``.
