Test description
================

Hibonite-ISE is tested through full scan and memory BIST. Every flop of
the top and of the eight slices lies on one of eight scan chains, except
the TAP's flops, the clock divider's and the unused spare flops. Shift and capture both run on TCK,
and every clock gate is scanned through. The 64 SRAM macros are tested by
March C- at core speed, started and read through an IEEE 1149.1 TAP.

Unless another run is named, every figure below comes from the final
netlists of release 1.3 (run R8, the ECO stage of both levels): the chain
traces (``make scan-chains-slice`` and ``make scan-chains-top`` with
``SCAN_SLICE_STAGE`` and ``SCAN_TOP_STAGE`` at ``eco``) and the shift
simulations of the top with the slice's netlist in every slice. Codes, bit
maps and the BIST sequence come from the RTL (``ise_tap``, ``ise_mbist``
and the SRAM wrappers).

Scan
----

Test pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Function
   * - ``test_mode``
     - 1
     - 1
     - static, puts TCK on the core tree at ``u_core_clk_mux`` and on the configuration tree at ``u_cfg_clk_mux``
   * - ``scan_en``
     - 1
     - 0
     - selects the scan input of every scan flop, and is the test enable of every clock gate
   * - ``tck``
     - 50 MHz
     - capture pulses
     - the only clock of every tree in test
   * - ``scan_in[7:0]``
     - data
     - don't care
     - chain inputs, taken at the rising edge of TCK
   * - ``scan_out[7:0]``
     - data
     - data
     - chain outputs, changed just after the rising edge of TCK

With ``test_mode`` at 1 every flop of the top and of the slices runs on
TCK. ``test_mode`` must change only while ``core_clk`` and ``tck`` are both
low, because the test-clock muxes are not glitch free. In shift,
``scan_en`` at 1 makes each scan flop take its scan input and holds every
clock gate open, so the flops behind a gate shift in every cycle. In
capture ``scan_en`` is 0, each flop takes its functional input, and each
gate follows its functional enable. Capture is a stuck-at capture on TCK,
not an at-speed one.

We hold ``trst_n`` low through scan test, as the shift simulation does.
The TAP, its reset synchronizer included, is not on the chains, and
``trst_n`` clears it asynchronously, so a TAP in reset keeps
``BIST_CTRL.START`` at 0 through shift and capture. Every other register is
reset synchronously, so ``core_rst_n`` and ``axil_aresetn`` act only at
capture edges and do not disturb a shift.

Chains
~~~~~~

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at both levels. At the
top it passes the top's own segment k, then chain k of every slice, and ends
in a scan flop of the top. A chain is as long in TCK cycles as it has scan
flops, because its latches add no cycle. ASAP7 scan flops have only an
inverted output, so each flop inverts. The last column gives whether a bit
leaves ``scan_out[k]`` as the complement of the bit shifted in, counting
every flop and every inverter on the links.

.. list-table:: Slice chains (``ise_slice``)
   :header-rows: 1

   * - Chain
     - Scan flops
     - Lockup latches
     - Inverted
   * - 0, 1
     - 1,199 each
     - 1 each, at the end (``scan_lockup_k``, DLLx1)
     - yes
   * - 2 to 7
     - 1,198 each
     - 1 each, at the end (``scan_lockup_k``, DLLx1)
     - no

The slice has 9,586 scan flops in all, and its chains differ by one flop
(0.08%; the specification allows 1%).

