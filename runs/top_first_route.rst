Top through the clock tree and routing (T3)
===========================================

The top's tree runs from the north pin down the central channel on M7 to
the test-clock mux, then along the spine on M6 to each slice column, with
the top's own flops on delay-chain taps balanced to the slices' flops
(pin arrival plus the slice view's tree delay). The run is the CI flow at
commit 00cfe10 from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - Other
   * - Global route, before repair
     - -15.8 / -441
     - +0.6
     - overflow 0
   * - Global route, after repair
     - +8.8 / 0
     - +6.1
     - 2,475 hold cells added
   * - Detailed route, extracted
     - +11.8 / 0
     - +5.3
     - 1 router marker, SLVT 19.8%, hold cells 7.89% of cell area

The marker is an M6 spacing fault between two H-tree nets of the trunk::

    violation type: Metal Spacing
        srcs: net:core_htree_0_270 net:core_htree_1_137
        bbox = (137.2120, 248.1600) - (137.3760, 248.1920) on Layer M6

The trunk's wires are 0.160 um wide at double spacing, since the kit allows
no other width on M6 and M7, and the router left one end where two of them
meet at a column tap. The clock report then stopped on the hold cells::

    clock report: ss: hold_area_pct 7.89 over 7

Most hold cells sit on the RE ingress and on scan links. The tree clocks
the RE ingress flops 45 ps early; an earlier trial with a 60 ps lead needed
3.3%, but it would move those flops 48 ps off the mean arrival at the RE
pins, which sign-off allows only for registers listed as clocked apart for
pin timing. Both misses are in the pending list. Next: an ECO stage on the
routed top that reroutes the two trunk nets, and the ingress lead with its
listed offset.

Before this run, the routed top had read -88 ps on the links from one
slice's ``scan_out`` to the next slice's ``scan_in``, because the slices'
views keep the scan input's setup arc unconditioned although no slice reads
``scan_in`` with ``scan_en`` at 0, and -342 ps of hold where the divider's
flop, clocked ahead of the core tree, sat on a chain. The links are now cut
for setup on the proof that each slice equals its RTL with ``scan_en`` at
0, and the divider's flop is off the chains.

Not run: a whole sign-off of the top, flat timing across the hierarchy, the
top's insertion and skew figures (the report stops at its first miss) and
the GDS merge.

With the slice's denser grid (T4)
---------------------------------

The slice's new views (more M5 blockage) changed the top's placement and
routing a little. At commit b893667 the top placed at +22.4 ps, and routed
with no overflow and no router marker: the trunk's spacing fault of T3 did
not recur, so no ECO was needed for it. Setup at SS ended at 0.0 ps and
hold at +1.5 ps (SS) and +1.7 ps (FF), with 8.47% of the cell area in hold
cells, which is still over the 7% cap and listed. The setup margin of
0.0 ps leaves nothing for sign-off's own extraction; the top has not had a
whole sign-off run yet.

Mutants on the top (M3)
-----------------------

The first draw (M2) caught 20 of 30, because the top's runs used one or two
cells while a mutant falls on any of the eight slices. The bench now fills
every bin and PRB bit of every bank in every cell and dumps each cell twice
at the end of both report runs, requires the merge table to free in a
single ageing walk, and ends the tap run with the core on TCK alone through
a core reset, register reads and traffic. The draws then caught 27 of 30
(seed 1, one by a hang) and 26 of 30 (seed 2), control logic 18 and 19 of
20, and the twelve runs take about 20 s. Survivors left: the arbiters'
first turn after reset and a four-cycle longer slope computation, which the
specification leaves free; on seed 2, write-buffer paths of single cells
and one slow-residual shift bit, which want the same-record spacings and
shift sweep of the slice bench repeated in every cell. The changed bench
was not run in the four-state simulator or on netlists.

Top timing against sign-off (T5 to T7)
--------------------------------------

With the slice signed off, the routed top was judged by sign-off's timing
checks (``--only timing``). Each run is the CI flow of the top from the
placed database on, about ten minutes on 4 threads.

T5 clocked the RE ingress flops 60 ps ahead of the slices' flops, and lists
them under ``[[timing.offset]]``. Hold cells fell from 8.47% to 3.01% of
the cell area. Sign-off then found four faults that the flow could not see:

- 70 clock nets had no parasitics. The hand-built tree named each net after
  the buffer that drives it, and a SPEF reader takes node N of such a net
  for pin N of the buffer. The nets now carry a ``_net`` suffix.
- Five RE valid inputs met logic without a port buffer. Repair had taken
  the buffers out again. The wire between each port and its buffer is now
  held from the moment the buffers are placed, the scan ports after
  stitching.
- ``mbist_fail`` reached the TAP 57 ps late against a bound of one core
  period. The flow times TCK apart from the core clock and never saw the
  path. The fail bits are stable once done is set and are sampled two TCK
  edges after done reaches the synchronizer, so they are now bounded by one
  TCK period, which the crossing's structure supports with a period to
  spare.
- Hold missed by 18.5 ps at ``scan_in[4]`` in the scan modes. The flow read
  its constraints before any wire was estimated, so the port budgets took a
  different reference register than sign-off's (a configuration flop at
  488.6 ps, against a zone 0 lockup latch at 415.0 ps). The clock and route
  stages now estimate the wires before reading the constraints.

