Hibonite-ISE plan
=================

Hibonite-ISE measures uplink interference for the eight cells of a 5G NR
baseband SoC. Each cell has up to three 100 MHz carriers of 273 PRBs and 16
receive streams. The channel estimator hands every cell's empty REs and DMRS
residuals to one slice (``ise_slice``), which keeps per-PRB power averages,
a narrowband persistence count and a decaying power histogram, and fits the
power slope of each carrier over a slot. The top level (``ise_top``) holds
eight slices, the RE ingress registers, a collector that flags site-wide
ducting and merges narrowband hits across cells, a 128-bit AXI4-Stream
report port, an AXI4-Lite register file, clocking, resets and test access.

The slice is hardened once and placed eight times. The kit is ASAP7 and the
core clock is 1.475 GHz (677.9 ps). Ports, registers and word formats are in
the Hibonite-ISE interface note, which this plan does not repeat.

Sizes
-----

The sizing parameter is ``LANES`` in the package ``ise_pkg``. It is never
overridden at instantiation. A slice takes one RE per lane per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Full-load RE rate of a cell
     - 3 x 273 x 12 x 16 x 14 x 2000 = 4.40 G RE/s
     - three carriers, 16 streams, 14 symbols, 2000 slots a second
   * - Lanes needed
     - 4.40 / 1.475 = 2.98, so 3
     -
   * - Slice rate with 4 lanes
     - 5.90 G RE/s
     -
   * - PRB records
     - 3 x 273 = 819, in 4 banks of 256
     - record r = 273 x carrier + PRB, bank r mod 4, address r div 4
   * - Macros a slice
     - 4 x fakeram_256x64 and 4 x fakeram_256x128
     - 702.2 and 1404.5 um2

The first synthesis of the full slice gave 44,272 cells with 4 lanes and
40,884 with 3, against the 37,000 planned, so ``LANES`` is 3. The planned
size of a slice is corrected to 41,000 cells. Registers are a quarter of the
cells, and each ASAP7 scan flop has only an inverted output, so nearly every
register brings an inverter of its own. With 3 lanes the slice takes
3 x 1.4751 = 4.43 G RE/s, so the lanes must stay busy in more than 99.4% of
the cycles to keep the 4.40 G RE/s of a full cell. The dispatch below keeps
them busy in every cycle while the input is valid. The top's first
synthesis, with the slices as black boxes, gave 32,192 cells against 25,000
planned, most of them in the eight RE register slices (10,400) and the
merge table (9,900).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 677.9 ps
     - port, through the test-clock mux ``u_core_clk_mux``
   * - ``cfg_clk``
     - 1355.8 ps
     - divider ``u_cfg_div`` on the core tree, then ``u_cfg_clk_mux``
   * - ``axil_clk``
     - 1355.8 ps
     - output port, the forwarded ``cfg_clk``
   * - ``tck``
     - 20 ns
     - port, asynchronous to the others

``cfg_clk`` is synchronous to ``core_clk`` and rises on every other core
edge, so paths between them are timed as ordinary single-cycle paths on the
core clock. The AXI4-Lite master takes its clock from ``axil_clk``, so the
AXI4-Lite budgets count from that pin. ``tck`` is asynchronous, and every
signal between ``tck`` and the core or configuration domain passes a
synchronizer (``ise_sync``).

The divider is a toggle flop that runs in every reset state, so that
``axil_clk`` has edges while both resets are asserted and the SoC can release
``axil_aresetn`` through its own synchronizer on ``axil_clk``. It has no
reset. It is cleared for one core cycle when both resets become asserted
together, which gives simulation a known phase; in silicon either phase at
power-up is legal, because both are timed.

The static pin ``test_mode`` selects TCK for the core tree at the root
(``u_core_clk_mux``) and for the configuration tree after the divider
(``u_cfg_clk_mux``). The TAP runs on TCK in every mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - ``func``
     - core_clk, cfg_clk, tck
     - test_mode 0, scan_en 0, BIST select 0
     - normal operation
   * - ``shift``
     - tck on every tree
     - test_mode 1, scan_en 1
     - scan load and unload at 50 MHz
   * - ``capture``
     - tck on every tree
     - test_mode 1
     - stuck-at capture, scan_en timed as data
   * - ``mbist``
     - core_clk, cfg_clk, tck
     - test_mode 0, scan_en 0, BIST select 1
     - memory BIST at core speed

The BIST select is the register ``bist_select_q`` in ``ise_mbist`` of each
slice, which reaches the SRAM wrappers through the kit buffer of
``ise_select_buffer``. Its case analysis sits on that buffer's output pin
(``u_mbist.u_select_buffer.u_buf/Y``), whose name the RTL fixes. In the shift
and capture modes the slice port ``core_clk`` carries the clock ``tck``.

