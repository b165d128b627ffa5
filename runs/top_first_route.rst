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
