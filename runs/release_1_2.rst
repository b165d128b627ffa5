Release 1.2 (R6)
================

Run R6 is ``make signoff`` from a clean clone of commit c37b701, made
beside the project so that sign-off compared the locked limits, with
``build`` an empty folder and 9 threads (6 for the own checks). It rebuilt
the slice and release 1.1's top from the RTL, held that top to the sums of
run R3's layouts, built the ducting end from it as a metal-only change
(run DE8), signed off the slice and the changed top with ``--release``,
and ran every own check of both, in 2 h 20 min.

::

    ise_slice_build          passed      166 s
    ise_top_build            passed      994 s
    ise_top_1_1_layout       passed        1 s
    ducting_end_build        passed      196 s
    floorplan                passed       25 s
    ise_slice_scan           passed       35 s
    ise_slice_selftest       passed       11 s
    ise_slice_clock_report   passed        3 s
    ise_slice_equivalence    passed       19 s
    ducting_end_scan         passed      162 s
    ducting_end_selftest     passed       75 s
    ise_slice_signoff        passed     1552 s  SIGNOFF PASS ise_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ducting_end_own_checks   passed      387 s
    ducting_end_bench_netlist passed     1150 s
    ducting_end_clock_report passed       32 s
    ducting_end_equivalence  passed       16 s
    ducting_end_flat_timing  passed      534 s
    handoff                  passed     1411 s
    ducting_end_signoff      passed     6661 s  SIGNOFF PASS ise_top: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 19 passed, 0 open, 0 failed

Since run R5 (commit 86adf8c, the first release run to pass, whose record
is this file at commit 075b419), the integration notes give the BIST's
2,630 cycles as the plan does, and the changed top's own checks hold a new
proof, ``check-formal-ducting-end``: with every input of the patched
collector free, k-induction shows that the ducting end flag, loaded in
every cycle, holds its look-up's value wherever the update of a slope
event reads it. Two covers reach an end word at step 5, and a spoilt task
that makes the claim in every cycle fails at step 5. The quiet-window
harness gained a probe task for slice survivor 13, which the check does
not run (``runs/slice_mutant_102.rst``). The RTL, the benches, the patches
and the layout scripts are those of R5. The proof's lines in R6's own
checks::

    formal: ducting end flag
    summary: successful proof by k-induction.
    summary:   reached cover statement ducting_end.c_back_to_back at ducting_end.sv:110.7-110.126 step 5
    summary:   reached cover statement ducting_end.c_end_word at ducting_end.sv:109.7-109.102 step 5
    summary:   failed assertion ducting_end.a_flag_read at ducting_end.sv:99.7-99.90 step 5

Release 1.1's top came out byte for byte as in run R3: the DEF, GDS and
netlist of both levels' ECO stage match ``runs/release_1_1_layouts.sha256``,
so it was not signed off again. The changed top's DEF and GDS
(``772acb608b9f5476`` and ``6ef48cfeeb1ad340``) are those of run DE8 in
the project's own build and of runs R4 and R5, and the slice's ECO DEF and
GDS are R5's as well.

Run R4, the first ``make signoff`` of the release, at commit f520a3c, gave
``signoff: 17 passed, 0 open, 2 failed`` on the same layouts. Its slice
failed the new gatesim run ``bist_traffic`` on the final netlist (starts
94 and 97 cycles after the last beat gave 2,631 cycles to ``mbist_done``
against 2,630 on the RTL), and the changed top failed ``levels`` alone,
which takes the slice's verdict. The cause lay in the bench. Its BIST
tasks drove ``mbist_start`` at the rising clock edge from a task that had
waited on that edge, and the RTL simulation took the new level at that
same edge while the flattened netlist took it one edge later, as a
register should. A probe that printed the start register and the BIST's
done path at each falling edge showed the start register changing one edge
apart in the two simulations, and the done path following it.
The tasks now change ``mbist_start`` on the falling edge and
``bist_beside_traffic`` samples ``mbist_done`` there, after which the RTL
and the final netlist give every start and done in the same cycle
(commit 03877ee). The plan now gives 2,630 cycles from the cycle in which
``mbist_start`` rises, as the test description does. Run R4's own
record is this file at commit eef80bf.

Slice
-----

The slice gave SIGNOFF PASS with ``--release``: 29 checks passed, and
frozen, antenna, rebuilt, levels and faults had nothing to judge::

    PASS  gatesim      22 of 22 items passed, 1324 s
    PASS  mutants      2 of 2 items passed, 1480 s
    SIGNOFF PASS ise_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +37.4 ps, hold +8.0 ps, drop 0.286%, 68.1 mW, coverage 99.6% of
