Top power grid (G1, T8)
=======================

The top's whole sign-off run SOT2 gave a static drop of 3.13% on VDD and
3.17% on VSS against the top's share of 2.0%, worst at the slices' supply
terminals. The top's own cells dropped at most 11 mV.

Where the drop was (G1)
-----------------------

Sign-off's per-segment currents (``ir/VDD.current.csv`` of SOT2) show how
its solver loads a hard block. Inside ``u_slice0`` every M6 supply pin
carries current only from the M7 straps on either side to one node at
x = 70.740 um, the middle of the pin, and the pins' V6 cuts at the strap
left of it (x = 67.664 um) carry 1.7 to 2.5 mA each::

    M6,67.6640,60.2970,M6,70.7400,60.2970,2.557e-03
    M6,67.6640,108.8970,M6,70.7400,108.8970,2.518e-03
    M6-M7 cuts at x = 67.664: 2.505e-03, 2.455e-03, 2.369e-03 A

So each slice's 97 mA leaves the grid along one column in the middle of
the slice. The segments over ``u_slice0`` also show the mesh carrying it
there: one M9 segment at x = 70.432 um, the bump column over the slice's
middle, carries 10.2 mA.

The flow's drop estimate (``make ir-top``) now follows that model. It runs
in OpenROAD, takes the kit's sheet resistances, and loads each slice with
the 67.99 mW of its own sign-off run. On the T7 layout it gives 3.12%
(VDD) and 3.15% (VSS), against sign-off's 3.13% and 3.17%. The split
(``make ir-split-top``) runs it once more for each layer with that layer's
resistance scaled to 1/1000. The fall in the worst drop is that layer's
part, with the current free to take another path. The parts do not add up,
since each one also changes the paths of the others.

.. list-table:: Split of the worst drop on the T7 grid (mV)
   :header-rows: 1

   * - Layer scaled
     - VDD
     - Falls by
     - VSS
     - Falls by
   * - none
     - 21.86
     -
     - 22.07
     -
   * - M6, the slices' pins
     - 7.15
     - 14.71
     - 7.17
     - 14.90
   * - V6, M7 to the pins
     - 21.62
     - 0.24
     - 21.80
     - 0.27
   * - M7 straps
     - 18.61
     - 3.25
     - 18.34
     - 3.73
   * - V7, M7 to M8
     - 21.39
     - 0.47
     - 21.54
     - 0.53
   * - M8 mesh
     - 13.54
     - 8.32
     - 13.80
     - 8.27
   * - V8, M8 to M9
     - 20.85
     - 1.01
     - 21.09
     - 0.98
   * - M9 mesh
     - 16.60
     - 5.26
     - 16.63
     - 5.44

The run along the slices' M6 pins to the nearest M7 strap dominates. The
VDD straps stood 10.8 um apart, so the middle of a pin could lie up to
5.4 um from a strap, on a pin of 0.288 um. The M8 and M9 mesh came second,
since the current of a whole slice had to reach its middle column through
straps of 1.6 um on a 10 um pitch. The cuts take little. The slices' pin
pattern itself is not the cause: its 36 pins a net take a V6 array at every
crossing, and the cuts take 0.24 mV.

The layout tool's own solver gave 0.94% on the same grid, with the same
resistances, loads and feed points, because it spreads a block's current
over the whole of its pins. The flow's estimate therefore runs in OpenROAD,
as ``tools/README.rst`` notes.

Redesign (T8)
-------------

No top signal crosses a slice on M7: in the routed T7 layout every M7
signal wire lies over the spine or the central channel (a count of the
DEF's M7 wires against the eight slice outlines found none over a slice).
The slices can therefore take far denser M7 straps than the spine.

- Over each slice a grid of its own takes the core's M7 straps' place, at a
  quarter of the spine's pitch (2.7 um a net, 0.544 um wide). The middle of
  any pin then lies within 1.35 um of a strap of its net.
- M8 and M9 straps are 1.5 um wide with VDD and VSS alternating every
  2.5 um. The kit allows 2 um at most, with 1 um between wide straps. The
  mesh sits a quarter pitch off the bump centres, so that three straps of
  the bump's own net lie wholly under every 16 um pad on both lattices. The
  bump lattices are unchanged, and each bump feeds its three straps at four
  points each (1,320 points on VDD and 1,200 on VSS).
- The M7 straps over the spine and the channels keep their pitch, so the
  spine's signal tracks and the clock trunk lose nothing.

Trials on the floorplan, with the same estimate, showed each part's weight
before the layout run.

.. list-table:: Trials on the floorplan, VDD
   :header-rows: 1

   * - M7 over the slices
     - M8 and M9
     - Drop
   * - 10.8 um (T7)
     - 1.6 um every 5 um
     - 3.12%
   * - 10.8 um
     - 1.5 um every 2.5 um
     - 1.97%
   * - 5.4 um
     - 1.6 um every 5 um
     - 2.41%
   * - 2.7 um
     - 1.6 um every 5 um
     - 2.17%
   * - 5.4 um
     - 1.5 um every 2.5 um
     - 1.33%
   * - 2.7 um
     - 1.5 um every 2.5 um
     - 1.03%

The top was then laid out again with the new grid (T8), with no other
change. The flow's estimate on the routed T8 layout gives 1.035% on VDD
(7.25 mV, worst at ``u_slice6``) and 1.148% on VSS (8.04 mV, worst at
``u_slice3``). With the slice's own 0.287% (SO2), the two levels stay
within 1.44% at full load, or 1.8% at 1.25 times full load, against 3%.

.. list-table:: T7 and T8 after detailed routing
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - Setup WNS at SS (ps)
     - +7.8
     - +10.3
   * - Hold WNS at FF (ps)
     - +4.2
     - +4.5
   * - Hold cells, share of cell area
     - 3.95%
     - 4.50%
   * - SLVT share of cells
     - 19.36%
     - 23.38%
   * - Overflow, router markers
     - 0, 0
     - 0, 0
   * - Drop, flow estimate (VDD, VSS)
     - 3.12%, 3.15%
     - 1.04%, 1.15%

Not yet run: sign-off's ``ir``, ``drc`` and ``grid`` checks on the T8
layout. The figures above are the flow's estimate, which matched sign-off
to 0.04 points on T7. Both rest on the fakeram views and the statement of
work's macro power, so they are estimates.
