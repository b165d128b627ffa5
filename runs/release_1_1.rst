Release 1.1 (R3, D1)
====================

Run R3 is ``make signoff`` from a clean clone of commit 07c399d, made beside
the project so that sign-off compared the locked limits, with ``build`` an
empty folder and 9 threads (6 for the own checks). It rebuilt both levels
from the RTL to GDS, spare cells and ECOs included, ran each level's whole
sign-off with ``--release`` and ran every own check, in 2 hours 19 minutes. The
layouts are byte for byte those of run SP6 in the project's own build (the
ECO DEFs have the same SHA-256: slice ``6c0402bbe700f89d``, top
``60f6d4d009470257``).

::

    ise_slice_build          passed      168 s  
    ise_top_build            passed      945 s  
    floorplan                passed       21 s  
    scan                     passed      179 s  
    netlist_selftest         passed       82 s  
    own_checks               passed      115 s  
    ise_slice_signoff        passed     1422 s  SIGNOFF PASS ise_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bench_netlist            passed      971 s  
    ise_slice_clock_report   passed        2 s  
    ise_top_clock_report     passed       30 s  
    ise_slice_equivalence    passed       17 s  
    ise_top_equivalence      passed       12 s  
    ise_top_flat_timing      passed      540 s  
    handoff                  passed     1540 s  
    ise_top_signoff          passed     6734 s  SIGNOFF PASS ise_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 15 passed, 0 open, 0 failed

.. list-table:: Steps of R3
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``ise_slice_build``
     - passed
     - 168
   * - ``ise_top_build``
     - passed, ECO as in run SP6
     - 945
   * - ``floorplan``
     - passed
     - 21
   * - ``scan``
     - passed, every chain shifts
     - 179
   * - ``netlist_selftest``
     - passed, every spoilt copy caught
     - 82
   * - ``own_checks``
     - passed
     - 115
   * - ``ise_slice_signoff``
     - SIGNOFF PASS, 29 checks
     - 1,422
   * - ``bench_netlist``
     - passed, 12 of 12 runs
     - 971
   * - ``ise_slice_clock_report``
     - passed
     - 2
   * - ``ise_top_clock_report``
     - passed
     - 30
   * - ``ise_slice_equivalence``
     - passed
     - 17
   * - ``ise_top_equivalence``
     - passed
     - 12
   * - ``ise_top_flat_timing``
     - passed in all four modes at SS, TT and FF
     - 540
   * - ``handoff``
     - passed, 24 plain SDC files, every view read back
     - 1,540
   * - ``ise_top_signoff``
     - SIGNOFF PASS, 30 checks
     - 6,734

The slice ran its sign-off beside the top's build, and the own checks ran
beside the top's sign-off. Nothing was changed after the run but the
records.

Sign-off with ``--release``
---------------------------

The sign-off command refuses ``--record`` in a release run, since a release
compares the figures with ``runs/signoff.csv``. The record was renewed
before the run, from the same layouts, with ``--only
placement,routing,size --record`` at each level (the cell area and the
slice's wire length had moved by more than 2%). R3's ``record`` check
passed at both levels: every main figure lies within 2% of the file. The
other figures in the file are those of runs R1 and R2.

.. list-table:: Figures of R3
   :header-rows: 1

   * - Figure
     - ``ise_slice``
     - ``ise_top``
   * - Setup and hold, every mode at SS, TT and FF
     - +37.4 ps, +8.0 ps
     - +11.0 ps, +1.1 ps
   * - Static drop, worst rail
     - 0.286%
     - 1.32% (9.3 mV)
   * - Power
     - 68.1 mW
     - 577.2 mW
   * - Mutants, control logic
     - 90%, 95%
     - 96.7%, 100%
   * - Coverage, lines and branches
     - 99.6%, 98.0%
     - 98.8%, 95.5%
   * - Gate-level runs of the bench
     - 20 of 20
     - 24 of 24
   * - Placed cells, of them spares
     - 48,509, 462
     - 43,349, 715
   * - Synthesized cells
     - 40,442
     - 29,162
   * - DRC, LVS, routing, grid
     - pass (DRC on 52 of 260 windows)
     - pass (DRC on 550 of 2,750 windows)
   * - Record check
     - pass
     - pass

::

    PASS  ir           2 of 2 items passed, 2354 s
    PASS  drc          3 of 3 items passed, 3296 s
    PASS  slack        72 of 72 items passed, 2155 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  routing      6 of 6 items passed, 6718 s
    SIGNOFF PASS ise_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The top's only surviving mutant is 18 (``u_report.collector_turn``), which
cannot reach an output (``top_mutants.rst``). The slice's survivors are 12,
13 and 28 over all modules and 102 in control logic (``'!(|upd_valid)'``
stuck at 1 in ``u_mbist.banks_idle``). Mutant 102 is drawn from
``ise_mbist``, which the release changed, and no test for it has been
written yet. With the slice's 0.286%, the drop of the two levels is 1.61%
at full load, or 2.0% at 1.25 times full load, against 3%. The top's
``levels`` check passed on the slice's report of the same run.

DRC draws (D1)
--------------

After the release run, ``signoff run --only drc --seed N`` ran on the same
layouts with seeds 1 to 4, each in a folder of its own (run D1, the slice
on 2 threads beside R3, about 18 to 20 minutes a draw).
``scripts/drc_draws.py`` found each draw's windows from the window layouts
that sign-off leaves in its folder (the extent of the M5 and M6 shapes) and
wrote them to ``runs/drc_windows.csv``, generated by that script.

.. list-table:: DRC draws of the slice
   :header-rows: 1

   * - Draw
     - Windows
     - Not in an earlier draw
     - Violations
   * - R3 (default)
     - 52 of 260
     - 52
     - 0
   * - seed 1
     - 52 of 260
     - 31
     - 0
   * - seed 2
     - 52 of 260
     - 19
     - 0
   * - seed 3
     - 52 of 260
     - 13
     - 0
   * - seed 4
     - 52 of 260
     - 11
     - 0

Together the five draws covered 126 of the slice's 260 windows, and every
one passed. At the top only R3's own draw ran (550 of 2,750 windows,
clean). The first further draw was stopped after 19 windows in about eight
minutes on 4 threads, so a draw of 550 windows would have taken about four
hours, which did not fit beside the release run; the top's four further
draws were not run. ``drc_draws.py`` failed, as it must, on a draw folder
without a report.

.. image:: images/ise_top_route.png

The routed top of R3, drawn from the ECO's DEF by ``make image-route-top``.

Open
----

- The top's four further DRC draws were not run (see above).
- Slice mutant 102 has no test yet.
- ``make signoff-record`` was not run as a whole: the record's placement,
  routing and size figures were renewed with ``--only``, and the rest are
  those of runs R1 and R2.
