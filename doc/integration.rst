Integration notes
=================

Hibonite-ISE is delivered as the top level ``ise_top``, a block of
540.864 x 494.910 um with eight placed copies of the hardened slice
``ise_slice`` in two rows of four. The RE buses of the eight cells enter on
the west edge, the report stream and AXI4-Lite leave on the east edge, and
the clock, the core reset, the TAP and the scan pins sit on the north edge.
Signals route on M2 to M7. M8 and M9 carry only power and are fed from
bumps. Ports, registers and word formats are in the interface note, and
function, clocking and floorplan in the plan. These notes give what the chip
integrator needs beyond them.

Release 1.3 lays out both levels again from the RTL, the collector's
ducting end word of release 1.2 included, with the outlines, macro places,
pins, pin order and grid of release 1.1. Figures that name run R8
come from release 1.3, those that name run R3 from release 1.1. Unless a
run is named, the figures come from release 1.0, the top after its ECO
(run E1), which run R1 rebuilt from a clean checkout with an identical DEF
and run R2 took through a whole sign-off. The signal pins have not moved
since run T7. Coordinates are in um from the lower left corner of the die, and a
pin's coordinate is the centre of its shape.

Pin map
-------

There are 2,003 signal pins. Every one lies on the west, east or north
edge, and the south edge has none. The tables come from the pins of the
routed DEF, as placed by the top's pin script.

West edge
~~~~~~~~~

The RE buses occupy the spine edge, from y = 207.36 to 287.55 um. Each cell
takes an eighth of it (10.02 um) with 0.5 um between bands. From south to
north the cells run 0 to 3 and then 7 to 4, so that each bus lies on the
side of the spine where its slice is.

.. list-table::
   :header-rows: 1

   * - Band, from the south
     - Cell
     - Lowest pin, y (um)
     - Highest pin, y (um)
   * - 1
     - 0
     - 207.632
     - 217.104
   * - 2
     - 1
     - 217.680
     - 227.100
   * - 3
     - 2
     - 227.724
     - 237.136
   * - 4
     - 3
     - 237.708
     - 247.184
   * - 5
     - 7
     - 247.740
     - 257.196
   * - 6
     - 6
     - 257.744
     - 267.228
   * - 7
     - 5
     - 267.792
     - 277.264
   * - 8
     - 4
     - 277.836
     - 287.248

Each band holds the 216 pins of one cell in this order from south to north,
every field LSB first: ``re{k}_data[191:0]``, ``re{k}_carrier``,
``re{k}_symbol``, ``re{k}_prb``, ``re{k}_stream``, ``re{k}_type``,
``re{k}_last``, ``re{k}_valid``, ``re{k}_ready``. The pins are taken in
pairs, the first of each pair on M4 and the second on M6, so even data bits
are on M4 and odd data bits on M6. Each layer carries 108 pins of a band,
on average 0.088 um apart, snapped to the layer's tracks (0.048 um on M4,
0.064 um on M6). We checked that on each layer the pins follow this order
with no exception in all eight bands.

East edge
~~~~~~~~~

