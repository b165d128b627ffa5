Hibonite-ISE interface
======================

This note gives what is seen at the ports and registers of ``ise_top`` and of
the hardened slice ``ise_slice``. It is written so that a testbench can be
built from it alone. The function behind the registers is in the
specification (Hibonite-ISE plan), which this note does not repeat.

All times are in core clock cycles (``core_clk``, 677.9 ps) unless a
configuration clock cycle (``cfg_clk``, two core cycles) or a TCK cycle is
named.

Top level ports
---------------

Every RE, report and AXI4-Lite port passes a two-entry register slice next to
its pin, so that valid, data and ready are registered at the boundary and no
word is lost or repeated when ready falls or rises.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 677.9 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low, slices included
   * - ``re{k}_valid``, ``re{k}_ready`` (k = 0 to 7)
     - in, out
     - 1, 1
     - core_clk
     - RE beat handshake of cell k
   * - ``re{k}_data``
     - in
     - 192
     - core_clk
     - six REs, RE n in bits [32n+31:32n], I in the low half, Q in the high half, two's complement
   * - ``re{k}_carrier``
     - in
     - 2
     - core_clk
     - carrier 0 to 2
   * - ``re{k}_symbol``
     - in
     - 4
     - core_clk
     - OFDM symbol 0 to 13
   * - ``re{k}_prb``
     - in
     - 9
     - core_clk
     - PRB 0 to 272
   * - ``re{k}_stream``
     - in
     - 4
     - core_clk
     - receive stream 0 to 15
   * - ``re{k}_type``
     - in
     - 2
     - core_clk
     - 0 empty RE, 1 DMRS residual, 2 and 3 reserved
   * - ``re{k}_last``
     - in
     - 1
     - core_clk
     - last beat of the PRB
   * - ``rpt_tvalid``, ``rpt_tready``
     - out, in
     - 1, 1
     - core_clk
     - report stream handshake
   * - ``rpt_tdata``
     - out
     - 128
     - core_clk
     - report word
   * - ``rpt_tlast``
     - out
     - 1
     - core_clk
     - last word of a packet
   * - ``rpt_tuser``
     - out
     - 4
     - core_clk
     - word kind (table Report words)
   * - ``axil_clk``
     - out
     - 1
     -
     - forwarded ``cfg_clk``; all ``axil_*`` timing counts from this pin
   * - ``axil_aresetn``
     - in
     - 1
     - axil_clk
     - configuration domain reset, active low
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_awprot[2:0]``
     - in, out, in, in
     -
     - axil_clk
     - write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - axil_clk
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - axil_clk
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_arprot[2:0]``
     - in, out, in, in
     -
     - axil_clk
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - axil_clk
     - read data channel
   * - ``irq``
     - out
     - 1
     - axil_clk
     - level interrupt, OR of enabled ``IRQ_STATUS`` bits
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - tck
     - IEEE 1149.1 TAP; ``trst_n`` active low
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of TCK
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - tck
     - scan chains (tied low in the RTL, stitched in layout)
   * - ``scan_en``
     - in
     - 1
     - tck
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects TCK for the core and configuration trees

``axil_awprot`` and ``axil_arprot`` are accepted and ignored.

RE input
--------

A beat is transferred in every cycle in which ``re{k}_valid`` and
``re{k}_ready`` are both high. The tags of a beat are sampled with its data.
The channel estimator sends each PRB of one RE type as consecutive beats,
two beats for each stream (REs 0 to 5, then REs 6 to 11), streams in any
order, and raises ``re{k}_last`` on the last beat of the PRB. The empty-RE
beats and the DMRS-residual beats of one PRB are two such PRB sequences.

Beats are paired in arrival order within a PRB. If a PRB has an odd number
of beats, its last stream has only its first half, and the missing six REs
count as zero power. The carrier, symbol, PRB and type of a PRB are those of
its first beat. Updates take effect in the order in which their PRBs end at
the RE port, also when two of them update the same record a cycle apart.

A beat with ``re{k}_type`` 2 or 3, ``re{k}_carrier`` 3, or ``re{k}_prb``
above 272 is accepted and discarded, and counts in ``DROP_COUNT``. So is
every beat while ``CTRL.ENABLE`` is 0. ``re{k}_ready`` is low while the core
domain is in reset, during the zero sweep that follows every core reset
(256 cycles), and from the rise of ``BIST_CTRL.START`` until cell k's BIST
run has ended, also when ``START`` falls before.

Report stream
-------------

