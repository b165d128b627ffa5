Release 1.2 (R4)
================

Run R4 is ``make signoff`` from a clean clone of commit f520a3c, made
beside the project so that sign-off compared the locked limits, with
``build`` an empty folder and 9 threads (6 for the own checks). It rebuilt
the slice and release 1.1's top from the RTL, held that top to the sums of
run R3's layouts, built the ducting end from it as a metal-only change
(run DE8), signed off the slice and the changed top with ``--release``,
and ran every own check of both.

::

    ise_slice_build          passed      180 s
    ise_top_build            passed     1000 s
    ise_top_1_1_layout       passed        1 s
    ducting_end_build        passed      180 s
    floorplan                passed       19 s
    ise_slice_scan           passed       28 s
    ise_slice_selftest       passed       10 s
    ise_slice_clock_report   passed        3 s
    ise_slice_equivalence    passed       17 s
    ducting_end_scan         passed      134 s
    ise_slice_signoff        FAILED     1413 s  SIGNOFF FAIL ise_slice (not signed off): 28 passed; failed: gatesim
    ducting_end_selftest     passed       66 s
    ducting_end_own_checks   passed      111 s
    ducting_end_bench_netlist passed     1237 s
    ducting_end_clock_report passed       38 s
    ducting_end_equivalence  passed       15 s
    ducting_end_flat_timing  passed      653 s
    handoff                  passed     1856 s
    ducting_end_signoff      FAILED     8144 s  SIGNOFF FAIL ise_top (not signed off): 30 passed; failed: levels
    signoff: 17 passed, 0 open, 2 failed

Release 1.1's top came out byte for byte as in run R3: the DEF, GDS and
netlist of both levels' ECO stage match ``runs/release_1_1_layouts.sha256``,
so it was not signed off again. The changed top's DEF and GDS
(``772acb608b9f5476`` and ``6ef48cfeeb1ad340``) are those of run DE8 in
the project's own build.

Slice
-----

The slice failed one item of sign-off's gatesim check: the new run
``bist_traffic``, on the final netlist, from all four start states::

    FAIL  gatesim      21 of 22 items passed, 1234 s
          fail final/test=bist_traffic: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors),
          after: ERROR cycle 242477: BIST started 94 cycles after the last beat ended 2725 cycles
          after it, expected 2724

The run sweeps the BIST start over a burst of traffic and expects
``mbist_done`` exactly 2,630 cycles after a start that comes after the
last update has drained. With the start 94 and 97 cycles after the last
beat, right at the drain, the netlist gives 2,631, one cycle later than
the RTL, which passes in the bench and in the synthesized netlist's
gatesim. The slice's equivalence proofs pass. The cause was not found: a
sampling race of the bench at the clock edge, where the netlist's clock
passes the tree's buffers, or a boundary of the 64-cycle quiet window are
the candidates. The plan gives 2,631 cycles from the start edge and the
test description 2,630, which this run does not settle. The test stays
in, and the miss stands in ``signoff/pending``. Every other check passed:
setup +37.4 ps, hold +8.0 ps, drop 0.286%, mutants 28 of 30 (93.3%) with
survivor 28 now caught by this run, control logic 19 of 20 (95%),
coverage 99.6% of lines.

Changed top
-----------

The changed top passed 30 of sign-off's checks with ``--release`` and failed
one, ``levels``, because it takes the slice's sign-off, which failed::

    FAIL  levels       0 of 1 items passed, 0 s
          fail ise_slice: build/signoff/ise_slice/report.json says FAIL
    PASS  frozen       4 of 4 items passed, 376 s
    PASS  goals        6 of 6 items passed, 0 s
          note: nets_rerouted = 59, with no bound
    PASS  record       18 of 18 items passed, 0 s

Every other check passed in all four modes: the bench on the patched RTL
(16 runs, with the ducting end test), gatesim on the patched synthesis
and the final netlist, coverage (98.9% of lines, 95.6% of branches),
mutants (96.7%, control logic 100%; only survivor 18 of release 1.1 left),
equivalence of the final netlist with the patched synthesis, whose spare
flop sign-off paired with ``ducting_end_q`` on its own, the RTL check,
crossings, slack (72 items), clocks, electrical, the constraint checks,
routing, the grid, IR drop, DRC and LVS. The frozen check held the base
layers, pins, pin order and outline to release 1.1's top after its ECO,
and the goals of no cell added, removed, moved or resized, at 0 each; the
router touched 59 nets, two more than the 57 whose pins the stage changed.
The record check compared the changed top with release 1.1's figures,
since its configuration carries the name ``ise_top``, and found every one
within 2%.