Both interfaces are on M4, one pin on every track (0.048 um). The report
stream lies south of the spine centre (y = 247.455) and AXI4-Lite north of
it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - y (um)
     - Order from the south
   * - Report stream
     - 135
     - 237.228 to 243.660
     - ``rpt_tdata[0]`` to ``[127]``, ``rpt_tuser[0]`` to ``[3]``, ``rpt_tlast``, ``rpt_tvalid``, ``rpt_tready``
   * - AXI4-Lite, clock and reset
     - 2
     - 249.276 to 249.324
     - ``axil_clk``, ``axil_aresetn``
   * - Write address
     - 17
     - 249.372 to 250.140
     - ``awaddr[0]``, ``awprot[0]``, ``awready``, ``awvalid``, ``awaddr[1]``, ``awprot[1]``, ``awaddr[2]``, ``awprot[2]``, ``awaddr[3]`` to ``[11]``
   * - Write data
     - 38
     - 250.188 to 251.964
     - ``wdata[0]``, ``wready``, ``wstrb[0]``, ``wvalid``, then ``wdata[n]`` and ``wstrb[n]`` for n = 1 to 3, then ``wdata[4]`` to ``[31]``
   * - Write response
     - 4
     - 252.012 to 252.156
     - ``bready``, ``bresp[0]``, ``bvalid``, ``bresp[1]``
   * - Read address
     - 17
     - 252.204 to 252.972
     - ``arvalid``, ``arready``, ``araddr[0]`` to ``[11]``, ``arprot[0]`` to ``[2]``
   * - Read data
     - 36
     - 253.020 to 254.700
     - ``rdata[0]``, ``rready``, ``rresp[0]``, ``rvalid``, ``rdata[1]``, ``rresp[1]``, ``rdata[2]`` to ``[31]``
   * - Interrupt
     - 1
     - 254.748
     - ``irq``

The AXI4-Lite names in the table drop the prefix ``axil_``. Within each
channel the pins are sorted by bit index, and a one-bit signal stands with
bit 0.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Order from the west
   * - TAP
     - M5
     - 266.412 to 266.604
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
   * - Scan
     - M5
     - 266.652 to 267.468
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
   * - Clock and reset
     - M7
     - 270.416 and 270.672
     - ``core_clk``, ``core_rst_n``

The TAP and scan pins are one group on M5 at 0.048 um, over the central
channel, so that their wires drop straight to the TAP at the spine centre.
``core_clk`` is on the M7 track nearest the die midpoint (x = 270.432), where
the clock trunk starts down the same channel, and ``core_rst_n`` is four M7
tracks east of it.

.. list-table:: Pin shapes
   :header-rows: 1

   * - Layer
     - Shape (um)
     - Pins
   * - M4
     - 0.084 x 0.024
     - 1,114
   * - M5
     - 0.024 x 0.084
     - 23
   * - M6
     - 0.070 x 0.032
     - 864
   * - M7
     - 0.032 x 0.070
     - 2

Power hookup
------------

The block has one supply pair, VDD and VSS, at 0.70 V nominal, with no
power domains.

Bumps
~~~~~

VDD and VSS bumps sit on two lattices of 50 um pitch, the VSS lattice offset
by 25 um in x and in y from the VDD lattice. Together they are centred on
the die.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - 110 (11 x 10)
     - 20.432 + 50 i, i = 0 to 10
     - 9.955 + 50 j, j = 0 to 9
   * - VSS
     - 100 (10 x 10)
     - 45.432 + 50 i, i = 0 to 9
     - 34.955 + 50 j, j = 0 to 9

A pad of 16 um is assumed. Three M9 straps of the bump's own net lie wholly
under every pad, and each is fed at four points on its centre line, 2 and
6 um either side of the bump centre in y. These 1,320 VDD and 1,200 VSS
points are the supply sources of the drop analysis. The pad itself, the
bump and the package are not modelled.

Straps
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - VDD centres (um)
     - VSS centres (um)
     - Extent
   * - M9
     - vertical
     - 1.5
     - 5.0
     - x = 4.182 to 539.182 (108)
     - x = 6.682 to 536.682 (107)
     - whole die height
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - y = 3.705 to 493.705 (99)
     - y = 6.205 to 491.205 (98)
     - whole core width
   * - M7, over the slices
     - vertical
     - 0.544
     - 2.7
     - 46 over each slice
     - 46 over each slice
     - each slice's outline
   * - M7, spine and channels
     - vertical
     - 0.544
     - 10.8
     - x = 2.864 to 532.064
     - x = 8.264 to 537.464
     - whole core height outside the slices
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 27 lines
     - 27 lines
     - spine and central channel only
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 100 lines
     - 100 lines
     - spine and central channel only

