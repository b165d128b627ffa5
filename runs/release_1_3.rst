Release 1.3 (T10, T11, L1, R7, L2, R8, H1, M4, C1, R9)
======================================================

Release 1.3 mends six faults of release 1.2 at both levels and a seventh
in the TAP's BIST status, and lays both levels out again from the RTL, with
the ducting end of release 1.2 taken into the RTL (commit 39236a2). The
faults, their causes and their mends are in the commit messages from
b709d0f on. Each mend has a test that fails on the design before it and
passes after:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend (39236a2)
     - After
   * - ``re{k}_ready`` rises again when ``START`` falls during BIST
     - top bench ``bist_start_fall``
     - ports reopen 1,110 and 225 cycles after the rise, ``BIST_BUSY`` still 1
     - pass
   * - beats taken just before a run update the cleared records after it
     - top bench ``bist_records``; slice bench ``bist_wait``
     - non-zero records after the run (cell 1, record 641); no quiet window at the slice port
     - pass
   * - a HIST write mixes old base and step with the new increment
     - slice bench ``setting_change``
     - 6 of 25 HIST bursts mixed (record 116: bin 5 = 6, bin 15 = 108)
     - pass
   * - ``trst_n`` does not reset the TAP while TCK is stopped
     - top bench ``trst_stopped``
     - the DR scan reads 0x00000000; ``BIST_DONE`` stays 1
     - pass
   * - a write waits as long as reads keep coming
     - top bench ``write_wait``
     - B after 2,004 to 2,013 cycles, once the reads stop
     - pass (B within 5 to 26 ``axil_clk`` cycles over 30 seeds)
   * - ``START`` and the instruction change half a TCK late
     - top bench ``bist_timing``
     - ``re_ready`` falls 19 core cycles after the falling edge
     - pass (4 cycles, and 2,634 to the rise)
   * - the TAP's reset synchronizer is on chain 4
     - ``make check-scan`` (TAP inputs, shifts with the TAP held and kept)
     - 11 of 206 TAP flops fed from ``u_reset.u_tap_sync``, ``tdo`` high in 23 cycles, ``BIST_CTRL`` read back 0
     - pass
   * - ``BIST_STATUS`` reads ``DONE`` 0 and ``BUSY`` 0 as a run ends
     - top bench ``bist_status``
     - on 88949d5: ``DONE 0 and BUSY 0 in a capture 2699 core cycles after START rose, before DONE read 1``
     - pass (``BUSY`` alone up to the capture before the first ``DONE``, in six phases against TCK)

The metal-only change of release 1.2 (``flow/ise_top/ducting_end.mk``,
``flow/ise_top/ducting_end.tcl``, ``eco/ducting_end/``,
``signoff/ise_top_ducting_end.toml``) stays in the tree, outside the build
and CI; it runs at commit c37b701.

Layout runs
-----------

All three were made in the project's own build with 9 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top after routing (setup, hold at FF)
     - Top after the ECO
   * - T10
     - the RTL of b709d0f, the flow of release 1.1
     - -34.8 ps, +4.8 ps
     - -0.6 ps setup after two repair sweeps (``re3_valid`` to ``u_re_slice3.out_valid``)
   * - T11
     - port buffers taken to their pins at placement
     - -117.9 ps, +3.6 ps
     - stopped
   * - L1
     - the flow of T10, port buffers taken to their pins in the ECO (commit 95889dc)
     - -34.8 ps, +4.8 ps
     - +4.1 ps setup, +3.0 ps hold over 12 modes and corners

The slice closed at once: the ECO found nothing to repair (setup +29.1 ps,
hold +8.1 ps over 12 modes and corners), and its DEF is the same in every
run (``0a5c1f9db09a73f4``).

T10 first stopped in the top's clock stage. The hold repair's own setup pass
added two slew buffers (``load_slew23301``, ``load_slew23302``), which the
stage refuses because the hold cell count would miss them. They are now
renamed with a ``hold_`` prefix and counted with the hold cells
(commit e5e19cc). The ECO then left one endpoint short in ``func_ss`` and
``mbist_ss``::

    Startpoint: re3_valid (input port clocked by core_clk)
         1   42.2  140.9   32.0  859.8 v re3_valid (in)
         1    1.2   22.1  115.1  974.9 v input923/Y (BUFx3_ASAP7_75t_SL)
    Endpoint: u_re_slice3.out_valid$_DFFE_PP_
                                  -0.6   slack (VIOLATED)