.. list-table:: Top chains (``ise_top``)
   :header-rows: 1

   * - Chain
     - Scan flops (own, in slices)
     - Top lockup latches
     - Slices in order
     - Inverted
   * - 0
     - 10,611 (1,019, 9,592)
     - 1
     - 0, 4, 5, 6, 7, 3, 2, 1
     - yes
   * - 1
     - 10,611 (1,019, 9,592)
     - 1
     - 0, 4, 5, 6, 7, 3, 2, 1
     - yes
   * - 2
     - 10,603 (1,019, 9,584)
     - 1
     - 0, 4, 5, 6, 7, 3, 2, 1
     - yes
   * - 3
     - 10,603 (1,019, 9,584)
     - 1
     - 0, 4, 5, 6, 7, 3, 2, 1
     - yes
   * - 4
     - 10,602 (1,018, 9,584)
     - 2
     - 6, 7, 3, 2, 1, 0, 4, 5
     - no
   * - 5
     - 10,602 (1,018, 9,584)
     - 1
     - 3, 7, 6, 5, 4, 0, 1, 2
     - no
   * - 6
     - 10,602 (1,018, 9,584)
     - 2
     - 7, 3, 2, 1, 0, 4, 5, 6
     - no
   * - 7
     - 10,602 (1,018, 9,584)
     - 2
     - 7, 3, 2, 1, 0, 4, 5, 6
     - no

The top holds 8,148 scan flops of its own and 84,836 in all. The chains
differ by nine flops (0.08%), and the top's segments by one (0.10%). One
load takes 10,611 TCK cycles, or 212.2 us at 50 MHz.

Placement order
~~~~~~~~~~~~~~~

Chains are stitched by the places of the flops after global placement.

- In the slice the flops are dealt from west to east into eight stripes of
  equal count, chain 0 in the west. Each chain runs from the port edge at
  the north down the west half of its stripe and back up the east half, in
  bands of six rows walked in alternate directions, so that both ends lie
  near the ports.
- At the top, segment k takes the k-th of eight west-to-east stripes of the
  top's flops. Within it the flops are walked tree by tree (the core tree,
  then the configuration tree), each group along or across the spine,
  whichever is shorter.
- The slices form a ring, west to east along the south row
  (``u_slice0`` to ``u_slice3``) and back along the north row (``u_slice7``
  to ``u_slice4``). A chain enters the slice nearest the end of its segment
  and goes round the ring in the direction whose last slice lies nearer
  ``scan_out[k]``.
- The top chain ends in the flop of the top on the slices' tree that lies
  nearest the last slice's scan output. A synchronizer's first stage never
  ends a chain.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch sits wherever a chain leaves one clock tree for another. The
trees are TCK direct at the port, the core tree after ``u_core_clk_mux``,
the configuration tree after ``u_cfg_clk_mux``, and the tree of each slice.
Every latch is a DLL, open while its clock is low, clocked by the flop
before it. The flop on the next tree then gets half a TCK cycle (10 ns) of
hold, which covers the skew between trees.

.. list-table::
   :header-rows: 1

   * - Place
     - Latches
     - Between
   * - End of every slice chain
     - ``scan_lockup_0`` to ``scan_lockup_7`` of each slice
     - the slice and the next slice, or the top's last flop
   * - Top chains 0 to 3 and 5
     - ``scan_lockup_k_0``
     - core tree and the first slice
   * - Top chains 4, 6 and 7
     - ``scan_lockup_k_0``, ``_1``
     - core and configuration tree, configuration tree and the first slice

No latch is added between two slices, because each slice chain already ends
in its own. The top chain ends in a rising-edge flop rather than a latch, so
``scan_out[k]`` changes just after the rising edge and meets the 10 ns
output budget. Repair has sized up two of the top's 11 latches to DLLx2,
where they drive long wires. The slices' latches are DLLx1.

Clock gates
~~~~~~~~~~~

Each slice has 24 clock gates, all ICGx cells behind ``ise_clock_gate``,
with the test enable on ``scan_en``. The top has none. Of the 9,586 flops
of a slice, 3,763 lie behind a gate. The gates branch from the slice's one
tree, which is balanced as a whole, so a chain passes between gated and
ungated flops without a latch.