Slice
-----

A slice contains, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``ise_ingress``
     - port register slice, drop filter, dispatch of streams to the lanes
   * - ``u_lane0`` to ``u_lane{LANES-1}``
     - ``ise_power_lane``
     - I squared plus Q squared, sum over the 12 REs of a stream, log code
   * - ``u_pool``
     - ``ise_pool``
     - pools the stream codes of one PRB and RE type into one record update
   * - ``u_bank0`` to ``u_bank3``
     - ``ise_bank``
     - record read, update and write back, with forwarding
   * - ``u_profiler``
     - ``ise_slot_profiler``
     - per-carrier mean power per symbol, least-squares slope over the slot
   * - ``u_dump``
     - ``ise_dump``
     - reads records in order on request and streams them out
   * - ``u_events``
     - ``ise_events``
     - event queue and port
   * - ``u_ctl``
     - ``ise_slice_ctl``
     - control bus decode, configuration registers, counters
   * - ``u_mbist``
     - ``ise_mbist``
     - March C- on all eight macros at core speed

Each bank holds ``u_ram64`` (``ise_sram_256x64``) and ``u_ram128``
(``ise_sram_256x128``), and each wrapper holds the kit macro ``u_macro``.
``ise_clock_gate``, ``ise_sync`` and ``ise_select_buffer`` are the other
wrappers. Only wrappers instantiate kit cells or macros.

Ingress and lanes
~~~~~~~~~~~~~~~~~

The port register slice holds two beats. Beats that are dropped (interface
note, section RE input) leave it and go no further. The others are paired
into streams in arrival order within each PRB (a dropped beat is gone
entirely, its ``re_last`` too), and each stream goes whole
to one lane. Lanes take streams in turn (lane 0, 1, ... ``LANES``-1, 0, ...)
from the first stream after reset on. Each lane has a buffer of two beats
and takes one RE a cycle, so a stream occupies its lane for 12 cycles. A
lane starts a stream when its first beat is in the buffer. If the second
beat is late the lane waits, and a lane never runs ahead of the input. The
first beat of the next stream for that lane can enter as soon as the first
beat of the current stream has been read. A stream with only its first half
still takes 12 cycles, six of them at zero power, so that codes stay in
stream order. Beats enter the lane buffers only in cycles in which the lanes
advance. With the input always valid the
lanes are busy in every cycle, so the slice takes ``LANES`` REs a cycle.

Streams start in strictly increasing cycles and take the same number of
cycles in every lane, so their codes reach the pool in stream order, at
most one a cycle.

For each RE the lane forms ``I*I + Q*Q`` (unsigned, 32 bits, since
``I = Q = -32768`` gives 2^31) and adds the 12
values of the stream into a 35-bit sum ``P``. The log code of ``P`` is

- 0 when ``P`` is 0,
- otherwise ``(e * 1541 + L[m] + 32) >> 6``, where ``e`` is the position of
  the leading one of ``P`` (0 to 34), ``m`` is the six bits that follow it
  (zero where they fall below bit 0), and
  ``L[m] = round(64 * 80 * log10(2) * log2(1 + m/64))``.

The code is in steps of 0.125 dB (one code is ``80 * log10`` of the power),
and the largest possible code is 833, so codes are 10 bits. The table ``L``
has 64 entries from 0 to 1524; the RTL holds it as constants and the
reference model computes it from the formula.

Pooling
~~~~~~~

The pool adds the stream codes of a PRB (14 bits, saturating at 16,383) and,
at the stream that
carries ``re_last``, issues one record update with the pooled code
``min(1023, sum >> STREAMS_LOG2)``, the record index, the RE type, the
carrier and the symbol. Updates go to bank ``r mod 4`` at address
``r div 4``. Every type 0 update also goes to the slot profiler. The pool
holds up to two updates until their bank and the profiler can take them.
When both entries are full, the lanes and the ingress stop for a cycle
(``advance`` is a register, to keep it off long paths). This happens only for updates that
come a cycle apart to one bank while its write buffer is full, and when
the profiler's queue is full.

Record formats
~~~~~~~~~~~~~~

.. list-table:: Average record (256x64)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [11:0]
     - ``fast_power``, fast average of empty-RE power
     - code with 2 fraction bits
   * - [23:12]
     - ``fast_residual``, fast average of DMRS residual
     - code with 2 fraction bits
   * - [39:24]
     - ``slow_power``
     - code with 6 fraction bits
   * - [55:40]
     - ``slow_residual``
     - code with 6 fraction bits
   * - [63:56]
     - ``persistence``
     - count 0 to 255

