Spare cells at both levels (SP1 to SP6)
=======================================

Release 1.1 adds clusters of spare gates to both levels and puts the BIST
select's case analysis on a kit buffer that the RTL names. The plan gives
the mix, the count and how the places are chosen. These runs took both
levels from RTL to the ECO with the spares in, with 6 to 8 threads. Each
layout is deterministic: run SP5 rebuilt from the committed scripts gives
the same DEF, bit for bit, as the run before it.

First insertion (SP1)
---------------------

The first script connected only the pins of signal type ``SIGNAL``, and the
flop's clock pin is ``USE CLOCK`` in the kit's LEF, so every spare flop's
clock was left open. The own spare rule caught it: the placement figures
named each ``spare_cNN_dff`` as "not an unused tied spare", and the chain
check would have failed on all 42. Every input that is not a supply is now
tied.

Slice and first top (SP2)
-------------------------

With the 1.0 RTL the slice closed with 42 clusters (ECO timing: setup
+14.8 ps, hold +8.2 ps, no change). The top, with a budget of 40 clusters,
needed 60 to bring every bin within 22 um. It did not close:

.. list-table::
   :header-rows: 1

   * - Figure, top
     - 1.0 (T9/E1)
     - SP2
   * - Hold cells after the route stage, share of cell area
     - 3.95%
     - 11.70%
   * - Hold cells inserted (count in the netlist)
     - 3,055
     - 9,616
   * - Setup at the route stage, flow's extraction (ps)
     - 
     - -51.0

Almost all of the new hold cells sit on the inputs of the RE register
slices (``u_re_sliceN``), 557 to 822 a slice against 160 to 229 in 1.0. At
FF the tree reached ``u_re_slice7`` at 331.8 ps, 51 ps after the mean
arrival of 280.4 ps that the RE input budgets count from. The worst setup
paths ran from ``rpt_tready`` through three hold buffers. The ECO stopped,
as it must, at 11.51% of hold cells against the 7% target. We did not find
the cause of the later tree branch, and the next runs changed the RTL, so
this layout was dropped.

New RTL (SP3)
-------------

With ``ise_select_buffer`` in the RTL the slice's synthesis changed by 591
cells, which moved the outline that the floorplan computed (core 123.228 x
194.670 um) and left no pin slot for one RE output. The slice core is now
held at its RTL-freeze size. The slice then closed with setup +19.7 ps and
hold +8.0 ps in its ECO, no change needed.

The top with 65 clusters routed with setup +10.7 ps, hold -1.4 ps and
2.27% of hold cells, but its ECO stopped on a router marker on the clock
trunk that rerouting the net twice did not mend::

    violation type: Rect Only
        srcs: net:core_trunk_1_net
        bbox = (271.6480, 251.4880) - (271.7440, 251.5520) on Layer M7

Cluster ``spare_c06`` stood 6 um east of the core clock mux at
(271.7, 247.3) um, where the trunk comes down. We did not prove that the
cluster caused the marker; the clusters now keep 10 um clear of both clock
muxes.

Wider reach (SP4)
-----------------

To come nearer 1% at the top, 58 clusters with a reach of 24 um (52 for
the reach) were tried. The route stage ended with 7.45% of hold cells,
over the 7% target, so the reach stayed at 22 um.

Final layouts (SP5)
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice SP5
     - Top 1.0
     - Top SP5
   * - Spare clusters, cells
     - 0
     - 42, 462
     - 0
     - 65, 715
   * - Farthest bin from a spare (um)
     - 
     - 21.7
     - 
     - 21.5
   * - Logic cells, spares apart
     - 45,806
     - 48,046
     - 42,504
     - 42,633 (SP6)
   * - ECO timing, setup and hold (ps)
     - +28.4, +8.5
     - +19.7, +8.0
     - +4.3, +1.0
     - +4.3, +3.2 (SP6)
   * - Hold cells, share of cell area
     - 3.13%
     - 4.10%
     - 5.29%
     - 3.90% (SP6)
   * - SLVT share of cells
     - 23.46%
     - 24.62%
     - 17.83%
     - 18.98%
   * - Cells changed by the ECO
     - none
     - none
     - 220 added, 4 resized
     - 5 added, 22 resized (SP6)

The top's ECO started from setup -20.1 ps and hold -4.2 ps on sign-off's
extraction. The setup misses were the configuration registers' paths into
the collector (``u_regs.age_period[2]`` to ``u_collector.period_count[3]``,
-10.1 ps), launched by the divided clock 125 ps after the core clock's
capture arrival; about 20 resized cells closed them.

Sign-off found one hold miss on the SP5 top, in the scan modes at FF
(``signoff run --only`` on the timing, function and layout checks, with
every other check passing)::

    fail hold/shift/FF: -0.000853 ns (at least 0), re1_data[131] to
        u_re_slice1.skid_data[131]$_DFFE_PP_/D; 1 of 18619 endpoints miss

The ECO had read +1.6 ps on the same path. Both timers count the RE input
budgets from a reference register near the mean clock arrival, and they
picked registers whose arrivals differ by 2.4 ps (sign-off's input
reference at 300.4 ps, the ECO's at 302.8 ps). The ECO's hold target is
now 3 ps. In run SP6 the top's ECO met it with 5 hold cells and 22
resized cells (setup +4.3 ps, hold +3.2 ps in its own timing); the slice's
ECO changed nothing.

.. image:: images/ise_top_place.png

The placement picture shows the top's spares in white, along the spine
and in the north channel.
