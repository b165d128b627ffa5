Design review
=============

The plan was reviewed against the requirements by readers who had no part
in writing it. Each fault below was shown with a concrete failing case, and
the plan carries the fix. The last column names the test or run that has to
show the fault gone. Where that test does not exist yet, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``cfg_clk`` was divided inside the top with no pin carrying it. A master whose divided clock starts one core cycle late launches at 678 ps and its data arrives at up to 1,358 ps, after the 1,355.8 ps capture edge. The divider had no safe reset.
     - high
     - ``cfg_clk`` is forwarded on ``axil_clk`` and the AXI4-Lite budgets count from that pin. The divider runs in every reset state (see DR14).
     - top bench runs ``core_reset`` (AXI4-Lite traffic across a core reset alone, ``axil_clk`` edges during it) and ``reset_min``; sign-off ``sdc`` and ``slack`` on ``axil_*`` at the top (not run whole yet)
   * - DR2
     - Macros are never cleared. From all ones every persistence count starts at 255, so every PRB raises a hit on its first update, and four-state simulation leaves the hit decision unknown.
     - high
     - Zero sweep of all 256 entries of every bank after each core reset, with ``re_ready`` and the dump held until it ends.
     - slice bench run ``resets``; sign-off ``gatesim`` from all ones on the routed slice (passed, run SO1); the four-state reset simulation of the top (``make check-reset-xsim``)
   * - DR3
     - A core reset during a cell read on the control bus dropped it, and RVALID never came. During the reset cell accesses were still accepted.
     - medium
     - Cell addresses answer SLVERR while the core domain is in reset, and an access in flight when the reset arrives completes with SLVERR.
     - top bench run ``core_reset``, a core reset at each of 24 offsets into a cell read and a cell write
   * - DR4
     - ``ctl_valid`` launched on ``cfg_clk`` is high for two core edges, so a side-effecting access ran twice. A one-cycle ``ctl_rvalid`` could fall between ``cfg_clk`` edges and be missed.
     - medium
     - The bridge on ``core_clk`` raises one single-cycle ``ctl_valid`` per request and holds the answer until a ``cfg_clk`` edge takes it.
     - top bench run ``axil`` (counters read during traffic add up exactly, one dump per write); slice bench run ``control``
   * - DR5
     - ``scan_out[k]`` was driven by the falling-edge lockup latch of the last slice and missed its budget by about 170 ps. ``tdo`` launched on the falling edge could not meet 10 ns against a rising capture.
     - medium
     - Each top chain ends in a rising-edge scan flop. ``tdo`` changes on the falling edge and its output delay is set against the falling edge.
     - sign-off ``slack`` in ``shift`` (slice passed, run SO1; top not run whole yet); the scan shift simulation through all eight top chains (``make check-scan``)
   * - DR6
     - With a dump, event and control bus per slice, the spine cut west of the last column carried about 2,000 wires against 2,042 usable tracks. A full merge table of 819 x 8 bits would be 6,552 flops.
     - high
     - Column hubs merge the slices' streams onto one dump, one event and one control bus. The merge table has 64 entries.
     - top global route without overflow (run T3); the track count at each slice edge (66% of the free tracks at the worst cut, run T2)
   * - DR7
     - VDD and VSS alternating on one 50 um grid put each rail's feed points 71 to 100 um apart, for 1.8 to 3.2% of drop against a 1.6% top budget.
     - high
     - Each rail has its own 50 um lattice, the second offset by 25 um, fed on the M9 straps under each pad. The drop is split 0.4% to the slice and 2.0% to the top.
     - sign-off ``ir``: the slice read 0.63% and 0.69% (run SO1), and 0.267% and 0.287% against its 0.4% with M5 straps at 2.7 um (run S4); the top not run whole yet
   * - DR8
     - The longest clock leaf is 454 um, not 410, and costs 232 to 260 ps of the 266 ps left to the top.
     - medium
     - Slice tree built to about 320 ps, top trunk on M7 and M6 at double width and spacing.
     - the clock reports of both levels: slice 264 ps and 31.5 ps (run S2); the top's report stopped at its hold-cell miss before these figures (run T3)
   * - DR9
     - 848 macro inputs a slice at about five hold buffers each take 5.3% of cell area, and shift hold adds 2.2%, over the 7% cap.
     - medium
     - Macros are clocked about 50 ps ahead of their flops from a tap of their own, and hold buffers are budgeted.
     - the hold-cell share of the clock reports and ``make check-vt-share``: slice 3.96% (run S2), top 8.47%, over the cap and listed (run T4); sign-off hold at FF on the slice (passed, run SO1)
   * - DR10
     - Two requests to one record two cycles apart lose the first update, because only the U2 register was forwarded.
     - high
     - Forwarding takes the newest value from ``u2``, the write buffer or the last write, for every spacing.
     - slice bench run ``same_record``, spacings one to four with and without dump reads
   * - DR11
     - A 14-bit slow average keeps 4 fraction bits over a 104 dB span, so with a 2^-10 factor it stops 4 to 8 dB from the true level.
     - high
     - Fast averages 12 bits, slow averages 16 bits. The specification states the rounding and the longest time constant held within 0.5 dB.
     - slice bench run ``average_step``
   * - DR12
     - Registering ready at the pin without a second entry loses or repeats a word when ready falls or rises.
     - medium
     - Two-entry register slices on every valid and ready pair.
     - slice bench run ``backpressure``; top bench run ``report``
   * - DR13
     - Request A to record R reads at cycle 0 and B to R reads at cycle 3. A's result waits in the write buffer, which drains at cycle 4, so at cycle 5, when B is in U2, A's result is neither in ``u2``, in the write buffer nor in the U3 write data. B starts from the old record and A's update is lost. Spacing two fails likewise without a buffer.
     - high
     - The bank keeps the address and data of the macro write made in the previous cycle (``last_write``) as a fourth forwarding source, behind ``u2`` and the write buffer.
     - slice bench run ``same_record``, spacings one to four with and without port conflicts
   * - DR14
     - With the divider held while both resets are asserted, ``axil_clk`` stops at power-up. The SoC releases ``axil_aresetn`` through a synchronizer on ``axil_clk`` and waits, ``core_rst_n`` stays low, and start-up hangs. No length of joint reset gives the configuration flops a clock edge.
     - high
     - The divider is never held. It is cleared for one core cycle when both resets become asserted together, then runs.
     - top bench run ``reset_min``, with ``axil_aresetn`` released by a bench synchronizer on ``axil_clk``; the four-state reset simulation