The histogram record (256x128) holds sixteen 8-bit bins, bin i in bits
[8i+7:8i].

Record update
~~~~~~~~~~~~~

An update of type ``t`` with pooled code ``x`` starts from the newest value
of its record (section Bank pipeline). Each average ``A`` with ``f`` fraction
bits and shift ``k`` (``K_FAST`` for the fast averages, ``K_SLOW`` for the
slow ones) becomes, with ``X = x << f`` and ``d = X - A``:

- ``X`` when ``A`` is 0 (a record that was never updated since the sweep takes
  its first value directly) or when ``k`` is 0,
- otherwise ``A + ((d + 2**(k-1)) >> k)``, with an arithmetic shift.

The result always lies between ``A`` and ``X``, so it needs no saturation.
The update stops moving when ``-2**(k-1) <= d < 2**(k-1)``, so an average
settles within ``2**(k-1-f)`` codes of a constant input. Half a decibel is
4 codes, so the fast averages hold 0.5 dB for ``K_FAST`` up to 5 (time
constant 32 updates) and the slow averages for ``K_SLOW`` up to 9 (512
updates). Larger shifts are applied as written, with a settling error of up
to ``2**(k-3-f)`` dB.

A type 0 update changes ``fast_power``, ``slow_power``, ``persistence`` and
the histogram. A type 1 update changes ``fast_residual`` and
``slow_residual`` alone.

Persistence compares the averages of the record before the update. If
``fast_power >> 2`` exceeds ``(slow_power >> 6) + NB_MARGIN`` the count
rises by one and saturates at 255, otherwise it returns to 0. A narrowband
hit is raised when the count rises to ``NB_PERSIST`` (so ``NB_PERSIST`` of 0
never raises one, and a count that stays at 255 raises none). The hit event carries the
integer part of the new ``fast_power`` and the new count.

The histogram first decays every bin to ``b - (b >> HIST_DECAY)``
(``HIST_DECAY`` of 0 means no decay), then adds ``HIST_INC`` to the bin
``clamp((x - HIST_BASE) >> HIST_STEP, 0, 15)`` (0 where ``x`` is below
``HIST_BASE``), saturating at 255.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - U0
     - request accepted, read of both macros issued
   * - U1
     - read data captured in flops beside the macro pins; address compares, decoded configuration and the shifted input registered
   * - U2
     - forwarding select, record update, result registered in ``u2``
   * - U3
     - ``u2`` written to both macros, or into the write buffer

The macros are single port, so a cycle either reads or writes. Reads win:
when U0 reads, the result in ``u2`` goes to the one-entry write buffer, and
the buffer writes in the next cycle without a read. When the buffer is full
and ``u2`` holds a result, the buffer writes, the result takes its place,
and U0 accepts no request in that cycle. Each macro write also loads
``last_write``, which holds the address and data of the write made in the
cycle before.

A request in U2 at cycle c read its macros at cycle c-2, which shows every
write made up to cycle c-3. A write at c-2 is impossible, since that cycle
read. The newest value of the record at cycle c is therefore the first of:

1. ``u2``, the result of the request one cycle ahead, if it is for the same record,
2. the write buffer, if it holds the same record,
3. ``last_write``, if the write made at c-1 was for the same record,
4. the macro data captured in U1.

This covers every spacing. At one cycle the result is in ``u2``. At two, the
earlier result was written at c-1 (``last_write``) or buffered. At three, it
was buffered at c-2 and either waits in the buffer or was written at c-1.
From four on it was written by c-3 at the latest, except when it waited in
the buffer, which source 2 covers. When the buffer and ``last_write`` hold
the same record, the buffer is the newer. The compares are made in U1
against the state that ``u2``, the buffer and ``last_write`` will have at
the next edge, and registered (``last_write`` itself then needs only its
data), so that the loop from ``u2`` through the
select and the update back to ``u2`` holds no address compare, no SRAM delay
and no configuration decode.

Dump reads use the same pipeline as updates, in cycles when U0 has no
update, and take the forwarded value in U2 without writing it back. A dump
read therefore sees every update that entered U0 before it and none after.

After every core reset each bank writes zeros to all 256 entries of both
macros, all banks together, in the 256 cycles after the reset ends.
``re_ready``, dump reads and memory BIST wait for the sweep. Control
accesses are served during it. The configuration of the averages and the
histogram is registered inside each bank, and a request takes every field
of it as it stood in the cycle before the request's U0. A request whose U0
comes three or more cycles after the cycle in which the write is at the
slice's control port therefore takes the new value in every field, and an
earlier one takes the old value in every field.

