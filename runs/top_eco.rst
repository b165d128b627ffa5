Top after the grid change: correlated timing and the ECO (T9, E1, FT3)
=======================================================================

The slice's views are now written from OpenROAD's extraction, which gives
sign-off's SPEF, and with the layout tool's joint-input delay term off
(run FT2 in ``top_first_route.rst`` found both faults). The slice's layout
is unchanged: its routed DEF has the same SHA-256 as in run SO2, and its
ECO (E0) changed nothing, with setup +28.4 ps and hold +8.5 ps over all
four modes at SS, FF and TT. The new views changed the top's synthesis, so
the top was laid out again on the new grid (T9) and taken through its ECO
(E1). All runs are at commit 3f26a11 with 4 threads.

Layout (T9)
-----------

The route stage's own figures are still on the layout tool's extraction,
which reads the top's setup about 15 ps worse than sign-off (FT2):

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - Setup WNS at SS, flow's extraction (ps)
     - +10.3
     - -3.1
   * - Hold WNS at FF, flow's extraction (ps)
     - +4.5
     - +5.9
   * - Hold cells, share of cell area
     - 4.50%
     - 5.06%
   * - SLVT share of cells
     - 23.38%
     - 17.92%
   * - Overflow, router markers
     - 0, 0
     - 0, 1

The marker is the trunk's M6 spacing fault of run T3, at the same place::

    violation type: Metal Spacing
        srcs: net:core_htree_0_270_net net:core_htree_1_137_net
        bbox = (137.2120, 247.2000) - (137.3760, 247.2320) on Layer M6

Further calls of the detailed router on the same wires leave it, and so
does routing the two nets again in a session that has the libraries
loaded. In a session with only the database, the router takes both nets
along their old guides without a fault. The ECO therefore mends markers in
a session of its own before it reads any library.

ECO (E1)
--------

The ECO's first sweep times every mode at SS, FF and TT on sign-off's
extraction. Its targets are 2 ps of setup and 1 ps of hold, since its timer
reads up to 1.0 ps of setup and 0.2 ps of hold better than sign-off's on
the same SPEF (measured on the T7 layout against run SOT2).

.. list-table:: Worst slack before and after the ECO (ps)
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, mbist at SS
     - +0.47
     - +4.33
     - +17.83
     - +17.80
   * - func, mbist at FF
     - +140.90
     - +141.09
     - -0.46
     - +5.87
   * - shift, capture at FF
     - +506.12
     - +506.12
     - -7.48
     - +1.00
   * - shift, capture at TT
     - +446.35
     - +446.35
     - +4.65
     - +7.43
   * - func, mbist at TT
     - +92.44
     - +94.40
     - +10.11
     - +10.10

The shift and capture hold misses are the RE inputs into the register
slices at the west edge. In the scan modes the port budgets count from the
mean clock arrival over every port register on TCK, the TAP's and the
register file's among them, and the RE register slices, which lead the
slices' flops in the functional modes, then sit late against that mean at
FF. The ECO put 220 delay buffers ahead of these inputs' registers, in four
rounds, which costs setup nothing that matters (the RE inputs keep over
300 ps at SS). The SS setup came from ``rpt_tready`` through the report
port's register slice, and four cells were resized there. The marker
session routed the two trunk nets again with no fault.

After the ECO: 222 cells added, 4 resized, 455 nets routed again, no
router marker, hold cells 5.29% of the cell area and 17.83% SLVT. The
stage took 21 minutes with the slice's.

Flat timing (FT3)
-----------------

The flat check on the ECO's outputs, with both levels extracted by
OpenROAD, passes in every mode at SS, TT and FF, and still fails with one
slice's parasitics left out and with one slice's clock made 200 ps late.

.. list-table:: Flat check, setup and hold WNS (ps)
   :header-rows: 1

   * - Corner
     - func, mbist
     - shift, capture
   * - SS
     - +4.5, +17.8
     - +336.4, +8.2
   * - TT
     - +94.8, +10.1
     - +446.4, +8.6
   * - FF
     - +141.4, +5.9
     - +506.1, +1.8

Flat over all 82,383 flops, the core clock's insertion is 494.2 ps with
53.4 ps of skew at SS, 379.3 and 43.3 ps at TT, and 313.2 and 36.7 ps at
FF. The macros lead their slice's flops by 43.6 to 59.8 ps at SS.

Not run here: sign-off on the T9 and E1 layouts. The margins are thin:
4.3 ps of setup at SS and 1.0 ps of hold at FF in the ECO's timing.