``rpt_*`` follows AXI4-Stream. A packet is either one record of a dump (two
words) or one collector word. ``rpt_tlast`` is high on the last word of each
packet. Packets are never interleaved. ``rpt_tvalid`` is low while the core
domain is in reset.

.. list-table:: Report words
   :header-rows: 1

   * - ``rpt_tuser``
     - Kind
     - Fields of ``rpt_tdata``
   * - 0
     - record word 0
     - [63:0] average record, [73:64] record index, [119] final record of the dump, [122:120] cell, others 0
   * - 1
     - record word 1
     - [127:0] histogram, bin i in [8i+7:8i]
   * - 2
     - merged narrowband hit
     - [2:0] cell, [4:3] carrier, [13:5] PRB, [17:14] symbol, [27:18] fast empty-RE power (integer code), [35:28] persistence count, [43:36] cell mask after the merge, [49:44] table entry, [50] new entry, others 0
   * - 3
     - ducting
     - [1:0] carrier, [9:2] cell mask, [13:10] cells in the mask, [14] ducting ended (0 in a start word), others 0
   * - 4
     - slot slope
     - [2:0] cell, [4:3] carrier, [8:5] symbols used, [24:9] slope (signed, 8 fraction bits, codes per symbol), [34:25] mean code over the slot, others 0

Values 5 to 15 of ``rpt_tuser`` are not used. Records of a dump come out in
record order. Between two records of one dump, packets of other kinds and
records of other cells may appear.

AXI4-Lite
---------

The register file runs on ``cfg_clk``, forwarded as ``axil_clk``. Addresses
are byte addresses. Only word accesses are defined; address bits [1:0] are
ignored. The response codes are OKAY (0), SLVERR (2) and DECERR (3).

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Target
   * - 0x000 to 0x0FF
     - top registers
   * - 0x100 + 0x100 k to 0x1FF + 0x100 k (k = 0 to 7)
     - registers of cell k, word address ``ctl_addr`` = address bits [7:2]
   * - 0x900 to 0xFFF
     - unmapped, DECERR, reads return 0

One access is executed at a time. When a read and a write are both
accepted and waiting, the read is executed first, and the write is executed
next, before any further read. A write therefore waits for at most the
access in progress and one read, and on one register a read executed before
the write returns the old value and one executed after it the new value
(a waiting write goes before the second read that is taken after it). AW
and W may arrive in any order and in any cycles; the write is waiting once
both are held. A write to a top register takes effect for a read that is
accepted after its B response. Writes to top registers honour ``axil_wstrb`` byte by byte. A
write to a cell register with ``axil_wstrb`` other than 4'b1111 is not
executed and answers SLVERR.

Accesses to cell registers are carried to the slice by the control bridge
and take about 10 to 20 core cycles. While the core domain is in reset,
every access to a cell address answers SLVERR at once, and an access to a
cell that is in flight when a core reset is asserted completes with SLVERR.
A cell read that completes with SLVERR returns 0. The configuration side
sees the end of a core reset a few cycles late, so a cell access accepted
within 9 core cycles after ``core_rst_n`` rises may still answer SLVERR;
later ones are served. Writes to read-only, clear-on-read or unlisted cell
words answer OKAY and change nothing. Side effects of a cell
access (a clear-on-read, a dump start) happen exactly once for each access
that completes with OKAY, and never for one that completes with SLVERR
before it reached the slice. An access in flight when the core reset
arrives may or may not have reached the slice.