Slot profiler
~~~~~~~~~~~~~

The profiler takes the type 0 updates through a four-entry queue. For each
carrier it keeps the open symbol with the sum (22 bits) and count (12 bits)
of its pooled codes, both saturating, and the slot sums ``N`` (symbols
closed), ``Sx``, ``Sxx``, ``Sy`` and ``Sxy``.

- An update for the open symbol adds to its sum and count.
- An update for another symbol closes the open one: its mean
  ``m = floor(sum / count)`` is added as ``N += 1``, ``Sx += s``,
  ``Sxx += s*s``, ``Sy += m``, ``Sxy += s*m``. If the new symbol is lower
  than the closed one, the slot closes too. The update then opens its own
  symbol.
- A slot closes with a slope event when ``N`` is at least 2:
  slope ``= trunc(256 * (N*Sxy - Sx*Sy) / (N*Sxx - Sx*Sx))`` (rounded toward
  zero, saturated to 16 bits signed), mean ``= floor(Sy / N)``, symbols used
  ``N``. With ``N`` below 2 it closes without an event. Either way the slot
  sums return to zero.
- A write of ``PROFILE`` closes the open symbol and the slot of every
  carrier, in carrier order.

The divisions are serial. A symbol close takes 46 cycles with its slope
event and an ordinary update two, so the queue fills only when symbols
change faster than that. Symbols used saturates at 15 and the means at
1023. An update for carrier 3 cannot reach the profiler, since the ingress
drops it. A ``PROFILE`` flush is taken at the next idle point, ahead of
updates still in the queue.

Events, dump and control
~~~~~~~~~~~~~~~~~~~~~~~~

Narrowband hits come from the banks and slope events from the profiler.
Both enter an eight-entry queue (six entries and the two of the port
register slice), a hit first when both come in one cycle, the slope a cycle
later. An event that finds the queue full is lost, whatever its kind, and
counts in ``LOST_COUNT``. ``HIT_COUNT`` counts every hit raised, lost ones
too.

A dump reads records 0 to 818 in order, through the bank pipelines, at most
one read every second cycle (the rate of two words a record at the port),
and keeps at most four records in its buffer so that ``dump_ready`` can
stop it at any word. ``DUMP_BUSY`` is set from the write of ``DUMP`` until
the final word has left the slice, when its last records may still be on
their way to the report port. A dump interrupted by BIST resumes after
it, so its later records read zero.

The control unit answers each request three cycles after it arrives and
holds the cell registers. Counter increments pass a register before they
count, and an increment that meets the clear of a read is kept.

Memory BIST
~~~~~~~~~~~

On a rising edge of the registered ``mbist_start`` (the edge detector is
reset by the core reset, so a start held high through a core reset starts
a new run after the sweep), ``ise_mbist`` waits for the sweep to end and
then for 64 quiet cycles (every bank idle, no beat offered at the RE port,
no beat or code in the lanes, no update or dump read pending), sets ``bist_select``, which switches every macro's inputs to the BIST
engine inside the SRAM wrappers, and runs March C- on all eight macros at
once: up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0.
The data backgrounds are all zeros and all ones. A read is compared in the
cycle after it. The run takes 2,560 operations. The array is zero at the end,
which leaves every record as after the sweep. Beats are taken while the
run waits, so that none waits at the port through the run. The port's idle
flag is registered and ``re_ready`` lags the BIST state by two registers,
so the BIST closes the port when two cycles of the window are left.
``re_ready`` is then low in the window's last cycle, and a beat offered in
any earlier cycle starts the window again. Dump reads
stop at the rising edge. ``bist_select`` changes only
while the macros are idle for a cycle on either side, because its own
transitions are not timed under case analysis. ``mbist_done`` is set at the
end only if ``mbist_start`` is still high, and the fail flags are cleared at
the next start. From the cycle in which ``mbist_start`` rises at the pin to
the edge that raises ``mbist_done`` takes 2,630 cycles when the banks are
already quiet.