VDD and VSS alternate every 2.5 um on M8 and M9, 1 um apart, which is the
kit's spacing for wide straps. The mesh sits a quarter pitch off the bump
centres, so that three straps of a bump's net lie under its pad on either
lattice. Every M9 strap is a supply pin of the block, and the bump
connections land on them. No top signal crosses a slice on M7, so the M7
straps over the slices stand at a quarter of the spine's pitch, and every
one takes a via stack onto each of the slice's M6 supply pins that it
crosses. The spine and the central channel have M1 and M2 rails under the
M5 and M6 straps. The run record of the top's grid derives these choices
from the split of the drop on the first grid (run G1).

Current
~~~~~~~

Power is sign-off's figure on the full-load workload (a sounding slot with
every PRB measured), at the typical corner, with activity from a run
without cell delays. The macros have no power model of their own beyond
the fakeram Liberty views and the stated 1.5 mW per 256x64 and 2.5 mW per
256x128 macro. They account for 48.8 mW of each slice's 67.99 mW (run SO2),
so the slice figures and everything built on them are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, whole block
     - 577.2 mW
     - R3
   * - Power, each slice
     - 68.13 mW (8 slices, 545.0 mW)
     - R3
   * - Current per rail at full load
     - 0.82 A (1.03 A at 1.25 times full load)
     - R1
   * - Static drop, top
     - 1.32% on the worse rail (9.3 mV), limit 2.0%
     - R3
   * - Static drop, slice alone
     - 0.286%, limit 0.4%
     - R3

The drop budget is 2.4% at full load (3% at 1.25 times full load), 0.4% of
it inside the slices and 2.0% in the top.

Clocks
------

``core_clk`` enters on M7 at the north midpoint and runs down the central
channel to the test-clock mux at the spine centre, then along the spine to
the clock pin of each slice. ``cfg_clk`` is divided by two beside the mux
and forwarded on the east edge as ``axil_clk``. The AXI4-Lite master must be
clocked from ``axil_clk``, because the register file runs on the divided
clock and the AXI4-Lite budgets count from that pin. ``tck`` is asynchronous
to both and is also the scan clock.

Insertion delay is the latest arrival from the ``core_clk`` pin to a flop,
and skew the latest less the earliest. Macro clock pins are left out. The
targets are 646 ps of insertion (765 ps for the divided clock) and 120 ps of
skew.

.. list-table:: Core and divided clock, top with the slices
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - Insertion over all 82,383 flops, flat
     - 494.2
     - 379.3
     - 313.2
     - FT3
   * - Skew over all flops, flat
     - 53.4
     - 43.3
     - 36.7
     - FT3
   * - Macros ahead of their slice's flops, flat
     - 43.6 to 59.8
     - 30.8 to 40.2
     - 22.2 to 28.8
     - FT3
   * - Insertion with the slices' views
     - 499.0
     - 369.5
     - 295.8
     - E1
   * - Skew with the slices' views
     - 61.0
     - 47.6
     - 38.9
     - E1
   * - Arrival at the top's own flops
     - 438.0 to 494.3
     - 321.9 to 360.0
     - 256.9 to 285.8
     - E1
   * - Arrival at the slices' clock pins
     - 247.0 to 250.5
     - 182.7 to 185.9
     - 147.3 to 150.1
     - E1
   * - ``cfg_clk`` insertion
     - 561.8
     - 397.2
     - 307.7
     - E1
   * - ``cfg_clk`` skew
     - 7.1
     - 9.2
     - 18.0
     - E1
   * - ``axil_clk`` at its pin
     - 582.6
     - 414.9
     - 321.4
     - E1
   * - Largest slew on the clock trees
     - 67.4
     - 55.3
     - 49.8
     - E1

The flat figures read the routed top and all eight routed slices with
parasitics extracted as sign-off extracts them. The figures with the
slices' views add each slice's tree delay to the arrival at its clock pin.
Inside a slice alone the tree is 251.8, 183.4 and 144.8 ps with 29.4, 26.9
and 25.6 ps of skew at SS, TT and FF (run E0). The layouts of runs E0 and
E1 are those that run R1 rebuilt from a clean checkout, with identical
DEFs.