T6 had these fixes. Asking the flow to repair the core ports' hold against
TCK as well took hold cells to 12.99% and was dropped. Without it, one
report input (``rpt_tready``) missed hold in the scan modes by 3.3 ps at
TT, a corner the flow does not repair, and two port buffers were still
lost, in timing-driven placement this time. T7 holds the port wires before
placement and asks 10 ps more hold of ``rpt_tready`` in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup SS (ps)
     - Flow hold FF (ps)
     - Hold cells
     - Sign-off timing
   * - T5
     - +9.2
     - +5.6
     - 3.01%
     - parasitics, electrical and slack fail
   * - T6
     - +6.9
     - +5.4
     - 6.87%
     - electrical (2 ports) and slack (3.3 ps at TT) fail
   * - T7
     - +7.8
     - +4.2
     - 3.95%
     - every timing check passes

T7 routed with no overflow and no router marker, 19.4% SLVT. Its clock
report reads a core insertion of 501.3 ps with 72.6 ps of skew across the
top's and the slices' flops at SS (293.7 and 47.1 ps at FF), and 530.9 ps
for the divided clock, against 646, 120 and 765 ps. Lines from sign-off::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      17 of 17 items passed

The top's routed netlist is now proved equal to its RTL in CI, with each
slice a box compared at its pins, both clocks listed and the resets held at
the start; glitches and crossings are left to sign-off's other checks.

Flat timing (T7)
----------------

The flat check reads the routed top and the routed slice netlist in all
eight copies, each with the slice's parasitics, one session for each mode
and corner (about 30 s and 2.8 GB each). It measures the core clock over
all 82,383 flops: 500.3 ps of insertion and 72.5 ps of skew at SS, 287.1
and 41.4 ps at FF, with the macros 44 to 60 ps ahead of their slice's flops
at SS and 24 to 29 ps at FF. func passes at both corners. Two misses are
listed:

- mbist, SS: setup -8.0 ps on 45 endpoints inside the slices, on the bank
  histogram reads behind the read clock gate. The slice alone, timed the
  same way, reads -7.1 ps, while the slice's whole sign-off on the same
  layout gives +28.4 ps with its own extraction. The cause of the gap is
  not found.
- shift and capture, FF: hold -10.6 ps on 525 RE inputs, which the top's
  sign-off passes. The flat sessions run in the layout tool, whose form of
  sign-off's budget procedure picks the reference register by another rule
  than the timing tool's. That is a likely cause, not a shown one.

It fails, as it must, with one slice's parasitics left out and with one
slice's clock made 200 ps late.

First whole sign-off of the top (SOT1, SOT2)
--------------------------------------------

The top ran whole in all four modes with the slice as a hardened block,
read through its LEF, its GDS and its Liberty view of each corner, and the
slice's own passing run on the same GDS and RTL. The first run (SOT1, on
the T7 layout) failed four checks:

- ``gatesim``, 0 of 24: the slices' RTL assertions fired at the first clock
  edge. From a random power-up state the top's reset synchronizers may
  start released. The assertions now wait for the first reset, and the
  bank's read-latency check waits until its three cycles of history lie
  after it.
- ``equiv`` and ``rtl``: 64 slice scan inputs differ from the synthesized
  netlist, since stitching rewires them. They are now held in the
  comparison. No slice reads them with ``scan_en`` at 0, and the slice's own
  proofs leave them free.
- ``ir``: 3.13% on VDD and 3.17% on VSS against 2.0%.

The second run (SOT2) was made on the same layout, rebuilt from commit
b43bc9b with an identical DEF and netlist, with ``--record``. It took 130
minutes on 10 cores, most of it in the timing audits (about 40 minutes a
mode on one core) and the drop analysis::

    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 550 of the die's 2750 windows; --seed draws others
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.129 % (at most 2), 21.9 mV at u_slice5 (203.796, 388.713)
            fail drop/VSS: 3.1736 % (at most 2), 22.2 mV at u_slice3 (469.908, 105.813)
    PASS  clocks       32 of 32 items passed
    PASS  constrained  33 of 33 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN ise_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +3.4 ps and hold slack +0.9 ps over all modes and
corners, 575.5 mW at full load with each slice at its own 67.99 mW, and
29,167 synthesized cells. The top's row in ``runs/signoff.csv`` comes from
this run.

The drop is worst at the slices' supply terminals, 17 to 22 mV with each
slice's 67.99 mW, while the top's own cells drop at most 11 mV. The grid
from the bumps down to the slices' M6 pins needs more straps or more bumps.
That is the next work, and the miss is listed. DRC ran on sign-off's sample
of 550 of the die's 2,750 windows. The three mutant survivors are a
constant bit of the profiler's step count, the reset value of a hub's turn
bit, and a report arbitration condition.