Top
---

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_re_slice0`` to ``u_re_slice7``
     - ``ise_reg_slice``
     - two-entry register slice of cell k's RE port, at the west edge
   * - ``u_slice0`` to ``u_slice7``
     - ``ise_slice``
     - the cells, written out
   * - ``u_hub0`` to ``u_hub3``
     - ``ise_hub``
     - column hubs in the spine
   * - ``u_collector``
     - ``ise_collector``
     - ducting detector and narrowband merge table
   * - ``u_report``
     - ``ise_report``
     - report formatter, arbiter and port register slice
   * - ``u_regs``
     - ``ise_axil_regs``
     - AXI4-Lite register slices and register file on ``cfg_clk``
   * - ``u_bridge``
     - ``ise_ctl_bridge``
     - control bridge on ``core_clk``
   * - ``u_core_clk_mux``, ``u_cfg_clk_mux``
     - ``ise_clock_mux``
     - test-clock muxes (kit cells behind a wrapper)
   * - ``u_cfg_div``
     - ``ise_clock_div``
     - divide by two, with a kit buffer on its output where the generated clock is defined
   * - ``u_reset``
     - ``ise_reset_sync``
     - synchronizers of the three resets and the reset distribution
   * - ``u_tap``
     - ``ise_tap``
     - IEEE 1149.1 TAP with the BIST data registers and their synchronizers

RE ingress
~~~~~~~~~~

Each cell's RE port enters a two-entry register slice at the west edge. Its
outputs drive the slice's port directly, a full cycle along the spine of up
to 450 um, and the slice's ``re_ready`` returns the same way. With both ends
registered the path holds no logic, so the cycle is wire and repeaters.
The top's register slice offers no beat while its cell is not ready (from
the core reset until the slice's ``re_ready`` has first risen, which is the
cell's ``CELL_READY``) or from the rise of that cell's ``mbist_start`` until
its ``mbist_done``, so that no beat waits in it through a sweep or a BIST.
``u_tap`` holds a slice's ``mbist_start`` high until that slice is done, so
the port stays closed for the whole run, also when ``START`` falls before.
The slice takes what the register slice holds before its run begins.

Column hubs
~~~~~~~~~~~

Hub c serves ``u_slice{c}`` (south row) and ``u_slice{c+4}`` (north row).
Dump and event words run east from hub to hub through a register in each
hub, and the hub merges its two slices' words into the stream from the west.
Dump words are taken a record (two words) at a time, and the hub writes the
cell number into bits [122:120] of word 0. Event words are taken one at a
time with the cell number beside them. Each hub serves its three inputs in
turn. The bus between hubs carries a record-end flag beside the data, so
the top does not use the slices' ``dump_last``. The control bus runs west from the bridge through a register in each
hub, which raises ``ctl_valid`` only at the addressed slice. Answers return
east, ORed in each hub, since only one request is in flight.

Collector
~~~~~~~~~

The ducting detector keeps a cell mask for each carrier. A slope event from
cell k sets bit k when its slope is at least ``DUCT_SLOPE`` and clears it
otherwise. When the number of set bits rises to ``DUCT_MIN_CELLS`` the
detector sends a ducting word and sets ``IRQ_STATUS.DUCTING``. Every slope
event is also passed on as a slope word.

The detector also reports the end of ducting. When a slope
event takes a mask from exactly ``DUCT_MIN_CELLS`` set bits to one fewer,
it sends a ducting word with bit [14] set behind that event's slope word,
just as a start word follows its slope word. The word carries the mask and
count after the event. A start word keeps bit [14] at 0, and only a start
sets ``IRQ_STATUS.DUCTING``.

Both decisions use the value of ``DUCT_MIN_CELLS`` at the event's look-up,
and a write of it sends no word by itself. If it is written while a mask is
at or above the new value, no start word is sent for that mask, but its
later fall from exactly the new value to one fewer sends an end word, so
software can see an end word with no start word before it. If it is
written while a mask is below the new value, the mask sends a start word
when it rises to the value. With ``DUCT_MIN_CELLS`` at 0 or above 8 no
ducting word is sent.

The collector takes an event only when its word queue has room for both of
the event's words, so an end word is never dropped once its event is taken.
While the report stream stalls (``rpt_tready`` low, or ``REPORT_ENABLE``
cleared), the words wait in the queue, and new events wait in the hubs and
in the slices' event queues, where a full queue loses events and counts
them in ``LOST_COUNT`` as at any other time.

The flop ``ducting_end_q`` takes the look-up's end decision beside
``ducting_q``: the count compares, the event's mask bit set, and the slope
below ``DUCT_SLOPE``. It is loaded in every cycle, since only the update of
a slope event reads it and that update always follows its look-up. An
assertion in the RTL holds this in simulation, and the own check
``check-formal-ducting-end`` proves by k-induction, with every input of the
collector free, that each read takes the value of its own look-up. The
update pushes two words when either flag is set, and the start pulse keeps
``ducting_q`` alone.