Sign-off takes the mean clock arrival at the port registers as the
reference of the port budgets. In ``func`` it reads 463.9, 348.8 and
283.6 ps for ``core_clk``, 540.2, 396.2 and 315.0 ps for ``cfg_clk`` and
556.1, 396.7 and 303.5 ps for ``tck`` at SS, TT and FF, and every port
register lies within its allowed distance of that mean (run SOT2, and run R2 passes the same check on the final layout). The
exception is the RE register slices at the west edge (``u_re_slice0`` to
``u_re_slice7``), which are clocked about 60 ps ahead of the slices' flops
on purpose, so that the RE inputs meet hold with few delay cells and the
path along the spine gains that much of the cycle.

Port budgets
------------

Each budget is the part of the cycle that the outside may use, counted from
the mean clock arrival at the port registers (for ``axil_*``, from the
``axil_clk`` pin). Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and
outputs into 5 fF. In ``shift`` and ``capture`` every port runs on TCK and
takes the 10 ns budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Clock
     - Edge
   * - ``re{k}_*``
     - 270 ps
     - ``core_clk``
     - west
   * - ``rpt_*``
     - 340 ps
     - ``core_clk``
     - east
   * - ``axil_*``, ``irq``
     - 680 ps
     - ``axil_clk``
     - east
   * - ``tms``, ``tdi``, ``tdo``, ``scan_*``
     - 10 ns
     - ``tck`` (``tdo`` against the falling edge)
     - north

``core_rst_n`` and ``axil_aresetn`` have no port budget. They feed only
synchronizers and are bounded by one core period from the pin, ``trst_n``
by 10 ns.

Resets
------

All three resets are active low and asynchronous at the pins. They may be
asserted and released at any time and in any order, alone or together.
``core_rst_n`` and ``axil_aresetn`` are synchronized in the top, so the
effect of each starts two to three cycles of its own clock after the pin
falls and ends two to three cycles after it rises. ``trst_n`` resets the TAP
as soon as it falls, with or without TCK, and the TAP leaves reset at the
second rising edge of TCK after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 core cycles (16 TCK cycles with ``test_mode`` at 1)
     - core domain of the top and every slice, followed by the 256-cycle zero sweep
   * - ``axil_aresetn``
     - 8 ``axil_clk`` cycles
     - register file, AXI4-Lite register slices, configuration side of the bridge
   * - ``trst_n``
     - 10 ns, with or without TCK
     - TAP controller, instruction and data registers, which lowers ``START``

- ``axil_clk`` runs in every reset state, also while both ``core_rst_n`` and
  ``axil_aresetn`` are asserted, so the SoC can release ``axil_aresetn``
  through its own synchronizer on ``axil_clk``.
- ``TOP_STATUS.CORE_READY`` reads 1 about 270 core cycles after
  ``core_rst_n`` rises, once every cell has finished its sweep. Until then
  ``re{k}_ready`` is low.
- A cell access accepted within 9 core cycles after ``core_rst_n`` rises may
  still answer SLVERR.
- A core reset alone keeps the top registers, and a configuration reset
  alone keeps the core domain running and every cell register unchanged.

The top testbench applies each reset at these lengths, alone and in
combination, from a random state (run ``reset_min``, passed on the RTL and
on both netlists in run SOT2).

Modes
-----

The block is timed in four modes, each with its own constraint entry file
under ``constraints/ise_top/``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the pins
     - BIST
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 677.9 ps, ``tck`` up to 50 MHz
     - ``START`` at 0
   * - ``shift``
     - 1
     - 1
     - ``tck`` at 20 ns on every tree, ``core_clk`` unused
     -
   * - ``capture``
     - 1
     - live, timed as data against ``tck``
     - ``tck`` on every tree, ``core_clk`` unused
     -
   * - ``mbist``
     - 0
     - 0
     - ``core_clk`` at 677.9 ps, ``tck`` for the TAP
     - ``START`` at 1, run in progress