Sign-off's draw of mutants put none on the ducting end's new lines. Three
draws held to the collector by ``signoff/ise_top_collector_mutants.toml``
(seeds 1 to 3, in the project's build on the same layout) drew 51, 54 and
52 mutants there. One fell on the new flag's decision (the cell bit in
``duct_old_mask | cell_bit``) and the ducting end test caught it. They left
12, 11 and 15 survivors in the collector's older logic (the match mask,
the oldest-entry search, the age walk and the merge count), so these runs
fail on their own bars; they are listed, and no test has been written for
them. The ducting end's carrier term cannot be tested at the top, since no
carrier 3 slope event reaches the collector.

.. list-table:: Release 1.1 against release 1.2, the top
   :header-rows: 1

   * - Figure
     - 1.1 (R3)
     - 1.2 (R4)
   * - Setup, sign-off, worst mode at SS
     - +11.0 ps
     - +10.9 ps
   * - Hold, sign-off, worst mode at FF
     - +1.1 ps
     - +1.1 ps
   * - Setup and hold, ECO stage's sweep
     - +4.3 and +3.2 ps
     - +4.2 and +3.3 ps
   * - Flat timing with the slices, worst setup and hold
     - +4.6 and +3.5 ps
     - +4.5 and +3.5 ps
   * - Core insertion and skew at SS, with the slices
     - 513.5 and 79.7 ps
     - 513.5 and 79.7 ps
   * - Clock slew at SS
     - 66.9 ps
     - 66.9 ps
   * - Static drop, worst rail
     - 1.32%
     - 1.32%
   * - Power
     - 577.2 mW
     - 577.2 mW
   * - Mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - Scan flops of the top, chains
     - 8,148, 10,338 or 10,339
     - 8,149, 10,338 or 10,339
   * - Spare cells unused
     - 715
     - 690

The own checks of the changed top all passed: every chain shifts end to
end (chain 6 now through ``spare_c62_dff``), and a tied scan input, a
lengthened segment, a bypassed lockup and a latch end are each caught;
BIST passes on all 64 macros through the TAP; the reset simulation and the
whole patched bench run in four states on the RTL and on the netlists;
flat timing passes in all four modes at SS, TT and FF; the clock report
meets its limits at every corner with 7,824 top flops on the core tree;
and eqcheck proves the changed netlist equal to the patched RTL, with the
spare flop paired by the patch's register name.

Hand-off
--------

The hand-off took the changed top's views from its stage ``ducting_end``
and the slice's from its ECO stage: 43 views, 596.1 MB. The top's spare
list marks the 25 cells in use in clusters c00, c01, c10, c15, c44, c58
and c62. The slice's views are the same files as release 1.1's, compared
by SHA-256 with run R3's hand-off: GDS, LEF, netlist, the three Liberty
corners and all twelve constraint files are identical. The slice's SPEF
differs only in its ``*DATE`` line, and its spare list only in the new
column of cells in use, which is empty.

DRC windows of the change
-------------------------

``scripts/eco_drc_windows.py`` maps the wires of the 57 nets that the
stage rerouted onto the die's 2,750 windows (55 by 50) and each draw's
windows onto the same grid, by the cells that each window's layout holds.
The wires lie in 27 windows. Sign-off's own draw in R4 checked 24 of them;
further drc draws with seeds 1 and 2, run in the project's build on the
same layout (DEF and GDS byte for byte R4's), checked 24 and 22. Together
they cover all 27, and every draw was clean. The table is
``runs/ducting_end_drc_windows.csv``, written by that script. A few
windows of each draw share a place on the grid and are left out as
unchecked (5, 5 and 3). Run on release 1.1's draw alone, the script
failed as it must, with 3 windows unchecked. The two further nets that
the router touched are not in the table.