The merge table has 64 entries of carrier, PRB, cell mask and age. A hit
from cell k looks up its carrier and PRB. A match sets bit k of the mask
and clears the age. A miss takes the lowest free entry, or when none is
free the entry with the largest age (the lowest index among equals), and
starts it with bit k alone and age 0. Every hit then sends a merged-hit word with the
mask after the merge. ``IRQ_STATUS.NB_MERGED`` is set when a mask reaches two
cells. Every ``AGE_PERIOD`` x 1024 core cycles each valid entry ages by one
(saturating at 255), and an entry whose age exceeds ``AGE_LIMIT`` is freed.
The table takes one event every two cycles, with the compares registered
between the look-up and the update. A miss on a full table takes about
nine more cycles, because the search for the oldest entry is serial, and
ageing walks the table between events (64 cycles a tick). When a slope
event also starts or ends a ducting, the slope word goes first. Event
kinds 2 and 3 are discarded, and a slope event for carrier 3 is passed on
as a slope word without changing a mask. With ``MERGE_ENABLE`` or
``DUCT_ENABLE`` cleared, that part passes no words, raises no interrupt and
keeps its state. With ``DUCT_ENABLE`` cleared no slope word is sent either.

Report
~~~~~~

The formatter serves the dump stream and the collector in turn, a packet at
a time, and drives ``rpt_*`` through a two-entry register slice. With
``REPORT_ENABLE`` cleared it finishes the record it has started, then takes
nothing, and the streams wait behind it.

Register file and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

Every AXI4-Lite channel passes a two-entry register slice at the pins. The
register file decodes the address, serves the top registers at once and
passes cell accesses to the bridge. The request crosses to the core
domain by a toggle, so that the bridge raises exactly one single-cycle
``ctl_valid`` for it. The bridge keeps the answer in a register that holds
until the configuration side has taken it at a ``cfg_clk`` edge. The
configuration side sees the core reset state, answers SLVERR for every cell
access while the core domain is in reset, and completes an access in flight
with SLVERR when a core reset arrives. Collector interrupts cross to the
configuration side as toggles, so that none is lost between ``cfg_clk``
edges.

Resets
~~~~~~

The core and configuration resets are synchronized in ``u_reset`` to their
own clocks with two flops (``ise_sync``); assertion and release then both
take two to three cycles, and every register of those domains is reset
synchronously. The TAP's flops are cleared asynchronously by a synchronizer
inside ``u_tap`` (``ise_async_reset``), which ``trst_n`` clears at once and
which releases at the second rising edge of TCK after the pin rises. The core reset reaches each slice
through one pipeline register, so a slice leaves reset one cycle after the
top's core domain. Minimum lengths are in the interface note, section
Resets. The 16 core cycles of ``core_rst_n`` cover the synchronizer (3), the
distribution register (1), the slice's input register (1) and one full
configuration handshake of the bridge (4), with margin. The 8
``axil_clk`` cycles of ``axil_aresetn`` cover its synchronizer (3) and the
AXI4-Lite register slices (2). The 10 ns of ``trst_n``, the TAP pin budget,
cover the spread of the clear over the TAP's flops with margin, and need no
TCK edge.

A core reset alone clears the slices, the collector, the report path, the
hubs and the core side of the bridge, and starts a sweep. The register file
keeps its values and keeps answering. A configuration reset alone clears the
register file and the configuration side of the bridge; an answer that the
core side holds for it then is dropped. The TAP reset clears the TAP and
``BIST_CTRL``, which lowers ``START`` but stops no run that has started. The core side takes ``START``
only once it has seen it low since the last core reset, so that a ``START``
left high by a TAP that has not been reset yet, or held high through a core
reset, starts no run. ``START`` must then fall and rise again.

The divider's clear needs both resets in the core domain, so
``axil_aresetn`` has a second synchronizer on the core clock for it
(``u_reset``). The clear acts in the first core cycle in which both
synchronized resets are asserted. A four-state simulation therefore has to
hold both resets released for three core cycles at the start before it
asserts them, or ``cfg_clk`` stays unknown.

Test
~~~~

Every flop except the TAP's is scanned. Each slice has eight chains,
placement-ordered and balanced within 1%, each ending in a lockup latch
(DLLx1). Top chain k runs from ``scan_in[k]`` through the top's own segment
k, then through chain k of every slice in placement order, and ends in a
rising-edge scan flop on the top's tree that drives ``scan_out[k]``. A
lockup latch sits wherever a chain changes clock tree. Clock gates are
ICGx cells behind ``ise_clock_gate``, with the test enable on ``scan_en``.
The scan ports stand in the RTL with outputs tied low, and the top wires
each slice's ``scan_in`` to the top's ``scan_in``, to be cut and stitched in
layout. BIST start crosses
from TCK to ``core_clk`` through synchronizers in the top; done and the fail
bits cross back, the fail bits qualified by done.