``test_mode`` is static. The test-clock muxes are AND-OR gates, not glitch
free, so ``test_mode`` may change only while ``core_clk`` and ``tck`` are
both held low. The testbench stops ``core_clk`` low, sets ``test_mode`` at a
low phase of TCK and then applies a core reset before it uses the core
logic on TCK.

Scan
~~~~

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain k passes the
top's own segment k, then chain k of every slice in placement order, and
ends in a rising-edge scan flop on the top's tree. Every flop is scanned
except the TAP's 220 and the divider's 2. Shift and capture are both clocked
by TCK.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops, top's own segments
     - 8,148 (1,018 or 1,019 a chain)
   * - Scan flops, each slice
     - 9,586 (1,198 or 1,199 a chain)
   * - Chain length
     - 10,602 to 10,611
   * - Shift time of one load at 50 MHz
     - 212.2 us

These counts come from the project's chain trace (``scripts/scan_chains.py``)
on the ECO stage of both levels in run R8.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST runs March C- on all 64 macros at core speed, with the block in its
functional clocking. The TAP instructions are 4 bits and every register
shifts LSB first.

1. Reset the TAP with ``trst_n`` low for at least 10 ns, or five TCK
   cycles with ``tms`` high. Hold ``tms`` high for three more TCK cycles,
   which covers the release of the ``trst_n`` synchronizer, then low to
   reach Run-Test/Idle.
2. Release ``core_rst_n`` and wait for ``TOP_STATUS.CORE_READY``. A start
   given earlier is held until each slice's sweep has ended.
3. Load ``BIST_CTRL`` (4'b1000): ``tms`` 1, 1, 0, 0 to Shift-IR, shift
   0, 0, 0, 1 with ``tms`` high on the last bit, then ``tms`` 1, 0 to update
   and return to Run-Test/Idle.
4. Shift 2'b01 into ``BIST_CTRL`` (``tms`` 1, 0, 0 to Shift-DR, ``tms`` high
   on the last bit, then 1, 0). ``START`` rises on the falling edge of TCK
   in Update-DR, and ``mbist_start`` of every slice follows through the
   synchronizer.
5. Each slice waits for 64 quiet cycles and runs 2,560 operations. From the
   cycle in which ``mbist_start`` rises at the slice pin to the rise of
   ``mbist_done`` takes 2,630 core cycles (1.78 us). ``re{k}_ready`` is
   low from the rise of ``START`` until the run has ended, also if
   ``START`` falls before, and dumps wait.