.. list-table::
   :header-rows: 1

   * - Gates
     - Flops behind each
   * - ``u_bank0`` to ``u_bank3``: ``u_read_gate``, ``u_wbuf_gate``, ``u_last_gate``
     - 295, 200, 192
   * - ``u_dump.u_record[0]`` to ``[3]``: ``u_gate``
     - 192
   * - ``u_events.u_entry[0]`` to ``[5]``: ``u_gate``
     - 34
   * - ``u_ctl``: ``u_hist_gate``, ``u_nb_gate``
     - 25, 18

Flops left off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP's 220 flops (``u_tap``, its reset synchronizer included) and the
divider's two (``u_cfg_div``) are plain flops. The top's chain trace fails
if a scan flop or lockup latch reaches any input of a plain flop on TCK
(208 at the top, none reached), and the shift simulation shifts once more
with ``trst_n`` low, where ``tdo`` must stay 0, and once with the TAP out
of reset, where ``BIST_CTRL`` must read back as written. The divider is clocked ahead of the core tree, which would
cost hold on a chain, and in test its output reaches no flop, because
``u_cfg_clk_mux`` takes TCK after it. The macros are not scanned either. Their read data feed the U1 flops of the
banks and are unknown to a pattern unless the macros are modelled.

The spare flops (``spare_cNN_dff``, one in each spare cluster, 42 in a
slice and 65 at the top) are plain ``DFFHQNx1`` cells with their clock
and data pins tied low. They take no clock tree and no scan chain, so the
chain lengths above do not change with them. The chain checks and the
shift simulations count them apart and fail on any other flop outside a
chain. A metal fix that puts a spare flop to use must also give it a clock
and put it on a chain through a spare select, and the test description
must then list it here.


TAP
---

The instruction register is 4 bits, captured as 4'b0001. A TAP reset
(``trst_n`` low, or five TCK cycles with ``tms`` high) selects ``IDCODE``
and clears ``BIST_CTRL``. Every register shifts LSB first. ``tdo`` changes
on the falling edge of TCK and is 0 outside Shift-IR and Shift-DR. There is
no boundary-scan register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 4'b0001
     - ``IDCODE``
     - device identification, captured as 0x015E_5001
     - 32
   * - 4'b1000
     - ``BIST_CTRL``
     - BIST control
     - 2
   * - 4'b1001
     - ``BIST_STATUS``
     - BIST result, read only
     - 66
   * - 4'b1111 and every other code
     - ``BYPASS``
     - bypass, captured as 0
     - 1

``IDCODE`` reads version 0, part number 0x15E5, manufacturer 0x000 and a 1
in bit 0.

.. list-table:: ``BIST_CTRL``
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - ``START``
     - drives ``mbist_start`` of every slice, taken at Update-DR and captured as its current value
   * - 1
     - reserved
     - captured as its current value, no effect

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - ``DONE``
     - every slice has finished a run and still sees ``START`` high
   * - 1
     - ``BUSY``
     - ``START`` high and passed on to the slices, and some slice not done
   * - 2 + 8k + m
     - ``FAIL``
     - macro m of cell k failed, read as 0 until slice k is done

Memory BIST
-----------

Each slice runs March C- on its eight macros at once, at the core clock,
and all eight slices start together. The elements are up w0; up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up r0, with backgrounds of all
zeros and all ones. Each read is compared in the next cycle, and a failing
macro keeps its fail flag until the next start. The array is left at zero,
so every record reads zero after BIST. ``re{k}_ready`` is low from the
rise of ``START`` until the run has ended, and the beats that the top's
register slice holds at the rise enter the slice before the run. A dump
waits from the rise on.

.. list-table:: Macro numbers
   :header-rows: 1

   * - Macro m
     - Instance in slice k
     - Size
   * - 0, 2, 4, 6
     - ``u_slice{k}.u_bank{m/2}.u_ram64.u_macro``
     - 256x64
   * - 1, 3, 5, 7
     - ``u_slice{k}.u_bank{(m-1)/2}.u_ram128.u_macro``
     - 256x128