Floorplan
---------

Utilization is the synthesized standard-cell area after scan insertion plus
the macro area, over the core area, measured at the floorplan.

Slice
~~~~~

The slice is a rectangle of about 1:1.6 at 63% starting utilization, with
all ports on the short edge (drawn at the north) that faces the spine. The
outline is computed by the floorplan script from the synthesized area. With
the first estimate of 4,700 um2 of cells and 8,427 um2 of macros it was
about 114 x 182 um. With 3 lanes the scan netlist has 6,656 um2 of cells,
so the die is 124.200 x 198.720 um (1:1.600) at 63.02% (run S4), the
channels are 28.1 um wide and the north band is 68 um deep. The core sits
0.54 um inside the die in x and 2.16 um in y, so that only the M6 straps
become supply pins.

- The north band, about 55 um deep, holds ingress, lanes, pool, profiler,
  dump and control, with inputs in the west half of the port edge and
  outputs in the east half.
- The south 126 um holds four macro columns flush with the south edge, each a
  256x64 above a 256x128. From west to east: bank 0 (mirrored, pins east), a
  channel, bank 1 (pins west), bank 2 (mirrored, pins east) back to back with
  bank 1, a second channel, and bank 3 (pins west). Each channel is the core
  width less four macro widths, halved (about 23 um), and holds the two bank
  pipelines whose macros face it, with the U1 flops at the macro pins.
- Slice routing uses M1 to M6, with M1 rails, straps up to M6 and supply
  pins on M6.

Top
~~~

Two rows of four slices, the south row (``u_slice0`` to ``u_slice3``, west to
east) unrotated and the north row (``u_slice4`` to ``u_slice7``) mirrored
about the x axis, so that every port edge faces the spine. Channels between
slices and to the die edge are at most 12 um. The spine is sized by its
horizontal tracks, because slices block M1 to M6 and M7 runs vertically. M4
and M6 give 36 tracks per um. The worst cut is at the west end, with
8 x 216 = 1,728 RE wires; 80 um gives about 2,900 tracks, of which these
take 60%. Between columns 0 and 1 the cut holds 6 x 216 RE wires and one
dump, event and control bus, about 1,560. RE inputs enter on the west edge,
report and AXI4-Lite leave on the east edge, TAP and scan pins sit on the
north edge, and ``core_clk`` and ``core_rst_n`` at its midpoint. The top
routes up to M7, with M8 and M9 for power. With the slice of run S2 the die
is 540.864 x 494.910 um, the channels 8.6 to 8.9 um and the spine 80.19 um
(run T1). The track count then gives 1,880 wires against 2,828 free tracks
at the west end (66.5%) and 1,608 (56.9%) between columns 0 and 1. VDD bumps lie on a 50 um lattice
and VSS bumps on a second one offset by 25 um in x and y. Each bump feeds
the M9 straps under its pad.

Clock tree
~~~~~~~~~~

The root enters at the north midpoint, runs down the central channel to the
spine centre, passes the test-clock mux and then an H-tree along the spine
to the clock pin at the middle of each slice's port edge. The longest leaf
is about 454 um (230 um down the channel, 184 um along the spine, 40 um to
the port edge), about 230 to 260 ps at SS with the mux. The slice tree is
built to about 320 ps of the 646 ps, the trunk runs on M7 and M6 at double
width and spacing, and top flops are balanced to the slices' flops. The
divided clock has 765 ps. Each slice clocks its macros about 50 ps ahead of
its flops from a tap of their own, which meets the macros' 50 ps input hold
with few buffers.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare gates, so that a logic fix found after
tapeout can be made in the metal layers alone. A cluster holds what a
typical fix needs, in RVT and never SLVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kit cell
     - Use
   * - 2 inverters
     - ``INVx2``
     - inversion, the select's complement
   * - 2 buffers
     - ``BUFx2``
     - a delay or a repeater
   * - 2-input NAND and NOR
     - ``NAND2x1``, ``NOR2x1``
     - gating, decode
   * - AND-OR and OR-AND
     - ``AO21x1``, ``OA21x2``
     - enables, set and clear terms
   * - 2:1 select
     - ``AO22x1``
     - a mux with one of the inverters (the kit has no mux cell)
   * - D flop
     - ``DFFHQNx1``
     - a state bit or a pipeline stage
   * - tie cell
     - ``TIELOx1``
     - holds every input of the cluster low

