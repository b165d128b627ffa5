Lanes from the first count (S1, S2)
===================================

The plan sets ``LANES`` between 3 and 6 to the value whose slice comes
nearest 37,000 cells. We synthesized the full slice at SS with the project's
settings (registers kept with their names and polarity, three thresholds
mixed) at 4 and at 3 lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
   * - S1
     - 4
     - 44,155
     - 9,975
     - 6,442
     - 17.3%
   * - S2
     - 3
     - 39,601
     - 9,320
     - 5,954
     - 18.2%

Even 3 lanes exceed 37,000, so ``LANES`` is 3 and the planned slice size is
corrected to about 41,000 cells in the plan. Registers are a quarter of the
cells, and the ASAP7 scan flop has only an inverted output, so nearly every
register brings its own inverter.

Three lanes leave 0.6% of headroom on the rate: 3 x 1,475.1 = 4,425 M RE/s
against the 4,400 of a fully loaded cell. The slice bench's workload run
(full sounding slot, source always valid) measured 4,424.8 M RE/s, or
0.99990 REs per lane per cycle, so the lanes are busy in every cycle. The
top bench's workload measured 4,425 for its slowest cell.

Nothing was left unchecked here, except that the 4-lane figure came from a
copy of the checkout with the package edited, since the parameter is never
overridden at instantiation.