The port buffer ``input923`` lay 162 um from its pin, and the held net
between them (42 fF, 141 ps of slew) cannot be repaired. A repair with a
fivefold area price changed nothing (the repair reported that further
steps gained less than they cost). The same repair warned that ``trst_n``,
now an asynchronous reset, may swing by 0.69 of the supply on its 142 um
of held net. Eleven port buffers lay more than 60 um from their pins.

T11 moved those buffers to their pins after the second global placement.
The clock stage then ended at -20.6 ps of hold on ``rpt_tready`` and the
spine paths to slices 3 and 7 lost 120 ps after routing, so the run was
stopped; a placement change moves every later stage. L1 keeps T10's
placement and routing and moves the buffers in the ECO's first repair
session instead (``port_pin_limit_um``), where they are legalized with the
repaired cells and their nets routed again. Its second sweep missed by
0.2 ps on ``rpt_tready`` to ``u_report.u_port_slice.out_data[119]``, behind
a hold buffer that the first session had put at that pin, and the third
closed it with one VT swap::

    eco: ise_top: 2 targets missed in sweep 2, setup -0.2 ps and hold 3.0 ps over 12 modes and corners
    eco: ise_top: repaired in 7 sessions, 548 cells added, 12 resized, 0 removed, 1152 nets rerouted,
         setup 4.1 ps and hold 3.0 ps over 12 modes and corners

L1's layouts: slice DEF ``0a5c1f9db09a73f4``, GDS ``5326dd06d944b658``;
top DEF ``af7c0660f7046c2f``, GDS ``6bca5a65cd3f686b``. On them the
project's checks gave (commit 95889dc, the benches of 023efa9):

- floorplan: 8 and 7 rules passed, slice utilization 63.62%;
- scan: every chain traced and shifted at both levels, the TAP's inputs
  reached by no chain cell, the TAP held and kept through a shift, every
  spoilt copy caught;
- own checks: the four-state reset run in six release orders, the top
  bench in the simulator (12 of 12 runs), BIST on all 64 macros from four
  start states (2,630 core cycles from start to done at the slice pins),
  the SLVT share (slice 23.35%, top 19.62%) and hold area (4.22%, 5.20%),
  and both formal checks;
- sign-off's crossings and structure on the top (12 of 12 and 7 of 7).

The top's bench takes 42 s for its 12 runs in sign-off's bench check,
over the 40 s that sign-off advises for gatesim and mutants.

Release run R7
--------------

R7 ran ``make signoff`` with 9 threads from a clean clone of commit ab4aaae
beside the project, with an empty build folder. Before the top's sign-off
read its record, the clone was moved on to commit 621113b, which changed
only the top's rows of ``runs/signoff.csv``. It rebuilt L1's layouts byte
for byte and took 4 h 6 min::

    ise_slice_signoff        passed     2185 s  SIGNOFF PASS ise_slice: 29 passed
    ise_top_signoff          FAILED    12302 s  SIGNOFF FAIL ise_top (not signed off): 25 passed;
                                                failed: clocks, sdc, constrained, exceptions, record
    signoff: 14 passed, 0 open, 1 failed

- The slice passed with ``--release``: setup +29.1 ps, hold +7.3 ps,
  mutants 29 of 30 (96.7%) and 95% in control logic, coverage 99.57% of
  lines and 97.97% of branches, drop 0.283%, 68.46 mW.
- At the top, the timing audits of the capture and BIST modes ran past
  sign-off's time-out (60 minutes, tripled by the default patience), so
  clocks, sdc, constrained and exceptions could not be judged::

      ERROR clocks  0 of 1 items passed, 10050 s
            error run: openroad had not finished after 60 minutes (patience = 3 ...)

- The top's record failed on power: 578.86 mW measured against 31.21 mW
  recorded. The recorded figure came from a run in the project's build in
  which no slice sign-off report was present, so the eight slices (68.46 mW
  each) were not counted. With the slices' report present, R7 counted them.
  The four audit figures were not measured.
- Every other top check passed: setup +6.7 ps, hold +2.8 ps, drop 1.31%,
  slack 96 of 96, gatesim 24 of 24, mutants 96.7% (survivors 18 and 102),
  coverage 98.87% of lines, DRC on 550 of 2,750 windows, LVS.
- Every own check passed, among them flat timing (worst setup +4.3 ps,
  hold +3.0 ps) and the hand-off (43 views, 601.0 MB).

