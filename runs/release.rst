Release 1.0 (R1, R2)
====================

Run R1 is ``make signoff`` from a clean checkout of commit f8a5ff1 on 10
threads, with ``build`` an empty folder. It rebuilt both levels from the
RTL to GDS, their ECOs included, ran the whole sign-off of each level and
every own check, and took 93 minutes. The layouts it built are byte for
byte those of runs E0 and E1 (the ECO DEFs have the same SHA-256), and a
clean-checkout CI run of the same commit passed all 12 of its steps in 51
minutes.

.. list-table:: Steps of R1
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``ise_slice_build``
     - passed
     - 133
   * - ``ise_slice_signoff``
     - SIGNOFF PASS, 27 checks
     - 974
   * - ``ise_top_build``
     - passed, ECO as in run E1
     - 463
   * - ``ise_top_signoff``
     - stopped after ``gatesim`` failed, see below
     - 1,695
   * - ``floorplan``
     - passed
     - 15
   * - ``scan``
     - passed, every chain shifts
     - 144
   * - ``netlist_selftest``
     - passed, every spoilt copy caught
     - 75
   * - ``own_checks``
     - passed
     - 92
   * - ``bench_netlist``
     - passed, 12 of 12 four-state runs
     - 899
   * - ``ise_slice_clock_report``, ``ise_top_clock_report``
     - passed
     - 2, 31
   * - ``ise_slice_equivalence``, ``ise_top_equivalence``
     - EQUIVALENT
     - 17, 10
   * - ``ise_top_flat_timing``
     - passed in all four modes at SS, TT and FF
     - 508
   * - ``handoff``
     - failed on the read-back, see below
     - 145

The sign-off command could not compare the lock in this checkout, which
has no shared folder beside it (``lock`` N/A), and it wrote its figures to
the checkout's ``runs/signoff.csv`` without comparing them. The runs of
the project's own checkout pass ``lock``.

The slice
---------

The slice passed its whole sign-off (SIGNOFF PASS, 27 checks): setup
+28.4 ps and hold +8.5 ps over all four modes at SS, TT and FF, static drop
0.287%, DRC clean on the sampled windows, mutants 90% (control logic
100%), coverage 99.6% of lines and 98.0% of branches, 45,807 placed cells.

The top's bench fault
---------------------

The top's sign-off passed every check that had finished, ``slack`` among
them (72 of 72 items, all four modes at SS, TT and FF), but ``gatesim``
failed 12 of its 24 runs, every one from the random start state of seed 2::

    fail synth/test=workload: fails from seed2: BENCH FAIL, after: BENCH ERROR
    at 1.0 ns, core cycle 1: report word changed or withdrawn before rpt_tready

The bench had started the resets released since its last change (for the
four-state runs), and its check that a report word holds until
``rpt_tready`` was on from time 0, before any reset, while the report port
held its power-up state. The check now starts with the first core reset
(commit 39fd160). Since the verdict could no longer pass, the run was
stopped, and the remaining steps of R1 ran on.

The top's whole sign-off (R2)
-----------------------------

R2 is the top's whole sign-off at commit 39fd160 on the layout that R1
built, on 10 threads, with ``--record``.

The top passed its whole sign-off: SIGNOFF PASS, 28 checks, in 128
minutes.

.. list-table:: The top in run R2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold, every mode at SS, TT and FF
     - +3.9 ps, +0.6 ps
   * - Static drop, VDD and VSS
     - 1.04%, 1.39% (9.8 mV), against 2.0%
   * - Gate-level runs of the bench
     - 24 of 24
   * - Mutants
     - 96.7% (control logic 100%), survivor 18 only
   * - Coverage
     - 98.8% of lines, 95.5% of branches
   * - DRC, LVS, routing, grid
     - pass (DRC on 550 of 2,750 windows)
   * - Placed cells, power
     - 44,166, 576.8 mW

::

    PASS  ir           2 of 2 items passed, 6840 s
    PASS  slack        72 of 72 items passed, 1949 s
    PASS  gatesim      24 of 24 items passed, 675 s
    SIGNOFF PASS ise_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

With the slice's 0.287% (R1), the drop of the two levels is 1.68% at full
load on VSS, or 2.1% at 1.25 times full load, against 3%.

The hand-off
------------

R1's hand-off read-back failed on its own list of AXI4-Lite hold checks
that are short through the top's Liberty model::

    readback: the model of ff misses: axil_in hold slack 19.96 ps through
    the model, listed as short

On the final layout the input hold at FF meets its budget through the
model, so the list was taken from it (commit d596464): only the output
hold at TT and FF stays short through the model, by 6.3 and 13.0 ps, and
the top meets both by 54.3 and 34.9 ps. ``make handoff handoff-selftest``
then passed on R1's build: 41 views, 594 MB, every view read back, and the
self-test failed each of its three spoilt copies for its own reason.

Not run: a second ``make signoff`` from a clean checkout of the final
commit, which would take about two and a half hours more than this
session had. The final commit differs from f8a5ff1 in the bench check
above, the hand-off list and documents.
