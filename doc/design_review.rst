Design review
=============

The plan was reviewed against the requirements by readers who had no part
in writing it. Each fault below was shown with a concrete failing case, and
the plan carries the fix. The last column names the runs and tests that now
cover each fault, with run names from the table of runs. Bench runs count
only where they passed on the RTL and, in sign-off's gate-level check, on the
synthesized and the final netlist. A fault that nothing covers yet is marked
as open.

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
     - Top bench runs ``core_reset`` (top registers read throughout each core reset) and ``reset_min`` (``axil_clk`` must start within 64 core cycles of power-on and keep running in every reset), run SOT2. Sign-off ``sdc`` (39 of 39) and ``slack`` (72 of 72) at the top in all four modes, with the AXI4-Lite budgets counted from ``axil_clk``, run SOT2.
   * - DR2
     - Macros are never cleared. From all ones every persistence count starts at 255, so every PRB raises a hit on its first update, and four-state simulation leaves the hit decision unknown.
     - high
     - Zero sweep of all 256 entries of every bank after each core reset, with ``re_ready`` and the dump held until it ends.
     - Slice bench run ``resets``, run SO2. Sign-off ``gatesim`` runs every bench run from all ones and three random starts on the final netlist of the slice (run SO2) and of the top (run SOT2). The four-state reset simulation of the top (``make check-reset-xsim``, six release orders) passes on the frozen RTL at commit 39a855c but has no run record.
   * - DR3
     - A core reset during a cell read on the control bus dropped it, and RVALID never came. During the reset cell accesses were still accepted.
     - medium
     - Cell addresses answer SLVERR while the core domain is in reset, and an access in flight when the reset arrives completes with SLVERR.
     - Top bench run ``core_reset``: a core reset of minimum length at each of 24 offsets after the handshake of a cell read and of a cell write, then the first access after the reset, run SOT2.
   * - DR4
     - ``ctl_valid`` launched on ``cfg_clk`` is high for two core edges, so a side-effecting access ran twice. A one-cycle ``ctl_rvalid`` could fall between ``cfg_clk`` edges and be missed.
     - medium
     - The bridge on ``core_clk`` raises one single-cycle ``ctl_valid`` per request and holds the answer until a ``cfg_clk`` edge takes it.
     - Top bench run ``axil`` (exactly one execution of each access, counters read during traffic add up exactly, one dump for each write of ``DUMP``), run SOT2. Slice bench run ``control`` (requests back to back, clear-on-read counters during traffic), run SO2.
   * - DR5
     - ``scan_out[k]`` was driven by the falling-edge lockup latch of the last slice and missed its budget by about 170 ps. ``tdo`` launched on the falling edge could not meet 10 ns against a rising capture.
     - medium
     - Each top chain ends in a rising-edge scan flop. ``tdo`` changes on the falling edge and its output delay is set against the falling edge.
     - Sign-off ``slack`` in ``shift`` and ``capture`` at SS, TT and FF at both levels (runs SO2, SOT2), where ``scan_out[6]`` has 9.51 ns of setup slack at SS and ``tdo`` is timed against the falling edge. On the final netlists every chain of both levels shifts end to end, the top's through all eight slices, and a cut or swapped chain link fails (``make check-scan`` and ``selftest-netlist-sims`` in run R1).
   * - DR6
     - With a dump, event and control bus per slice, the spine cut west of the last column carried about 2,000 wires against 2,042 usable tracks. A full merge table of 819 x 8 bits would be 6,552 flops.
     - high
     - Column hubs merge the slices' streams onto one dump, one event and one control bus. The merge table has 64 entries.
     - Top routed with no overflow and no router marker (runs T4, T7), and sign-off ``routing`` with no violation (run SOT2). Spine track count of 1,880 wires against 2,828 free tracks at the west end, 66.5% (run T2). Top bench run ``collector`` fills the 64-entry merge table and replaces entries, run SOT2.
   * - DR7
     - VDD and VSS alternating on one 50 um grid put each rail's feed points 71 to 100 um apart, for 1.8 to 3.2% of drop against a 1.6% top budget.
     - high
     - Each rail has its own 50 um lattice, the second offset by 25 um, fed on the M9 straps under each pad. The drop is split 0.4% to the slice and 2.0% to the top.
     - Sign-off ``ir`` at both levels (run R1). The first top grid missed with 3.13% and 3.17% (run SOT2). The split of that drop (run G1) put most of it on the run along the slices' M6 pins, and the grid now has M7 straps at 2.7 um over the slices and a wider M8 and M9 mesh (runs T8, T9): sign-off ``ir`` passes with 1.04% on VDD and 1.39% on VSS (run R2), and in the slice with 0.287% (run R1).
   * - DR8
     - The longest clock leaf is 454 um, not 410, and costs 232 to 260 ps of the 266 ps left to the top.
     - medium
     - Slice tree built to about 320 ps, top trunk on M7 and M6 at double width and spacing.
     - The project's clock reports. Slice 252.1 ps of insertion and 29.0 ps of skew at SS against 380 and 60 ps (run S4). Top 501.3 ps and 72.6 ps at SS with the slices' views, and 530.9 ps for the divided clock, against 646, 120 and 765 ps (run T7). Flat timing gives 500.3 ps and 72.5 ps over all 82,383 flops (run FT1).
   * - DR9
     - 848 macro inputs a slice at about five hold buffers each take 5.3% of cell area, and shift hold adds 2.2%, over the 7% cap.
     - medium
     - Macros are clocked about 50 ps ahead of their flops from a tap of their own, and hold buffers are budgeted.
     - Hold cells in the clock reports are 3.13% of the cell area in the slice (run S4) and 5.29% at the top after its ECO (run E1), against 7%. Macros are clocked 44 to 60 ps ahead of their flops at SS (run FT1). Sign-off hold at FF passes at both levels, +8.5 ps (run R1) and +0.6 ps (run R2). The RE inputs' hold in the scan modes at FF, which flat timing showed, is met by the ECO's delay buffers (run E1) and by flat timing (run FT3).
   * - DR10
     - Two requests to one record two cycles apart lose the first update, because only the U2 register was forwarded.
     - high
     - Forwarding takes the newest value from ``u2``, the write buffer or the last write, for every spacing.
     - Slice bench run ``same_record`` (every pair of spacings from one to four cycles on two records of each bank, alone and beside a dump, then dense traffic with dumps), run SO2. Model comparison in bench run ``model_case`` at both levels (runs SO2, SOT2).
   * - DR11
     - A 14-bit slow average keeps 4 fraction bits over a 104 dB span, so with a 2^-10 factor it stops 4 to 8 dB from the true level.
     - high
     - Fast averages 12 bits, slow averages 16 bits. The specification states the rounding and the longest time constant held within 0.5 dB.
     - Slice bench run ``average_step``: seeding, a step that the fast averages must settle within 150 updates and the slow ones within 2,600, and every ``K_FAST`` and ``K_SLOW`` on two records of each bank, run SO2.
   * - DR12
     - Registering ready at the pin without a second entry loses or repeats a word when ready falls or rises.
     - medium
     - Two-entry register slices on every valid and ready pair.
     - Slice bench run ``backpressure`` (random ready on the event and dump streams), run SO2. Top bench runs ``report`` (random ``rpt_tready``), ``axil`` and ``reset_min`` (random AXI4-Lite ready and valid delays), run SOT2.
   * - DR13
     - Request A to record R reads at cycle 0 and B to R reads at cycle 3. A's result waits in the write buffer, which drains at cycle 4, so at cycle 5, when B is in U2, A's result is neither in ``u2``, in the write buffer nor in the U3 write data. B starts from the old record and A's update is lost. Spacing two fails likewise without a buffer.
     - high
     - The bank keeps the address and data of the macro write made in the previous cycle (``last_write``) as a fourth forwarding source, behind ``u2`` and the write buffer.
     - Slice bench run ``same_record``, which needs each forwarding source in every bank, including the previous write at spacings two and three, run SO2.
   * - DR14
     - With the divider held while both resets are asserted, ``axil_clk`` stops at power-up. The SoC releases ``axil_aresetn`` through a synchronizer on ``axil_clk`` and waits, ``core_rst_n`` stays low, and start-up hangs. No length of joint reset gives the configuration flops a clock edge.
     - high
     - The divider is never held. It is cleared for one core cycle when both resets become asserted together, then runs.
     - Every top bench run powers up with ``axil_aresetn`` released through a bench synchronizer on ``axil_clk`` and fails if ``axil_clk`` has no edge within 64 core cycles. Run ``reset_min`` applies every reset combination at minimum length. Both passed in run SOT2. The four-state reset simulation (``make check-reset-xsim``) passes at commit 39a855c but has no run record.