6. Load ``BIST_STATUS`` (4'b1001) and shift its 66 bits until bit 0
   (``DONE``, every slice done) reads 1. Bit 1 is ``BUSY``, and bit
   2 + 8k + m is the fail flag of macro m of cell k. One scan of the
   register takes 71 TCK cycles (1.42 us).
7. Shift 2'b00 into ``BIST_CTRL`` to lower ``START``. ``DONE`` then falls.
   Every record reads zero after BIST.

``START`` is acted on only after the core side has seen it low since the
last core reset. After a core reset or at power-up with ``START`` left at 1,
write 0 and then 1. The top testbench runs this sequence on every macro in
run ``tap``, which passed on the RTL and on both netlists in run SOT2.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/ise_slice`` and ``build/handoff/ise_top``, all from the
databases of one stage. That stage is the ECO stage, and
``HANDOFF_STAGE=route`` takes the routed databases instead. Every view is
read back once by the tool an integrator would use. ``manifest.txt`` (and
``manifest.json`` for scripts) then gives each view's size and SHA-256, the
database or constraint file that it was written from, the commit of the
checkout and whether the checkout had changes, what the read-back measured
and how long each step took.

.. list-table::
   :header-rows: 1

   * - View
     - Files, for each level
     - Written from
     - Read back by
   * - GDS
     - ``LEVEL.gds``
     - the stage's GDS. The top's holds the layout of every slice
     - KLayout: one top cell of the level's name, no empty cell but the
       fakeram macros, and at the top eight placements of ``ise_slice``
       with the shapes and cells of the slice's own GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - the stage's database, with every layer in use blocked
     - OpenROAD: the slice's under the top's netlist, the top's under a
       shell that brings out every port. Each pin is held against the
       netlist and the Liberty view
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the stage's database and SPEF, one corner a session, without input
       drivers
     - OpenROAD: the slice's under the top's netlist at its corner, the
       top's in the shell at its corner
   * - Netlist
     - ``LEVEL.v``
     - the stage's netlist
     - OpenROAD, linked against the kit and at the top against the slice's
       views
   * - SPEF
     - ``LEVEL.spef``
     - the stage's extraction
     - OpenROAD: every driver that has a load is annotated
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc``, four modes at three corners
     - the committed mode file, with the files that it sources written in
     - OpenROAD, with no warning
   * - Budget references
     - ``ise_top_CORNER_ports.json``
     - the top's database in ``func``
     - OpenROAD, with the top's Liberty
   * - Spare cells
     - ``LEVEL_spares.csv``, with the cells in use in each cluster
     - the stage's DEF
     - the list itself: every cluster has its 11 cells

In run R3 the hand-off of the ECO stage and its self-test took 26 minutes
on 6 threads beside the top's sign-off, most of it in reading back the
netlists, and came to 596 MB, of which the GDS is 314 MB and the SPEF
186 MB.

Constraints
~~~~~~~~~~~

Each copy is plain SDC, for any timer. It holds only SDC commands, with
literal values and literal object lists: no variable, procedure, loop,
expression or sourced file, and no wildcard. The copy is written from the
timer's own resolved image of the committed mode on the stage's database
and extraction, so every budget, clock and object is resolved there. The
port budgets count from a reference register that sign-off's
``at_mean_arrival`` picks from the clock arrivals when the constraints are
read, and the copy names that register with ``-reference_pin``. The choice
changes with the corner, so every mode comes once for each corner. A copy
read back into the layout tool gives exactly the constraints that the
committed files give, and ``scripts/handoff_sdc_lint.py`` fails any copy
with a command, option or query beyond plain SDC. Units are ps and fF
(``set_units`` at the head of each copy).

The top as a block
~~~~~~~~~~~~~~~~~~

The top's Liberty is written from the stage's top in ``func``, with
``test_mode`` and ``scan_en`` at 0, the slices through their own views,
clocks propagated and extracted parasitics. Its arcs are relative to
``core_clk`` and, for the TAP, to ``tck``. The scan modes are not modelled,
so the 10 ns budgets of ``scan_*`` stand in the constraints alone. Check arcs
include the 5% derates. Delay arcs do not, so the SoC applies its own.

The SoC times the top with the same side of each interface as the
constraints give:

- clocks propagated, every input driven by ``BUFx4_ASAP7_75t_R`` and every
  output loaded with 5 fF;
- each budget counted from the reference arrival in the budget file of the
  corner, below;
- ``axil_clk`` defined on its pin as ``core_clk`` divided by two, with the
  source latency of the budget file. The model has no arc to that pin;
- the AXI4-Lite ports, which the register file times on ``cfg_clk``, related
  in the model to its master ``core_clk``, so those paths take two core
  cycles (a multicycle of 2 for setup and 1 for hold, both ways).

.. list-table:: Budget references, run R3 (ps from the ``core_clk`` or ``tck`` pin, early and late)
   :header-rows: 1

   * - Reference
     - SS
     - TT
     - FF
   * - ``core_clk``, reference register
     - 456.1, 532.7
     - 341.3, 394.5
     - 274.2, 315.7
   * - ``tck`` rising, reference register
     - 500.6, 580.2
     - 360.6, 415.8
     - 278.2, 319.2
   * - ``tck`` falling, for ``tdo``
     - 545.3, 626.9
     - 381.6, 438.5
     - 289.2, 332.0
   * - ``axil_clk`` pin
     - 515.4, 608.1
     - 377.9, 443.3
     - 299.8, 350.3

Through the model every interface gives the slack that the top's own timing
gives once the credit for shared clock paths is left out, within 5 ps at
every corner (0.7 ps at most in run R3, on the RE input hold at FF). That credit is
the common path from the ``core_clk`` pin to a port register and to the
reference register, which only the top's own timing sees. It is worth up to 53 ps on the report outputs at SS and 82 ps on the
AXI4-Lite ports, where ``axil_clk`` and the register file share the path
through the divider.

.. list-table:: Worst port slack (ps), run R3, through the model and in the top
   :header-rows: 1

   * - Interface
     - Budget
     - Setup at SS, model
     - Setup at SS, top
     - Hold at FF, model
     - Hold at FF, top
   * - RE inputs
     - 270 ps
     - 26.6
     - 26.9
     - 7.7
     - 7.0
   * - ``re{k}_ready``
     - 270 ps
     - 48.1
     - 73.4
     - 0.1
     - 15.3
   * - ``rpt_tready``
     - 340 ps
     - 4.3
     - 4.3
     - 7.5
     - 7.6
   * - Report outputs
     - 340 ps
     - 61.9
     - 114.8
     - 11.2
     - 31.4
   * - AXI4-Lite inputs
     - 680 ps
     - 260.6
     - 342.9
     - 5.5
     - 50.8
   * - AXI4-Lite outputs, ``irq``
     - 680 ps
     - 375.4
     - 451.7
     - -7.9
     - 38.1
   * - ``tms``, ``tdi``
     - 10 ns
     - 9365.7
     - 9366.1
     - 62.0
     - 61.8
   * - ``tdo``
     - 10 ns
     - 9593.6
     - 9666.6
     - 78.5
     - 116.5

Note that the AXI4-Lite output hold is short through the model at TT and
FF (0.8 and 7.9 ps), where the top meets it by 58.3 and 38.1 ps with the
shared path credited. In run R8 the setup of ``re{k}_ready`` at SS is short
through the model as well (-14.3 ps), where the top meets it by 7.5 ps with
21.4 ps of credit for the ``core_clk`` path that the port register shares
with the reference register.
The SoC can credit that path or time these ports with the top's own
constraints. The read-back lists these shortfalls by name, and fails on any
other and on a listed one that is gone.

The model leaves out the constraints' exceptions that name ``-through`` or
``-to`` points, so it is tighter than the top on those paths, never looser.

Read-back and self-test
~~~~~~~~~~~~~~~~~~~~~~~

The read-back fails on a view that is missing, empty or unreadable, on a
port that the netlist, LEF and Liberty do not all have, on a driver with a
load and no parasitics, on any warning while constraints are read, and on a
model whose port slacks differ from the top's by more than 5 ps.
``make handoff-selftest`` runs it on a linked copy of the hand-off four
times, with the top's TT Liberty removed, with the top's LEF cut short,
with a port name that matches nothing in one copy of the constraints and
with a Tcl loop added to one copy, and passes only when each run fails on
its view.

The figures of this section come from the hand-off of run R3, whose
parasitics are OpenROAD's extraction. Read back in the installed OpenROAD,
each level's worst slacks are those of its whole sign-off in the same run:
the slice gives +37.4 ps of setup at SS in ``func`` and +8.0 ps of hold at
FF in ``capture`` (sign-off +37.4 and +8.0 ps), and the top +3.4 ps of
setup at SS in ``func`` and +3.4 ps of hold at FF in ``capture``.

Spare cells
-----------

Both levels carry clusters of spare gates for a logic fix in the metal
layers alone. The plan gives the mix and how the places are chosen. Every
cluster has the same 11 cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
   * - ``spare_cNN_inv_0``, ``spare_cNN_inv_1``
     - ``INVx2_ASAP7_75t_R``
   * - ``spare_cNN_buf_0``, ``spare_cNN_buf_1``
     - ``BUFx2_ASAP7_75t_R``
   * - ``spare_cNN_nand2``, ``spare_cNN_nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
   * - ``spare_cNN_ao21``, ``spare_cNN_oa21``
     - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
   * - ``spare_cNN_ao22``
     - ``AO22x1_ASAP7_75t_R``, the 2:1 select
   * - ``spare_cNN_dff``
     - ``DFFHQNx1_ASAP7_75t_R`` (output QN only)
   * - ``spare_cNN_tielo``
     - ``TIELOx1_ASAP7_75t_R``, driving the net ``spare_cNN_tie``

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Where
   * - ``ise_slice``
     - 42
     - 462
     - 27 in the north band, 8 in the west channel and 7 in the east channel,
       none in a read capture strip
   * - ``ise_top``
     - 65
     - 715
     - 61 along the spine (15, 14, 14 and 18 from west to east) and 4 in the
       central channel of the north row, at least 10 um from the clock muxes

Every standard-cell bin of either level lies within 22 um of a spare cell
(the placement stage's ``spare_reach_um``: 21.7 um in the slice and
21.5 um at the top, run R3).

``make handoff`` writes ``LEVEL_spares.csv`` beside the other views, with
each cluster's centre and cells, from the stage's DEF. In a layout session
``get_cells spare_*`` finds every spare of the level.

A metal-only fix takes the cells of the cluster nearest to the logic it
changes:

- Take each input that the fix uses off ``spare_cNN_tie`` and onto its new
  net, and connect the output. Unused inputs of a used cell stay tied.
- Clear dont_touch on the cells used, and leave it on the rest.
- A spare flop needs a clock: connect its clock pin to a leaf net of the
  tree near it, and check the hold of its data path in every mode. It
  stays off the scan chains, and its QN output is the complement of the
  stored bit.
- Route the changed nets with the base layers and the cell places held,
  then run the whole sign-off of the level again.

The spares count apart in the project's own figures (placed cells, SLVT
share, hold-buffer share, utilization and chains); a spare that is wired
into the logic counts as logic from then on.