A run is 2,560 operations, one a core cycle, ten on each word. From the
rise of ``mbist_start`` at a slice pin to the rise of ``mbist_done`` takes
2,630 core cycles, of which 64 are the quiet window that the banks must
hold after the zero sweep. From the falling edge of TCK in the Update-DR
that raises ``START``, ``re{k}_ready`` falls after 4 core cycles and rises
again after 2,634 (1.79 us at 677.9 ps), once every slice is done, and
``DONE`` reaches ``BIST_STATUS`` three TCK cycles later, in the capture in
which ``BUSY`` falls.

Sequence
~~~~~~~~

The clocks run as in function (``test_mode`` and ``scan_en`` at 0,
``core_clk`` at 677.9 ps, TCK at 50 MHz).

1. Reset the TAP: ``trst_n`` low for at least 10 ns, then five TCK cycles
   with ``tms`` high, then Run-Test/Idle.
2. Release ``core_rst_n``. BIST waits for the zero sweep by itself, so
   ``START`` may be written at once.
3. Optionally, read ``IDCODE`` (the instruction after a TAP reset) and
   ``BIST_STATUS``.
4. Load ``BIST_CTRL`` and shift in 2'b01. Update-DR raises ``START``.
5. Stay in Run-Test/Idle for at least 100 TCK cycles. At other clock rates
   wait 2,640 core cycles and 4 TCK cycles.
6. Load ``BIST_STATUS`` and shift out its 66 bits. Repeat the scan until
   ``DONE`` is 1.
7. To run again, shift 2'b00 and then 2'b01 into ``BIST_CTRL``. A start is
   taken only after the core side has seen ``START`` low since the last
   core reset.

``START`` must stay high until ``DONE`` has been read, because ``DONE`` and
the fail bits read 0 while it is low. A fall of ``START`` after its rise
does not stop the run, also before the run has begun, and the cell's
``re{k}_ready`` stays low until the run has ended. A rise of ``START``
while a run goes on is ignored.

.. list-table:: Expected readout
   :header-rows: 1

   * - Read
     - ``BIST_STATUS`` (66 bits, hex)
   * - After the resets, before a start
     - 0_0000_0000_0000_0000
   * - Just after ``START`` rises
     - 0_0000_0000_0000_0002 (``BUSY``)
   * - After the run, every macro good
     - 0_0000_0000_0000_0001 (``DONE``)
   * - After the run, macro m of cell k failing
     - 1 plus 2^(2 + 8k + m)
   * - After ``START`` is lowered
     - 0_0000_0000_0000_0000

For example, a stuck bit in ``u_slice6.u_bank1.u_ram64.u_macro`` (cell 6,
macro 2) reads 0_0010_0000_0000_0001.

Netlist simulations
-------------------

All three targets run on the routed netlists in ``make signoff``, the
slices simulated from the routed slice netlist. The simulations have no
delays, and together they took about four minutes on two threads in run
R1.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make check-scan``
     - every chain of the slice and of the top, traced from the netlist and
       shifted end to end with a random pattern, with the length and
       polarity of the trace, 256 bits compared on each chain; at the top
       also no chain cell in the inputs of a TAP flop, and the shifts with
       the TAP in reset and out of reset
   * - ``make check-bist-netlist``
     - the sequence above twice, from three random starts and from all ones:
       ``IDCODE``, ``BYPASS``, every ``BIST_STATUS`` read of the table, and
       March C- with exactly ten operations in order on every word of all
       64 macros in each run
   * - ``make selftest-netlist-sims``
     - passes only if the simulations fail where a copy of their input is
       spoilt: a scan input tied low in a chain of the slice and of the top,
       a slice's scan input tied low at the top, two scan inputs swapped at
       each level, the TAP's reset driven from a scan flop, and one bit of
       one macro word held at 0

In runs R1, R7 and R8 every chain shifted, BIST passed on all 64 macros from every
start, and each spoilt copy failed on exactly the chains or the macro that
it touched. Not checked here: capture, timing (sign-off's shift and capture
modes cover it), and patterns from a pattern generator, which has not been
run.
