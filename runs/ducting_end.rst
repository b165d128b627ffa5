Ducting end as a metal-only change (DE1 to DE8)
===============================================

Release 1.2 adds the ducting end word to the collector (plan, Collector).
The change is the patch in ``eco/ducting_end/``, synthesized from a patched
copy of the RTL, and the stage ``flow/ise_top/ducting_end.tcl`` wires it
from spare cells into release 1.1's routed top after its timing ECO. Every
run below started from the same base, the top of run R3 (its ECO DEF has
SHA-256 ``60f6d4d009470257``), and was timed by the ECO stage's sweep of
all four modes at SS, TT and FF, which may not repair. The stage's targets
are 2 ps of setup and 3 ps of hold, as for the timing ECO.

The first run followed the shortest patch, with no new register. The
look-up's ``ducting_q`` took falls as well as rises, and the update told
them apart by the parity of the registered count. That put three spare
gates on the slope compare, which reaches ``ducting_q`` with 11.6 ps to
spare at SS, and the parity on the word queue's bit 14:

::

    Endpoint: u_collector.ducting_q$_DFFE_PP_
     2    8.2  106.5   90.2 1058.6 v spare_c10_nor2/Y (NOR2x1_ASAP7_75t_R)
     1    6.4   79.0  103.9 1162.5 v spare_c64_ao22/Y (AO22x1_ASAP7_75t_R)
     1    4.3   53.9   73.2 1235.7 v spare_c62_ao21/Y (AO21x1_ASAP7_75t_R)
                            -331.9   slack (VIOLATED)

No gate can join the path from the slope compare to ``ducting_q``, so the
end decision got a register of its own, a spare flop (``ducting_end_q`` in
the patch). Its input then needs the four count compares, the event's mask
bit and the slope below the threshold, all of which settle between 900 and
1,010 ps of a cycle that ends at 1,160 ps at the flop. The later runs moved
gates and taps until every input was at most three spare gates from the
flop.

.. list-table:: Runs of the change
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Worst path
   * - DE1
     - no new register, parity at the update
     - -331.9
     - slope compare to ``ducting_q``
   * - DE2
     - spare flop, its decision in five levels
     - -67.9
     - from the spare flop, 167 ps clock to output into three far loads
   * - DE3
     - flop on its nearest clock leaf, a buffer for its far loads
     - -22.5
     - ``ducting_q``, five loads on its output
   * - DE4
     - ``ducting_q`` keeps two of its loads
     - +1.0
     - mask bit through five spare gates
   * - DE5
     - balanced decision tree, OA21 first
     - -42.8
     - a count compare slowed by a far load
   * - DE6
     - compares taken behind their hold buffers
     - -15.4
     - count bit 1 through three gates and two clusters
   * - DE7
     - count bit 1 at the top of the tree
     - -29.9
     - count bit 3 through five gates
   * - DE8
     - decision split over the scan select's two products
     - +4.2
     - met, hold +3.3 ps

In DE8 the select's first product passes the chain in shift, and its
second takes the compares of count bits 0 to 2 on one pin and the slope,
the compare of bit 3 and the mask bit on the other. The stage's sweep
reads setup +4.2 ps and hold +3.3 ps over the 12 modes and corners, where
release 1.1's ECO read +4.3 ps and +3.2 ps.

The change uses 25 spare cells in seven clusters and routes 57 nets again,
the spares' own and their tie nets among them. No cell was added, removed,
moved or resized; the stage compares every instance's cell, place and
orientation before and after, and the router left no marker.

.. list-table:: Spares of DE8
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
   * - c62
     - dff, ao22, oa21, ao21, nand2, nor2, buf_1, inv_1
     - the end flag, its scan select and decision, the two-word push, carrier 3 or reset, scan_en inverted
   * - c10
     - ao22, oa21, ao21, nor2, inv_0
     - the count bit 0 compare, the compares of bits 0 to 3, the end word's push
   * - c44
     - oa21, ao21
     - mask bit with carrier and reset
   * - c00
     - oa21
     - carrier 3
   * - c15
     - oa21
     - the start pulse's push
   * - c58, c01
     - inv_0, inv_1, ao21, ao22 in each
     - bit 14 of the four queue entries

The flop joins chain 6 behind ``ducting_q``, so that chain now holds
10,339 flops and the chains stay within 0.01% of each other. The chain
trace follows a plain flop through a spare AO22 whose A1 pin is on
``scan_en``. The shift simulation on the changed netlist passed on all
eight chains, and a tied scan input was caught. The flop takes the leaf
``clknet_leaf_87_core_zone_3``, whose buffer lies 0.8 um from it.

Open points of the change, as of DE8:

- The first product of the select holds ``scan_en`` at A1, so in shift the
  flop takes the chain whatever the decision. Capture mode then loads the
  decision as in functional mode. No pattern set was made for capture.
- The figures above are the ECO stage's own timer. Sign-off read setup
  +10.9 ps and hold +1.1 ps on the same layout in run R4
  (``release_1_2.rst``).