While ``axil_aresetn`` is asserted, every ``axil_*ready`` and
``axil_*valid`` output is low. A core reset alone leaves the top registers
unchanged. A configuration reset alone leaves the core domain running and
every cell register unchanged.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x15E5_7001
     - identification
   * - 0x004
     - ``TOP_CTRL``
     - RW
     - 0x0000_0007
     - [0] ``REPORT_ENABLE``, [1] ``DUCT_ENABLE``, [2] ``MERGE_ENABLE``
   * - 0x008
     - ``TOP_STATUS``
     - RO
     -
     - [0] ``CORE_READY`` (core domain out of reset and every cell ready), [15:8] ``CELL_READY`` (one bit a cell, set once the cell's ``re_ready`` has risen since the core reset, that is once its sweep is done), [22:16] ``MERGE_COUNT`` (valid merge table entries)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``DUCTING``, [1] ``NB_MERGED``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``DUCT_CFG``
     - RW
     - 0x0006_0100
     - [15:0] ``DUCT_SLOPE`` (signed, 8 fraction bits, codes per symbol), [19:16] ``DUCT_MIN_CELLS``
   * - 0x018
     - ``MERGE_CFG``
     - RW
     - 0x0400_0010
     - [7:0] ``AGE_LIMIT`` (age ticks), [31:16] ``AGE_PERIOD`` (units of 1024 core cycles, 0 stops ageing)

Other offsets up to 0x0FF read 0 and ignore writes, with OKAY. Bits
outside the listed fields read 0 and ignore writes.
The first age tick after a write of ``AGE_PERIOD`` comes within one new
period of it.
``TOP_CTRL``, ``IRQ_ENABLE``, ``DUCT_CFG`` and ``MERGE_CFG`` are reset by
``axil_aresetn`` only. ``IRQ_STATUS`` bits are set by the collector in the
core domain and cleared by writing 1. A bit that is set by the collector
in the same cycle as it is cleared stays set. ``irq`` is high while
``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit.

Cell registers
--------------

Each slice holds its own copy. Offsets are word addresses ``ctl_addr``; the
AXI4-Lite byte offset within a cell's window is four times the word address.
Every cell register is reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x15E5_01nn
     - [3:0] ``LANES``, [31:8] 0x15E501
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``ENABLE``
   * - 0x02
     - ``AVG``
     - RW
     - 0x0000_0703
     - [2:0] ``K_FAST``, [11:8] ``K_SLOW``
   * - 0x03
     - ``NB``
     - RW
     - 0x0008_0030
     - [9:0] ``NB_MARGIN`` (codes), [23:16] ``NB_PERSIST``
   * - 0x04
     - ``HIST``
     - RW
     - 0x1004_6000
     - [9:0] ``HIST_BASE``, [14:12] ``HIST_STEP`` (bin width 2^HIST_STEP codes), [19:16] ``HIST_DECAY``, [31:24] ``HIST_INC``
   * - 0x05
     - ``POOL``
     - RW
     - 0x0000_0004
     - [2:0] ``STREAMS_LOG2``
   * - 0x06
     - ``DUMP``
     - R, W
     - 0
     - write [0] = 1 starts a dump; read [0] ``DUMP_BUSY``
   * - 0x07
     - ``STATUS``
     - RO
     -
     - [0] ``READY`` (sweep done), [1] ``DUMP_BUSY``, [2] ``BIST_BUSY``, [3] ``BIST_DONE``, [15:8] ``BIST_FAIL``
   * - 0x08
     - ``BEAT_COUNT``
     - RC
     - 0
     - beats accepted at the RE port
   * - 0x09
     - ``RECORD_COUNT``
     - RC
     - 0
     - record updates issued to the banks
   * - 0x0A
     - ``DROP_COUNT``
     - RC
     - 0
     - beats discarded
   * - 0x0B
     - ``HIT_COUNT``
     - RC
     - 0
     - narrowband hits raised
   * - 0x0C
     - ``LOST_COUNT``
     - RC
     - 0
     - events lost because the event queue was full
   * - 0x0D
     - ``PROFILE``
     - W
     - 0
     - write [0] = 1 closes the slot of every carrier; reads 0

Unlisted words read 0 and ignore writes. RW fields outside those listed read
0. The counters are 32 bits and saturate at all ones. A read of an RC
register returns the count and clears it; an event counted in the same cycle
as the clear is kept, so the counter then reads 1. Writing ``DUMP`` while a
dump is running has no effect. A field written with a value outside its
range (for example ``K_FAST`` 6 or 7) is held as written and applied as
described in the specification, section Record update.

Slice ports
-----------

Every input and output is registered in the slice within a few microns of
its pin, with two-entry register slices on the valid and ready pairs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock (TCK in the shift and capture modes)
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``re_valid``, ``re_ready``, ``re_data``, ``re_carrier``, ``re_symbol``, ``re_prb``, ``re_stream``, ``re_type``, ``re_last``
     - 
     - 1, 1, 192, 2, 4, 9, 4, 2, 1
     - RE input, as at the top
   * - ``ctl_valid``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - in
     - 1, 1, 6, 32
     - control request
   * - ``ctl_rvalid``, ``ctl_rdata``
     - out
     - 1, 32
     - control response
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 48
     - event stream
   * - ``dump_valid``, ``dump_ready``, ``dump_data``, ``dump_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - record dump stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` tied low in the RTL)
   * - ``mbist_start``
     - in
     - 1
     - BIST start level, synchronous to ``core_clk``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 8
     - BIST result

Control bus
~~~~~~~~~~~

``ctl_valid`` is high for exactly one cycle for each request, with
``ctl_write``, ``ctl_addr`` and ``ctl_wdata``. The slice answers every
request, read or write, with exactly one cycle of ``ctl_rvalid``, three
cycles after ``ctl_valid`` at its pins. ``ctl_rdata`` holds the read data
in that cycle (0 for a write) and is 0 in every other cycle. A new request
is never sent before the answer to the previous one. A request that arrives
while the slice is in reset is dropped without an answer.

Events
~~~~~~

``evt_data`` is one event a transfer. Events are queued in eight entries.
An event that finds the queue full is lost and counts in ``LOST_COUNT``.

.. list-table:: Event words
   :header-rows: 1

   * - ``evt_data[47:46]``
     - Kind
     - Fields
   * - 0
     - narrowband hit
     - [45:44] carrier, [43:35] PRB, [34:31] symbol, [30:21] fast empty-RE power (integer code), [20:13] persistence count, others 0
   * - 1
     - slot slope
     - [45:44] carrier, [43:40] symbols used, [39:24] slope (signed, 8 fraction bits), [23:14] mean code over the slot, others 0

Dump
~~~~

A dump sends records 0 to 818 in order, two words a record, word 0 first.
Word 0 holds the average record in [63:0], the record index in [73:64] and
the final-record flag in [119]; the other bits are 0. Word 1 holds the
histogram. ``dump_last`` is high on word 1 of record 818.

A record read by a dump shows every update that entered the bank before
the dump's read of that record, and none that entered after it. Updates are
never delayed by a dump beyond the cycle in which both want the same bank.

Memory BIST
~~~~~~~~~~~

A rising edge of ``mbist_start`` starts March C- on all eight macros of the
slice, once the banks have been idle and no beat has been offered at the RE
port for 64 cycles. Until then the slice goes on taking beats, and a beat
offered in any cycle of this quiet window but its last starts the window
again. ``re_ready`` is low from that last cycle until the run ends, and a
dump waits from the rising edge on.
``mbist_done`` rises when the run ends, if ``mbist_start`` is still high,
and stays high until ``mbist_start`` falls. ``mbist_fail[m]`` is set for a
macro m that failed and holds until the next start. Macro m is bank m/2,
the 256x64 for even m and the 256x128 for odd m. After BIST every record
reads zero. A fall of ``mbist_start`` after its rising edge does not stop
the run, also before the run has begun. A rising edge while a run goes on
is ignored.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, captured as
4'b0001. A TAP reset (``trst_n`` or five TCK cycles with ``tms`` high)
selects ``IDCODE``. ``trst_n`` low resets the TAP at once, also while TCK
is stopped. The instruction is updated on the falling edge of TCK in
Update-IR, and ``tdo`` is driven on the falling edge of TCK and is 0
outside the Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - ``IDCODE``
     - 32 bits, 0x015E_5001
   * - 4'b1000
     - ``BIST_CTRL``
     - 2 bits: [0] ``START`` (a rise starts BIST in every slice), [1] reserved, captured as the current value, updated on the falling edge of TCK in Update-DR
   * - 4'b1001
     - ``BIST_STATUS``
     - 66 bits, read only: [0] ``DONE`` (``START`` high and every slice done), [1] ``BUSY`` (``START`` high and passed on to the slices, and some slice not done), [65:2] ``FAIL``, bit 2 + 8k + m for macro m of cell k
   * - 4'b1111 and all others
     - ``BYPASS``
     - 1 bit, captured as 0

Shift order is LSB first. ``BIST_CTRL`` is reset by a TAP reset, which
lowers ``START``. Each slice's ``mbist_start`` stays high from a rise of
``START`` until that slice is done, so a fall of ``START``, by a scan or a
TAP reset, stops no run that has been started. The core domain passes ``START`` on only
after it has seen it low since the last core reset, so a run needs a rising
edge of ``START`` after both resets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 core cycles
     - core domain of the top and every slice, then the 256-cycle zero sweep
   * - ``axil_aresetn``
     - 8 ``axil_clk`` cycles
     - register file, AXI4-Lite register slices, configuration side of the bridge
   * - ``trst_n``
     - 10 ns, with or without TCK
     - TAP controller, instruction and data registers

``core_rst_n`` and ``axil_aresetn`` may be asserted and released in any
order and at any time, alone or together. ``axil_clk`` runs in every
combination, also while both are asserted. Both are synchronized in the
top, so the effect of each starts two to three cycles of its own clock after
the pin falls and ends two to three cycles after it rises. The outputs take
their reset values three to four cycles after the pin falls. ``trst_n``
resets the TAP as soon as it falls, and the TAP leaves reset at the second
rising edge of TCK after it rises. ``CORE_READY`` reads 1
once the core domain is out of reset and every cell has finished its sweep
(about 270 core cycles after the release).
