Runs
====

Every run below was made from a clean checkout of the named commit, with
4 threads. Figures are at SS with 5% derates and 20 ps of setup
uncertainty unless a column says otherwise. WNS and TNS are setup, hold is
the worst hold slack at FF, and area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - fbebf4a with ``LANES`` = 4
     - slice
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 6,442
     - ``lanes.rst``
   * - S2
     - 09000ce
     - slice
     - detailed route, GDS
     - +21.2
     - 0
     - +5.1
     - 0
     - 0
     - 7,266
     - ``slice_first_route.rst``
   * - T1
     - 09000ce
     - top
     - placement, trial route
     - -35.3
     - -5,254
     - not judged
     - 0
     -
     - 5,692
     - ``top_first_place.rst``
   * - SO1
     - 09000ce
     - slice
     - whole sign-off, four modes
     - +35.9
     -
     - +4.0
     - 0
     - 0
     - 7,266
     - ``slice_first_route.rst``
   * - M1
     - 09000ce
     - slice
     - mutants, 24 of 30
     -
     -
     -
     -
     -
     -
     - ``slice_first_route.rst``
   * - S3
     - 6e47789
     - slice
     - detailed route, GDS
     - +20.2
     - 0
     - +4.2
     - 0
     - 0
     - 7,354
     - ``slice_first_route.rst``
   * - T2
     - 6e47789
     - top
     - placement, trial route
     - +1.3
     - 0
     - not judged
     - 0
     -
     - 5,705
     - ``top_first_place.rst``
   * - M2
     - 6e47789
     - top
     - mutants, 20 of 30
     -
     -
     -
     -
     -
     -
     - ``top_first_place.rst``
   * - T3
     - 00cfe10
     - top
     - detailed route
     - +11.8
     - 0
     - +5.3
     - 0
     - 1
     - 6,506
     - ``top_first_route.rst``
   * - S4
     - b893667
     - slice
     - detailed route, GDS; sign-off power and ir
     - +11.5
     - 0
     - +5.8
     - 0
     - 0
     - 7,312
     - ``slice_first_route.rst``
   * - T4
     - b893667
     - top
     - detailed route
     - 0.0
     - 0
     - +1.7
     - 0
     - 0
     - 6,544
     - ``top_first_route.rst``
   * - M3
     - fde78d9
     - top
     - mutants, 27 of 30 (seed 1), 26 of 30 (seed 2)
     -
     -
     -
     -
     -
     -
     - ``top_first_route.rst``
   * - SO2
     - 7ec95b8
     - slice
     - whole sign-off, four modes: PASS
     - +28.4
     -
     - +8.5
     - 0
     - 0
     - 7,312
     - ``slice_first_route.rst``
   * - T5
     - 7ec95b8 with the 60 ps ingress lead
     - top
     - detailed route; sign-off timing
     - +9.2
     - 0
     - +5.6
     - 0
     - 0
     - 6,223
     - ``top_first_route.rst``
   * - T7
     - d1757b5
     - top
     - detailed route; sign-off timing: PASS
     - +7.8
     - 0
     - +4.2
     - 0
     - 0
     - 6,303
     - ``top_first_route.rst``
   * - FT1
     - 3460da6
     - top and slices, flat
     - flat timing, four modes
     - +9.3 (func), -8.0 (mbist)
     -
     - -10.6 (shift, FF)
     -
     -
     -
     - ``top_first_route.rst``
   * - FT2
     - 8f9179f on the T7 layout
     - top and slices, flat
     - flat timing, four modes, sign-off's extraction
     - +3.2
     -
     - +1.0 (shift, FF)
     -
     -
     -
     - ``top_first_route.rst``
   * - SOT1
     - d1757b5
     - top
     - whole sign-off, four modes: FAIL on gatesim, equiv, rtl and ir; timing audits not reached
     -
     -
     -
     - 0
     - 0
     - 6,303
     - ``top_first_route.rst``
   * - SOT2
     - b43bc9b
     - top
     - whole sign-off, four modes: OPEN, 28 checks pass, ir listed
     - +3.4
     -
     - +0.9
     - 0
     - 0
     - 6,303
     - ``top_first_route.rst``
   * - G1
     - d0dc3c1 on the T7 layout
     - top
     - drop split, seven runs of the drop estimate
     -
     -
     -
     -
     -
     - 6,303
     - ``top_grid.rst``
   * - T8
     - d0dc3c1
     - top
     - detailed route, new grid
     - +10.3
     - 0
     - +4.5
     - 0
     - 0
     - 6,385
     - ``top_grid.rst``
   * - T9
     - 3f26a11
     - top
     - detailed route, slice views from sign-off's extraction
     - -3.1 (flow's extraction)
     - 0
     - +5.9
     - 0
     - 1
     - 6,596
     - ``top_eco.rst``
   * - E0
     - 3f26a11
     - slice
     - ECO, no change
     - +28.4
     - 0
     - +8.5
     -
     - 0
     - 7,312
     - ``top_eco.rst``
   * - E1
     - 3f26a11
     - top
     - ECO on T9, 222 cells added
     - +4.3
     - 0
     - +1.0
     -
     - 0
     -
     - ``top_eco.rst``
   * - FT3
     - 3f26a11 on the E0 and E1 layouts
     - top and slices, flat
     - flat timing, four modes, sign-off's extraction
     - +4.5
     - 0
     - +1.8 (shift, FF)
     -
     -
     -
     - ``top_eco.rst``
   * - R1
     - f8a5ff1, clean checkout
     - both levels
     - make signoff: slice SIGNOFF PASS, 13 of 15 steps passed; top sign-off failed on a bench fault, hand-off on a stale list
     - +28.4 (slice)
     - 0
     - +8.5 (slice)
     - 0
     - 0
     - 7,312 (slice)
     - ``release.rst``
   * - R2
     - 39fd160 on the R1 layout
     - top
     - whole sign-off: SIGNOFF PASS, 28 checks
     - +3.9
     - 0
     - +0.6
     - 0
     - 0
     - 6,613
     - ``release.rst``
   * - SP2
     - 4c9cff9 with spares
     - top
     - ECO stopped: hold cells 11.5% of the cell area
     - -51.0
     -
     - +4.2
     - 0
     - 0
     -
     - ``spares.rst``
   * - SP3
     - e504f0b before the clock-mux clearance
     - both levels
     - top ECO stopped on a router marker on the clock trunk
     - +10.7 (top)
     - 0
     - -1.4 (top)
     - 0
     - 1
     -
     - ``spares.rst``
   * - SP4
     - as SP3, 58 clusters at 24 um
     - top
     - route: hold cells 7.45% of the cell area
     -
     -
     - +4.1
     - 0
     - 0
     -
     - ``spares.rst``
   * - SP5
     - 46b31c8
     - both levels
     - ECO, GDS; own checks; the top's timing, function and layout checks found one hold miss
     - +19.7 (slice), +4.2 (top), ECO timing
     - 0
     - +8.0 (slice), +1.6 (top)
     - 0
     - 0
     - 7,525 (slice)
     - ``spares.rst``
   * - SP6
     - with the ECO's hold target at 3 ps
     - both levels
     - ECO, GDS, hand-off
     - +4.3 (top), ECO timing
     - 0
     - +3.2 (top)
     - 0
     - 0
     -
     - ``spares.rst``
   * - BS1
     - e504f0b, synthesis only
     - slice
     - both modes timed on the synthesized netlists, before and after the select buffer
     -
     -
     -
     -
     -
     -
     - ``select_buffer.rst``
   * - R3
     - 07c399d, clean clone
     - both levels
     - make signoff with --release: SIGNOFF PASS at both levels, 15 of 15 steps passed
     - +37.4 (slice), +11.0 (top)
     - 0
     - +8.0 (slice), +1.1 (top)
     - 0
     - 0
     - 7,525 (slice), 6,475 (top)
     - ``release_1_1.rst``
   * - D1
     - 07c399d, R3's layouts
     - slice
     - drc with seeds 1 to 4: every draw clean, 126 of 260 windows with R3's
     -
     -
     -
     -
     - 0
     -
     - ``release_1_1.rst``
   * - DE1
     - working tree before e54d199, no new register
     - top (change)
     - metal change, ECO timing
     - -331.9
     -
     - +3.1
     - 0
     - 0
     -
     - ``ducting_end.rst``
   * - DE2 to DE7
     - working trees before e54d199, spare flop
     - top (change)
     - metal change, ECO timing
     - -67.9 to +1.0
     -
     - +3.2 to +3.3
     - 0
     - 0
     -
     - ``ducting_end.rst``
   * - DE8
     - e54d199
     - top (change)
     - metal change, ECO timing, GDS
     - +4.2, ECO timing
     - 0
     - +3.3
     - 0
     - 0
     -
     - ``ducting_end.rst``
   * - R4
     - f520a3c, clean clone
     - both levels, the top with the ducting end
     - make signoff with --release: 17 of 19 steps passed; slice gatesim fails one run, top fails levels alone
     - +37.4 (slice), +10.9 (top)
     - 0
     - +8.0 (slice), +1.1 (top)
     - 0
     - 0
     - 7,525 (slice), 6,475 (top)
     - ``release_1_2.rst``
   * - D2
     - f520a3c, R4's layout of the changed top
     - top (change)
     - drc with seeds 1 and 2 beside sign-off's draw: every draw clean; with sign-off's draw (R4, and R5 on the same layout) they cover the 32 windows of the 59 rerouted nets
     -
     -
     -
     -
     - 0
     -
     - ``release_1_2.rst``
   * - R5
     - 86adf8c, clean clone
     - both levels, the top with the ducting end
     - make signoff with --release: all 19 steps passed; SIGNOFF PASS for the slice and the changed top
     - +37.4 (slice), +10.9 (top)
     - 0
     - +8.0 (slice), +1.1 (top)
     - 0
     - 0
     - 7,525 (slice), 6,475 (top)
     - ``release_1_2.rst``, ``slice_mutant_102.rst``
   * - R6
     - c37b701, clean clone
     - both levels, the top with the ducting end
     - make signoff with --release: all 19 steps passed; SIGNOFF PASS for the slice and the changed top, with the ducting end flag proof in the own checks
     - +37.4 (slice), +10.9 (top)
     - 0
     - +8.0 (slice), +1.1 (top)
     - 0
     - 0
     - 7,525 (slice), 6,475 (top)
     - ``release_1_2.rst``, ``slice_mutant_102.rst``
   * - T10
     - b709d0f and e5e19cc
     - both levels, release 1.3
     - ECO: one endpoint 0.6 ps short of setup in func_ss and mbist_ss after two repair sweeps
     - -0.6 (top)
     - -4.6
     - +3.0 (top)
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - T11
     - T10 with port buffers taken to their pins at placement
     - top
     - detailed route, stopped
     - -117.9
     -
     - +3.6
     - 0
     -
     -
     - ``release_1_3.rst``
   * - L1
     - 95889dc
     - both levels, release 1.3
     - ECO with port buffers taken to their pins; scan, floorplan and own checks passed
     - +29.1 (slice), +4.1 (top)
     - 0
     - +8.1 (slice), +3.0 (top)
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - R7
     - ab4aaae, clean clone (record rows of 621113b)
     - both levels, release 1.3
     - make signoff with --release: 14 passed, 1 failed; the top's timing audits ran past the time-out and its recorded power was 31.2 mW against 578.9 mW
     - +29.1 (slice), +6.7 (top)
     - 0
     - +7.3 (slice), +2.8 (top)
     - 0
     - 0
     - 7,595 (slice), 6,368 (top)
     - ``release_1_3.rst``
   * - L2
     - 2c99e9f
     - top, release 1.3
     - ECO closed; sign-off's electrical check failed on test_mode's wire after its port buffer was taken to the pin
     - +4.6 (top)
     - 0
     - +0.7 (top)
     - 0
     - 0
     -
     - ``release_1_3.rst``
   * - R8
     - fc1be1f, clean clone
     - both levels, release 1.3
     - make signoff with --release: 13 passed, 2 failed; slice SIGNOFF PASS; top failed the record of excepted endpoints alone (656 against 652); hand-off read-back short on re{k}_ready setup through the model
     - +29.1 (slice), +4.8 (top)
     - 0
     - +7.3 (slice), +0.7 (top)
     - 0
     - 0
     - 7,595 (slice), 6,392 (top)
     - ``release_1_3.rst``
   * - H1
     - d248e75, R8's build
     - top hand-off
     - hand-off step again with re{k}_ready setup at SS listed as short: passed, 43 views, 598.3 MB
     -
     -
     -
     -
     -
     -
     - ``release_1_3.rst``
   * - M4
     - c78dbc0, project build
     - top, sources
     - sign-off's bench, coverage and mutants: passed; mutants 96.7%, survivors 18 and 102
     -
     -
     -
     -
     -
     -
     - ``release_1_3.rst``
   * - C1
     - fd9cc6d, R8's build
     - top
     - sign-off's slack, constrained, exceptions, size and placement with --record: passed; 656 excepted endpoints recorded
     - +4.8
     - 0
     - +0.7
     -
     -
     - 6,392
     - ``release_1_3.rst``
   * - R9
     - fd9cc6d, moved to 1b24528 before the top's record check
     - both
     - make signoff with --release: 15 passed, 0 open, 0 failed; SIGNOFF PASS for the slice and the top
     - +29.1 (slice), +4.8 (top)
     - 0
     - +7.3 (slice), +0.7 (top)
     - 0
     - 0
     - 7,595 (slice), 6,392 (top)
     - ``release_1_3.rst``
