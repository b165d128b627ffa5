Release 1.3 (T10, T11, L1, R7)
==============================

Release 1.3 mends six faults of release 1.2 at both levels and lays both
out again from the RTL, with the ducting end of release 1.2 taken into the
RTL (commit 39236a2). The faults, their causes and their mends are in the
commit messages from b709d0f on. Each mend has a test that fails on the
design before it and passes after:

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