Known limits and open items
---------------------------

Both levels passed their whole sign-off with ``--release`` in one
``make signoff`` from a clean clone (run R9, release 1.3), with every own
check and the hand-off step; the layouts are those of run R8, whose figures
this note gives.

- ``tdo`` launches on the falling edge of TCK, so it cannot be valid 10 ns
  before the rising edge at which the next device of a TAP chain captures
  it. Its budget is counted to the falling edge, where it is met; against
  the rising edge the outside gets 9.46 ns at SS (run R8). The miss is
  listed in ``signoff/pending``.
- Macro timing and power rest on typical-only fakeram views, so the macro
  paths, the slice power and the drop are estimates.
- DRC was judged on sign-off's sample of windows at each level in run R8
  (52 of 260 in the slice and 550 of 2,750 at the top); no further draws
  were made for release 1.3. The kit has no LVS deck, so sign-off traced
  the metal to the cells' pins without extracting devices.
- The top's equivalence proof runs with the control rule off, since with
  the rule on it ended without an answer after 11 to 14 minutes. Glitches
  on clocks and resets and the crossings are left to sign-off's crossings
  check.
- The margins at the top are thin: setup +4.8 ps at SS and hold
  +0.7 ps at FF in sign-off (run R8). The ECO keeps 2 ps of setup and
  3 ps of hold in its own timing.
- ``trst_n`` is an asynchronous reset of the TAP. Its port buffer sits at
  its pin, but no check of crosstalk on its net was made; the router's
  repair had flagged a swing of 0.69 of the supply while the buffer lay
  142 um from the pin (run T10).
- The top's Liberty model relates the AXI4-Lite ports to ``core_clk`` and
  carries no credit for the shared clock path through the divider, so the
  AXI4-Lite output hold can read short through the model at TT and FF
  where the top meets it (see Hand-off views, run R3). Likewise the setup
  of ``re{k}_ready`` at SS reads 14.3 ps short through the model, where the
  top meets it by 7.5 ps (run R8).
- A spare flop put to use needs a clock connection and a hold check, and
  stays off the chains.