The same top sign-off's timing group, run again on L1's layout in the
project's build with ``patience = 6`` (commit 9c6be3b) and 8 threads,
passed in 9,860 s::

    PASS  exceptions   3 of 3 items passed, 9852 s
    PASS  constrained  33 of 33 items passed, 9853 s
    PASS  clocks       32 of 32 items passed, 9853 s
    PASS  sdc          39 of 39 items passed, 9860 s
    figures: ... timed_endpoints=83348 exceptions=19 excepted_endpoints=656 max_delays_ns=30.678

Each audit is one single-threaded timer of about 70 minutes a mode, and
sign-off ran two at a time.

Layout run L2
-------------

L2 takes the mended BIST status of the TAP (commit 2c99e9f) into the top.
The slice's inputs were unchanged, and its DEF and GDS were the same as
L1's. The top was laid out again from synthesis with 9 threads and the
flow of L1. After routing it stood at -18.2 ps of setup and +2.5 ps of
hold at FF (L1: -34.8 ps and +4.8 ps), and the ECO closed it::

    eco: ise_top: 10 targets missed in sweep 1, setup -19.8 ps and hold -10.4 ps over 12 modes and corners
    eco: ise_top: repaired in 7 sessions, 1219 cells added, 336 resized, 0 removed, 3189 nets rerouted,
         setup 5.5 ps and hold 3.0 ps over 12 modes and corners

L2's top: DEF ``20c5027de4954107``, GDS ``820989ee29698e99``. Its
sign-off timing on L2 gave setup +4.6 ps and hold +0.7 ps, and the
electrical check failed::

    FAIL  electrical   17 of 25 items passed
          fail slew/func/SS: 2 pins over; worst rebuffer8713/A 0.4412 ns (at most 0.32),
                           input1795/Y 0.3698 ns (at most 0.32)

The ECO had taken ``test_mode``'s port buffer (``input1795``, BUFx2) 150.6 um
to its pin, so that it drove 208 um of wire (44 fF, 3.2 kOhm) to the first
buffer of the ``test_mode`` tree. The ECO's own slew count missed it,
because every mode holds ``test_mode`` constant and the timer checks no slew
on a constant net. Commit 8d50f31 leaves the buffer of such a port where
placement put it (``port_pin_static``).

The same run (``--only power,slack,electrical --record``, with the slice's
sign-off report of R7 present, the slice's layout being the same) renewed
the top's power, setup and hold in ``runs/signoff.csv`` (commit fc1be1f):
578.98 mW, +4.6 ps and +0.7 ps.

Release run R8
--------------

R8 ran ``make signoff`` with 9 threads from a clean clone of commit fc1be1f
beside the project, with an empty build folder, and took 4 h 26 min::

    ise_slice_signoff        passed     2055 s  SIGNOFF PASS ise_slice: 29 passed
    handoff                  FAILED      247 s
    ise_top_signoff          FAILED    13672 s  SIGNOFF FAIL ise_top (not signed off): 29 passed; failed: record
    signoff: 13 passed, 0 open, 2 failed

- The slice's layout was the same as L1's, and its sign-off gave the same
  figures as R7's.
- The top was laid out again as L2 was, with ``test_mode``'s buffer left in
  place (run L3 within R8). Its ECO::

      eco: ise_top: repaired in 7 sessions, 1299 cells added, 334 resized, 0 removed, 3343 nets rerouted,
           setup 5.8 ps and hold 3.0 ps over 12 modes and corners

  R8's top: DEF ``1e6e11729d995e78``, GDS ``ffd4b386f1ba9a52``. Sign-off's
  electrical check passed (worst slew 196.8 ps at SS), and its slack check
  gave +4.8 ps of setup and +0.7 ps of hold, the hold on RE
  inputs at FF in the scan modes::

      Startpoint: re6_data[161] (input port clocked by tck)
      Endpoint: u_re_slice6.skid_data[161]$_DFFE_PP_
                                              0.0007   slack (MET)

- The timing audits, with ``patience = 6``: clocks, sdc, constrained and exceptions passed, the
  last at 12,553 s into the top's sign-off. The record then failed on one
  figure::

      FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 656, recorded as 652 (within 0.02)

  The endpoint counts in ``runs/signoff.csv`` keep the values of runs R1 and
  R2, because no record run of the top's timing group could end in time
  (about three hours). Every other figure, the power of fc1be1f included,
  was within the record's bounds.
- Own checks: scan (every chain traced and shifted, chain lengths as in
  L1, 11 top lockup latches, chain 5 now on the core tree alone), BIST on
  all 64 macros from four start states, the four-state bench on the RTL
  (12 of 12) and on the netlists, flat timing (worst setup +5.1 ps, hold
  +3.1 ps; 509.7 ps insertion and 64.8 ps skew at SS over 84,512 flops),
  the clock report (516.0 ps and 71.3 ps at SS, clock slew 67.2 ps), the
  SLVT share (23.35% and 23.78%) and the hold area (4.22% and 5.88%).
- The hand-off step failed at its read-back of the top's model at SS::

      Error: handoff_readback.tcl, 448 readback: the model of ss misses:
             re_out setup slack -14.30 ps through the model, not listed as short

  The setup of ``re{k}_ready`` meets its budget in the top by 7.46 ps
  (R7: 42.6 ps) only with 21.4 ps of credit for the ``core_clk`` path that
  its register shares with the reference register, which no Liberty model
  carries. Commit d248e75 lists it with the AXI4-Lite output hold, and the
  hand-off step, run again on R8's build at that commit (run H1), passed:
  43 views, 598.3 MB, and the read-back at SS, TT and FF with the listed
  checks short.
- Sign-off's mutants at the top left survivor 2 (``bist_ctrl[0]`` held at 1
  in the new BUSY term). With ``core_clk`` running the term cannot be seen
  at the ports, because the passed-on start falls within two TCK edges and
  a capture of ``BIST_STATUS`` needs an IR load first. Commit c78dbc0 reads
  ``BIST_STATUS`` with ``core_clk`` stopped after ``START`` falls; the
  mutant fails it and the design passes. Sign-off's bench, coverage and mutants
  at c78dbc0 in the project's build (run M4) passed with 96.7% of mutants
  and survivors 18 and 102 alone; the bench took 46 s.

