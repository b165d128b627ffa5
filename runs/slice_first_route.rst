Slice through routing and its first whole sign-off (S2, S3, M1, SO1)
====================================================================

The slice went from synthesis to GDS at full size in one make call from a
clean checkout (S2, commit 09000ce), and the same build went through a
whole sign-off run in all four modes (SO1). After the top's first placement
the slice's ``re_ready`` budget changed (S3, commit 6e47789), which changed
synthesis a little and the layout figures within a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Synthesized cells
     - 39,601
     - 39,859
   * - Utilization at floorplan, die
     - 62.95%, 124.146 x 198.720 um
     - 63.02%, same die
   * - Placed setup WNS (ideal clocks)
     - +16.9 ps
     -
   * - Global route overflow
     - 0
     - 0
   * - Routed setup WNS, SS
     - +21.2 ps
     - +20.2 ps
   * - Routed hold WNS, FF
     - +5.1 ps
     - +4.2 ps
   * - Router markers after routing and fill
     - 0
     - 0
   * - Insertion, skew at SS
     - 264.2 ps, 31.5 ps
     - 269.7 ps, 33.5 ps
   * - Macros ahead of flops, SS
     - 42 to 57 ps
     -
   * - SLVT share, hold-buffer area
     - 16.3%, 3.96%
     - 24.6%, 4.02%

The sign-off run took 33 minutes on 4 cores. Lines from its report::

    PASS  slack        72 of 72 items passed
    PASS  clocks       20 of 20 items passed
    PASS  sdc          38 of 38 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.63071 % (at most 0.4), 4.41 mV at macro_clkbuf_u_bank1_u_ram128_u_macro_2 (42.714, 85.05)
            fail drop/VSS: 0.68543 % (at most 0.4), 4.8 mV at _47392_ (42.768, 84.78)
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL ise_slice (not signed off): 26 passed; failed: mutants, ir, record

Its figures: setup slack +35.9 ps, hold slack +4.0 ps over all modes and
corners, clock latency 243 ps, skew 30.5 ps, port skew 18.9 ps, 67.5 mW on
the full-load workload (48.8 mW of it the macros' stated figures), so the
drop is an estimate.

Mutants (M1): the first draw caught 24 of 30. The bench then got a check of
``mbist_fail`` in every cycle, every shift setting in every bank, and every
pair of spacings from one to four cycles in every bank; the next draws
caught 27 of 30 (seed 1) and 28 of 30 (seed 2), and control logic 20 and
19 of 20. The remaining survivors change no output that a test written from
the specification can judge: a clock gate's clock inverted on a buffer entry
that is never read in the cycle it is written, BIST starting one to three
cycles earlier after traffic, which the specification does not time, and a
fail flag that only a real macro fault would show.

``record`` failed because ``runs/signoff.csv`` did not exist yet. Not run
here: the top, and any ECO.

Denser grid (S4)
----------------

The drop was worst in channel 0, where the rows run on 4.5 um past the last
M5 strap and end at the macro halo, so the rails under bank 1's capture
strip (192 U1 flops and the macro clock buffers) were fed from one side
only. Channel 1's straps happened to fall within 1.3 um of its row ends.
Halving the M5 pitch to 2.7 um puts every rail end within 2.7 um of a via
stack and halves the current through each M5 to M6 via; the rails, the M6
straps and the M6 pins stay as they were. Variants were compared on the
routed slice with sign-off's drop alone:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop (mV)
   * - M5 at 5.4 um (before)
     - 4.44
   * - 5.4 um plus straps at each channel's row ends
     - 2.61 (VSS 2.91)
   * - M5 at 2.7 um, 0.12 um wide (chosen)
     - 1.92
   * - 3.6 um, 0.216 um wide
     - 1.44
   * - 2.7 um, 0.216 um wide
     - 1.24

The chosen grid is the smallest change with about 30% of margin. Sign-off's
``power`` and ``ir`` on it::

    PASS  ir  drop/VDD 0.267 %, 1.87 mV at (82.944, 105.57)
              drop/VSS 0.287 %, 2.01 mV at clkbuf_leaf_0_core_clk (82.944, 105.84)

at 68.0 mW. With it (S4) the slice routes with no overflow and no marker,
setup +11.5 ps at SS and hold +5.8 ps at FF, 3.13% of cell area in hold
cells, 23.5% SLVT, and a tree of 252.1 ps with 29.0 ps of skew. The 8.7 ps
less setup margin than S3 is not shown to come from the grid. Not run on
the new grid: a whole sign-off, so DRC with the doubled M5 straps is
unchecked.

Second whole sign-off (SO2)
---------------------------

The S4 slice had a whole sign-off run in all four modes, first with
``--record``, which wrote ``runs/signoff.csv``, and then without it, once the
pending row for the missing record was removed. The second run took 26
minutes on 8 cores and passed every check that applies::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ise_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup slack +28.4 ps (func and mbist at SS) and hold slack
+8.5 ps (every mode at FF), clock latency 236.9 ps at SS, skew 29.5 ps,
port skew 15.1 ps, 68.0 mW, drop 0.287%, lines 99.6% and branches 97.9%
covered, mutants 90% (27 of 30) and control logic 100%. The three
survivors are those of M1: a clock gate's clock inverted on a dump record
buffer, and two idle terms that only move the start of BIST.

DRC ran on a sample of windows, as sign-off draws them, so the doubled M5
straps are checked only in those windows. The slice's own flat timing
inside the top is recorded with the top.
