Top placed at full size (T1)
============================

The top was synthesized with the eight slices as hard macros (29,358
cells, 8,367 registers), floorplanned from the slices' routed abstract and
placed with the slices timed by their routed SS view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 540.864 x 494.910 um (the plan's estimate was 500 x 460, for a smaller slice)
   * - Channels between slices and to the die edge
     - 8.64 to 8.91 um, limit 12 um
   * - Spine
     - 80.19 um, 11.4% of its area used
   * - Worst spine cut
     - 1,880 wires against 2,828 free M4 and M6 tracks (66.5%), at the west end
   * - Cut between columns 0 and 1
     - 1,608 wires (56.9%)
   * - Placed cells, area
     - 37,648 cells, 5,692 um2, 12.3% SLVT
   * - Setup WNS, TNS
     - -35.3 ps, -5,254 ps
   * - Trial global route
     - closed with no overflow

The worst paths all run from a slice's ``re_ready`` back to the enables of
the 215 output flops of that cell's register slice at the west edge::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_re_slice3.out_data[210]$_DFFE_PP_
      202.8 ^ u_slice3/re_ready (ise_slice)
      501.0 v rebuffer14125/Y (BUFx12f_ASAP7_75t_SL)
      664.5 ^ u_re_slice3.out_data[210]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      -35.3   slack (VIOLATED)

The slice drives ``re_ready`` 203 ps after its clock, because its own
budget on that port gave half the cycle away and the slice flow spent it.
The return then crosses about 420 um of spine and fans out to 215
enables. Earlier placements of the same netlist read -17.8 and -18.6 ps,
so this path moves by about 20 ps with any change to global placement.

Fix for the next run: ``re_ready`` gets a 500 ps output budget in the
slice, so the slice must drive it within 158 ps of its clock (a flop at the
pin and an output buffer need about 80). The inferred gating check at the
test-clock muxes, which read -9.7 ns of hold here because ``test_mode`` is
left free in the flow, is disabled in the top's flow constraints, since
that pin is static. The floorplan check failed on one register: the BIST
start register of slice 4 had been moved 9 um west of the spine centre by
repair, towards its slice. That register belongs with its slice rather
than with the TAP, so the check now lets the per-slice start registers
leave the centre.

Not checked in this run: hold (no clock tree yet) and anything after
placement.

Second placement (T2)
---------------------

With the 500 ps ``re_ready`` budget in the slice and the gating check off,
the same floorplan placed with setup WNS +1.3 ps and TNS 0 (29,413
synthesized cells, 5,705 um2 placed), and the placed hold with ideal clocks
read +23.7 ps. The floorplan check passed all seven rules. The first draw
of mutants on the top (M2, 22 minutes) caught 20 of 30 against the 26
needed, with control logic passing. Most survivors sit in one of the eight
slices, which the top's runs exercise through one or two cells only; the
top bench is being spread over all eight cells.
