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

The drop is worst in the channel between banks 0 and 1 at the height of the
macro stacks, where the M5 and M6 straps end at the macros and the current
of the two bank pipelines and the macro clock buffers has the longest way
to the M6 pins. ``record`` failed because ``runs/signoff.csv`` did not exist
yet. Not run here: the top, and any ECO.