Record run C1
-------------

C1 ran ``signoff run signoff/ise_top.toml --only
slack,constrained,exceptions,size,placement --record -j 4`` on R8's build
(top DEF ``1e6e11729d995e78``) at commit fd9cc6d, beside run R9. It took
2 h 53 min, all five checks passed, and it wrote 11 figures::

    figures: synth_cells=29416 die_area_um2=2.6768e+05 core_area_um2=1.5445e+05 cell_area_um2=6392.4
             period_ns=0.6779 setup_slack_ns=0.004848 hold_slack_ns=0.000667 timed_endpoints=83344
             exceptions=19 excepted_endpoints=656 max_delays_ns=30.678

Commit 1b24528 holds that ``runs/signoff.csv``. The excepted endpoints
rose from 652 (runs R1 and R2) to 656 with the registers that the TAP's
mend added on its crossing. The top's wire length keeps the value of runs
R1 and R2.

Release run R9
--------------

R9 ran ``make signoff`` with 9 threads from a clean clone of commit
fd9cc6d beside the project, with an empty build folder, and took 4 h 34 min.
Before the top's sign-off reached its record check, the clone was moved on
to commit 1b24528, which changed only the top's rows of
``runs/signoff.csv``. The hand-off step had already started at fd9cc6d, and
its manifest names that commit::

    ise_slice_signoff        passed     2631 s  SIGNOFF PASS ise_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own_checks               passed      489 s
    bench_netlist            passed     2173 s
    ise_top_flat_timing      passed      957 s
    handoff                  passed     3381 s
    ise_top_signoff          passed    13593 s  SIGNOFF PASS ise_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 15 passed, 0 open, 0 failed

- Both layouts are R8's: the top's DEF is ``1e6e11729d995e78`` again, and
  the slice's sign-off figures equal R8's but for the bench's run time.
- The top: setup +4.8 ps, hold +0.7 ps, 579.0 mW, drop 1.31%, mutants 29
  of 30 (96.7%) and 95% in control logic (survivors 18 and 102), coverage
  98.87% of lines and 95.59% of branches. The record passed::

      pass excepted_endpoints: 656, recorded as 656 (within 0.02)
      pass setup_slack_ns: 0.004848, recorded as 0.004848 (within 0.0136)

- The slice: setup +29.1 ps, hold +7.3 ps, mutants 96.7% (survivors 13
  and 102), as in R8.
- Own checks as in R8, flat timing among them (worst hold +3.1 ps at FF);
  hand-off 43 views, 598.3 MB.
- The top's timing audits, with the record run beside them, ended about
  3.5 hours into the top's sign-off, as in R8.