lines and 98.0% of branches, and mutants 28 of 30 (93.3%, control logic
95%). Survivors 12 and 13 remain, and survivor 102 (the update term of
``banks_idle`` held at 1) is shown by the own check ``check-formal-quiet``
to leave the BIST's quiet window unchanged in every cycle, so no test can
catch it (``runs/slice_mutant_102.rst``). The check ran in this run's own
checks and passed.

Changed top
-----------

The changed top gave SIGNOFF PASS with ``--release``, with the slice's
verdict now passing into ``levels``::

    PASS  frozen       4 of 4 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 3234 s
    PASS  drc          3 of 3 items passed, 3815 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
          note: nets_rerouted = 59, with no bound
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ise_top: 31 passed; not applicable: antenna, rebuilt, faults

Every check passed in all four modes: the bench on the patched RTL
(16 runs, with the ducting end test), gatesim on the patched synthesis
and the final netlist, coverage (98.9% of lines), mutants (96.7%, control
logic 100%; only survivor 18 of release 1.1 left), equivalence of the
final netlist with the patched synthesis, whose spare flop sign-off paired
with ``ducting_end_q`` on its own, the RTL check, crossings, slack (72
items), clocks, electrical, the constraint checks, routing, the grid, IR
drop, DRC and LVS. The frozen check held the base layers, pins, pin order
and outline to release 1.1's top after its ECO, and the goals of no cell
added, removed, moved or resized, at 0 each; the router touched 59 nets,
two more than the 57 whose pins the stage changed. The record check
compared the changed top with release 1.1's figures, since its
configuration carries the name ``ise_top``, and found every one within 2%.

Sign-off's draw of mutants put none on the ducting end's new lines. Three
draws held to the collector by ``signoff/ise_top_collector_mutants.toml``
(seeds 1 to 3, in the project's build on the same layout)
drew 51, 54 and 52 mutants there. One fell on the new flag's decision (the
cell bit in ``duct_old_mask | cell_bit``) and the ducting end test caught
it. They left 12, 11 and 15 survivors in the collector's older logic (the
match mask, the oldest-entry search, the age walk and the merge count), so
these runs fail on their own bars; they are listed, and no test for them
is in the bench yet. These draws are not part of ``make signoff``. The
ducting end's carrier term cannot be tested at the top, since no carrier 3
slope event reaches the collector.

.. list-table:: Release 1.1 against release 1.2, the top
   :header-rows: 1

   * - Figure
     - 1.1 (R3)
     - 1.2 (R6)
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
eqcheck proves the changed netlist equal to the patched RTL, with the
spare flop paired by the patch's register name; and the new flag proof
closes by induction, reaches its covers and fails when spoilt.

Hand-off
--------

The hand-off took the changed top's views from its stage ``ducting_end``
and the slice's from its ECO stage: 43 views, 596.1 MB. The top's spare
list marks the 25 cells in use in clusters c00, c01, c10, c15, c44, c58
and c62. Every view is the same file as in the hand-offs of runs R5 and
R4 by SHA-256, except the two SPEF files, which differ only in their
``*DATE`` line. In run R4 the slice's views were compared with run R3's hand-off, that is,
release 1.1's: GDS, LEF, netlist, the three Liberty corners and all twelve
constraint files were identical, the SPEF differed only in its ``*DATE``
line, and the spare list only in the new column of cells in use, which is
empty for the slice.

DRC windows of the change
-------------------------

``scripts/eco_drc_windows.py`` maps the wires of the rerouted nets onto
the die's 2,750 windows (55 by 50) and each draw's windows onto the same
grid, by the cells that each window's layout holds. It takes the 57 nets
whose pins the stage changed, and adds every net whose wiring differs from
release 1.1's top after its ECO, which adds the two that the router
touched on its own (``_04622_`` and ``net8796``). The 59 nets lie in 32
windows. Sign-off's own draw in R6 checked 28 of them, as in R5; the drc
draws with seeds 1 and 2 of run D2, made in the project's build on the
same layout (DEF and GDS byte for byte R6's), checked 29 and 26. The
script ran on R6's draw and D2's two, and its table equals R5's. Together
they cover all 32, and every draw was clean. The table is
``runs/ducting_end_drc_windows.csv``, written by that script. A few
windows of each draw share a place on the grid and are left out as
unchecked (5, 5 and 3). On sign-off's draw alone and the stage's 57 nets,
the script fails as it must, with 3 of 27 windows unchecked.