That is 11 cells and 1.1 um2 a cluster. The instances are named
``spare_cNN_KIND`` (for example ``spare_c07_nand2``, and ``spare_c07_tielo`` for the tie cell) and the tie net
``spare_cNN_tie``, so that a script finds them with the one pattern
``spare_*``. Inputs are tied and outputs are open. The gates and tie nets
are held (dont_touch) from their insertion on, and the flops from the end of
the clock tree on, because the tree builder stops on a held flop. No repair,
resizing or ECO touches them. Spare flops take no clock tree and no scan
chain, since their clock pin is tied low.

About 1% of a level's placed cells are spares. With the 45,807 placed cells
of the slice in release 1.0 that is 458 cells, or 42 clusters. The
clusters are placed after global placement from the placed logic. The
standard-cell area is sampled in 4 um bins (rows, less the macros, a 1 um
halo and, in the slice, the read capture strips with 2 um around them).
First, sites are chosen until every bin lies within the reach of one, each
time the bin that brings the most uncovered bins within reach. Then the
remaining clusters go, one at a time, to the bin with the most placed cells
within half the reach for each cluster already near them, so that they
thicken where the logic is dense. The legalizer packs each cluster among
the logic, and the placement stage reports the farthest distance from any
bin to a spare cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach asked
     - Clusters for the reach
     - Clusters by density
     - Spare cells
   * - ``ise_slice``
     - 22 um
     - 18
     - 24
     - 462
   * - ``ise_top``
     - 22 um
     - 62
     - 3
     - 715

In the slice the count is set by the logic, and the reach alone needs only
18 clusters. With the rest added by density, 27 of the 42 lie in the north
band (lanes, pool, profiler and dump) and 15 in the two channels beside the
bank update logic. None lies in a read capture strip. At the top the
standard-cell area is the 80 um spine and the central channel of the north
row, long and thin, so the reach sets the count: 62 clusters bring every
bin within 22 um, and the budget of 65 leaves 3 for density. That is 715
cells, about 1.6% of the top's placed cells, more than the 1% of the
slice. Along the spine the east quarter, with hub 3, the collector, the
report path and the register file, holds 18 clusters and the other
quarters 14 or 15; the channel holds 4. The clusters keep 10 um clear of
the clock muxes at the spine centre, where the trunk comes down.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Basis
   * - Bank loop
     - 678 - 20 - 34 = 624 ps for clock to output, select, update and setup
     - one cycle, 20 ps uncertainty, 5% derate
   * - SRAM read to U1 flop
     - 240 ps clock to output with the 10% derate, plus wire and setup
     - typical-only macro view, so an estimate
   * - RE path, top flop to slice flop
     - one cycle for up to 450 um on M4 or M6 with repeaters
     - about 30 ps per 100 um
   * - Insertion, slice
     - 380 ps, skew 60 ps
     - the specification's targets
   * - Insertion, top
     - 646 ps (765 ps divided), skew 120 ps
     - the specification's targets
   * - SLVT share
     - at most 32% of cells
     - the specification's target
   * - Hold buffers
     - under 7% of cell area
     - macro inputs covered by the early macro clock
   * - IR drop
     - 0.4% slice, 2.0% top, at full-load power
     - 3% at 1.25 times full load is 2.4% at full load

RTL freeze
----------

The RTL is frozen from the commit that records this section on. Both
levels' RTL passes its testbench, the slice has passed a whole sign-off
run, and the top's first whole run found nothing in the RTL's function;
it led only to the RTL's assertions waiting for the first reset. Later
changes to the design are made as ECOs on the frozen databases, each with
its own sign-off configuration, so that make still rebuilds the frozen
design from these sources.

Releases 1.1 and 1.3 are the exceptions, and they are rebuilt from their
sources rather than patched. Release 1.1 adds spare cells, which need a
placement of their own, and changes the RTL once: the BIST select reaches
the SRAM wrappers through ``ise_select_buffer``, so that the mode
constraints name a pin that the RTL fixes rather than a flop name that
synthesis makes up. Release 1.3 changes flops and their resets at both
levels (the TAP, the BIST's port gating, the banks' configuration
registers and the register file's access order) and takes the ducting end
of release 1.2 into the RTL. The outlines, macro places and pins stay as in
the table below. The slice's floorplan script holds the frozen core size
and reports the utilization of the present netlist against it (63.62% in
release 1.3 and 63.13% in release 1.1, against 63.02% at the freeze).

The outlines that the limits take at the freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Basis
   * - ``ise_slice``
     - 124.200 x 198.720
     - 24,681
     - 63% starting utilization, 1:1.6, ports on the north edge
   * - ``ise_top``
     - 540.864 x 494.910
     - 267,679
     - two rows of four slices, channels of 8.6 to 8.9 um, an 80.19 um spine

From the freeze on, CI also runs sign-off's coverage check at both levels.
