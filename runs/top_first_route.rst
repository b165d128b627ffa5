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

Flat timing against sign-off (FT2)
----------------------------------

FT1 left two misses that sign-off does not show: mbist setup at SS inside
the slices, and RE input hold in shift and capture at FF. Both came from
the flat sessions rather than from the design.

The mbist miss was timed on its worst path, ``u_slice0/u_bank1.ram_hist[98]``
to ``u2_hist[103]``, in the layout tool and in OpenSTA, which sign-off uses,
with the same netlist, constraints and parasitics. The two agree within
0.5 ps on every arc up to the full adder ``_53014_``, where the layout tool
reads 40.7 ps from CI to CON against 31.8 ps. From there on every adder and
majority gate of the histogram increment is 7 to 12 ps slower, 69 ps over
the path. The delay calculation shows why::

    Cell: FAx1_ASAP7_75t_SL
    CI v -> CON ^
    Delay = 30.32
    Inputs that switch together: delay 8.46, slew 14.93

The layout tool adds this term where it takes several inputs of a gate to
carry one signal, and sign-off's timer has no such term. It appears only
with the BIST select held at 1: without that case, or with the term off,
the slice alone reads +24.3 ps in the layout tool and +24.35 ps in OpenSTA
on the same parasitics. The term is inferred from the BIST background
register, which then drives every data input of every macro; during BIST
the read clock gate is closed in any case, since no request enters a bank
while the BIST select is set. The flat sessions now turn the term off.

.. list-table:: Worst mbist path at SS, slice clock pin to endpoint
   :header-rows: 1

   * - Figure (ps)
     - Sign-off
     - Flat, FT1
     - Flat, FT2
   * - Launch clock, slice pin to ``ram_hist[98]``
     - 229.8
     - 233.5
     - 232.1
   * - Capture clock, slice pin to ``u2_hist[103]``
     - 204.4
     - 206.5
     - 206.3
   * - Data, clock pin to D
     - 559.7
     - 629.1
     - 559.7
   * - ``_53014_`` CI to CON
     - 31.8
     - 40.7
     - 31.8
   * - Common clock credit
     - 8.8
     - 42.6
     - 44.8
   * - Setup time
     - 22.4
     - 15.6
     - 22.4
   * - Slack
     - +55.8
     - -8.0
     - +55.8

Sign-off times the slice alone from its own clock pin, so its common clock
credit covers the slice's tree only, and the flat sessions' covers the
top's trunk as well. The case analysis is the same in both: ``test_mode``
and ``scan_en`` at 0 (in the flat sessions from the top's pins, checked at
every slice load), the QN of the BIST select flop at 0 in every copy, the
read clock gate's enable free, with 5% derates and 10% on the macros.

The hold miss ran from ``re6_prb[4]`` to ``u_re_slice6.skid_data[202]``.
Both sessions count the port budgets from the register nearest the mean
clock arrival over the top's own registers, and both take the same set.
They chose different registers because their parasitics differ:

.. list-table:: RE input hold at FF in shift
   :header-rows: 1

   * - Figure (ps)
     - Sign-off
     - Flat, FT1
     - Flat, FT2
   * - Reference register
     - ``u_hub0.south_ctl_valid``
     - ``u_reset.u_cfg_sync.stage[0]``
     - ``u_hub0.south_ctl_valid``
   * - Its early arrival
     - 302.2
     - 275.6
     - 301.3
   * - Port to D
     - 37.1
     - 35.4
     - 37.1
   * - Late arrival at the capture flop
     - 323.2
     - 305.9
     - 322.1
   * - Slack
     - +0.9
     - -10.6
     - +1.0

The layout tool's extraction reads 9.2% more capacitance than sign-off's
over the slice's nets (15% at the median net) and 6.7% over the top's.
On the eleven nets of the top's clock trunk, which run 0.160 um wide on M6
and M7 while the rules hold one width for each layer, it reads 0.28 to 0.37
times sign-off's resistance and 1.7 times its capacitance, so the top's
tree arrives about 14 ps sooner at FF and the register nearest the mean
changes. Extraction with ``-for_timing`` (top) and without it (slice) gives
the same values. No setting of the layout tool's extraction closes the gap
(engine version, context depth, coupling reach and threshold, LEF
resistance, from DEF or from the database). OpenROAD's extraction on the
routed DEF, with the platform's rules and via resistances, writes a SPEF
equal to sign-off's but for its date, so the flat check now extracts both
layouts that way.

.. list-table:: Against sign-off, same constraints and timer
   :header-rows: 1

   * - Figure (ps)
     - Sign-off
     - Layout tool, own extraction
     - Layout tool, OpenROAD extraction
   * - Slice, mbist setup at SS
     - +28.4
     - +24.3
     - +28.4
   * - Slice, ``ram_hist[98]`` to ``u2_hist[103]``
     - +55.8
     - +50.3
     - +55.8
   * - Slice, hold at FF
     - +8.5
     - +9.0
     - +8.5
   * - Top with the slices' views, func setup at SS
     - +3.4
     - -11.9
     - +4.7
   * - Top with the slices' views, shift hold at FF
     - +0.9
     - -1.2
     - +1.1

All with the joint input term off. The flat slices' hold at FF equals the
slice alone (8.5 ps), so the few picoseconds that flat timing lost inside
a block elsewhere were not seen here.

.. list-table:: Flat check, setup and hold WNS (ps)
   :header-rows: 1

   * - Corner, mode
     - FT1
     - Term off only
     - FT2
   * - SS func
     - +9.3, +19.6
     - +9.6, +19.6
     - +3.2, +19.8
   * - SS shift, capture
     - +418.3, +11.5
     - +418.3, +18.2
     - +431.6, +16.9
   * - SS mbist
     - -8.0, +9.3
     - +9.6, +19.6
     - +3.2, +19.8
   * - TT func
     - +102.1, +11.8
     - +102.4, +11.8
     - +100.8, +11.5
   * - TT shift, capture
     - +490.4, +4.0
     - +490.4, +4.7
     - +499.1, +4.0
   * - TT mbist
     - +102.1, +7.3
     - +102.4, +11.8
     - +100.8, +11.5
   * - FF func
     - +148.7, +5.1
     - +150.4, +5.1
     - +148.4, +4.6
   * - FF shift, capture
     - +528.0, -10.6
     - +528.0, -10.4
     - +531.6, +1.0
   * - FF mbist
     - +148.7, +3.1
     - +150.4, +5.1
     - +148.4, +4.6

FT2 passes in every mode and corner, and still fails with one slice's
parasitics left out and with one slice's clock made 200 ps late. Its worst
setup at SS (+3.2 ps, ``u_regs.request_toggle`` to
``u_bridge.ctl_wdata[14]``) and its RE input hold at FF (+1.0 ps) lie within
0.2 ps of the top's sign-off. With sign-off's extraction the flat clock
figures move: core insertion 495.3, 376.4 and 309.7 ps and skew 68.3, 55.0
and 48.2 ps at SS, TT and FF, and 541.8 ps for the divided clock at SS.

The slice's views, the clock reports and the ECO now read the same
extraction (``make extract-slice``, ``extract-top``), and the views are
written with the term off. The route stages' own figures stay on the layout
tool's extraction, which reads setup about 15 ps worse than sign-off at the
top. In the layout tool's sessions an
output budget can still count from another register than sign-off's, and
the tool then credits common clock between that register and the launching
one, which sign-off does not: ``re_ready`` of the slice alone at FF reads
+89.9 ps against sign-off's +106.3 ps. The RE inputs keep about 1 ps of hold
at FF in the scan modes, in sign-off and flat alike.
