Mutant survivors of the top and the bench checks that answer them
=================================================================

The top's last whole sign-off run (SOT2) left five survivors in its mutant
draw: three in the draw over all modules and two in the draw over control
logic. The second draw of run M3 (seed 2) had left three more, in the write
buffer of single cells and in one shift bit of a slow average. The bench had
run one or two cells at a time, or every cell on data that never reached
these paths, and it judged record contents and words at the port but not
when a cell took its beats or in which order the hubs served their inputs.

Each survivor was put into a copy of the RTL as the change that sign-off
describes, selected at run time, and the bench was run on it. The design
and the draw are as they were.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
     - Runs that fail
   * - 2 (all)
     - ``u_slice4.u_profiler``: the product steps end at step 15, not 11,
       so every slope takes four more cycles
     - lockstep: cell 4 takes a beat a cycle later than cell 0
     - report, report seed 3
   * - 8 (all)
     - ``u_hub3``: bit 1 of ``dump_turn`` held at 1 at the register input,
       so the hub serves its west or north input twice in a row
     - hub order: hub 3 serves north after north
     - report, report seed 3
   * - 18 (all)
     - ``u_report``: ``collector_turn`` set by ``dump_end`` without a
       transfer
     - cannot be caught, see below
     - none
   * - 101 (control)
     - ``u_slice7.u_bank1``: ``u1_carrier`` loads in cycles without a read
     - a hit whose update follows a decoy on another carrier reports the
       decoy's carrier
     - report, report seed 3
   * - 107 (control)
     - ``u_slice6.u_pool``: ``upd_type`` reloads while an update waits at
       its bank
     - updates that wait at their bank: a type 1 update that waits a cycle
       at its bank becomes type 0, and the next dump shows the record
     - report, report seed 3
   * - 22 (seed 2)
     - ``u_slice0.u_bank0``: the write buffer's clock gate never opens
     - write buffer patterns in every cell and bank, then the dumps
     - report, report seed 3
   * - 29 (seed 2)
     - ``u_slice5.u_bank1``: bit 43 of the write buffer's average record
       held at 0
     - write buffer patterns with fractional slow residuals
     - report, report seed 3
   * - 26 (seed 2)
     - ``u_slice2.u_bank1``: bit 9 of the slow residual dropped from the
       term that shift 7 takes
     - every shift of the averages in every bank, in rising order
     - report, report seed 3

The new checks sit in the report runs, in the phase that already resets the
top and dumps every cell (now three times):

- Lockstep. After a core reset every cell gets the same beats in the same
  cycles, and a monitor requires every cell's ``re_valid`` and ``re_ready``
  to equal cell 0's in every cycle. The slices are copies of one design and
  share nothing on the RTL path, so any cycle of difference is a fault. The
  profiler closes a symbol on every type 0 update and a slot on every
  fourth, so that it paces the RE ports (1,188 held cycles; the phase fails
  below 200).
- Write buffer and forwarding. Three one-beat PRBs on one bank, with every
  pair of spacings from one to four cycles, on one or two records, in every
  bank of every cell, with K_SLOW 8 so that the slow averages carry
  fraction bits.
- Every shift. K_FAST and K_SLOW step through 0 to 15 in every cell, with
  two records of each bank updated at each setting. An error made under one
  shift stays in the record until the dumps, since the later shifts are
  larger.
- Hub order. While every cell behind a hub is partway through a dump behind
  a slow port, the hub's inputs never run empty and the records of its
  columns must reach the port in the rotation west, south, north (south and
  north at hub 0). Each report run judges about 17,500 records at the
  hubs, and fails below 1,000.
- Decoys. Each hit of the every-bank phase is preceded by a type 1 update on
  another carrier in the next bank.
- Traffic beside the dumps. While the first dumps run, one-beat PRBs a
  cycle and three cycles apart go to records that the dump has already
  sent. Where a dump read happens to fall in the cycle before the third
  update, the third waits at its bank. That timing depends on the seed
  (67 times in 28 of the 32 banks with seed 1, 71 times in 25 banks with
  seed 3), so this traffic is kept as extra load and no catch rests on it.
- Updates that wait at their bank. After the first dumps, each cell in
  turn dumps alone with the report port always ready, so its dump reads a
  record every third cycle and each bank every twelfth, and a record word
  reaches the port a fixed time after its read. Three type 1 one-beat PRBs
  a cycle and three cycles apart go to the bank ``k mod 4`` of cell k,
  started at each of 16 offsets from a record word of that bank. At one
  offset the dump read falls in the cycle before the third update, which
  leaves the write buffer full while ``u2`` holds a result, so the third
  waits a cycle at its bank with no code behind it. The timing does not
  depend on the seed: with seeds 1, 2 and 3 every cell's bank saw the same
  waits in this phase (one in cells 0, 1, 3, 4, 5 and 7, three in cells 2
  and 6). The records are judged in the second dump.

With survivor 107 put into ``u_slice6.u_pool`` by hand, the report run
fails at every seed tried, and the second dump shows type 1 updates of
bank 2 that were applied as type 0. With the change in ``u_slice3`` or
``u_slice1`` it fails too, in bank 3 or bank 1.

.. list-table::
   :header-rows: 1

   * - Mutant in
     - Seed
     - Errors
     - Records of the new phase that fail
   * - ``u_slice6.u_pool``
     - 1
     - 27
     - 258, 298, 354
   * - ``u_slice6.u_pool``
     - 2
     - 36
     - 46, 242
   * - ``u_slice6.u_pool``
     - 3
     - 12
     - 86, 190, 254
   * - ``u_slice6.u_pool``
     - 4
     - 30
     - 162, 170, 358
   * - ``u_slice6.u_pool``
     - 5
     - 26
     - 66, 74, 302
   * - ``u_slice6.u_pool``
     - 7
     - 52
     - 90, 202 (the bench prints the first 40 errors)
   * - ``u_slice6.u_pool``
     - 11
     - 55
     - 50, 110 (the bench prints the first 40 errors)
   * - ``u_slice3.u_pool``
     - 1
     - 25
     - 175
   * - ``u_slice1.u_pool``
     - 2
     - 37
     - 25

The error counts also include records that the traffic beside the dumps
had changed, which the new phase's own dumps judge. The records listed
first fail in the second dump, after the new phase, and lie in the bank
that the phase drives in that cell. Only the report run was run on the
mutants, and only with the mutation written by hand into a copy of the
RTL, not through sign-off's mutant check. The phase drives one bank in
each cell, so each bank is driven in two of the eight cells. With 12
offsets cells 3 and 7 saw no wait; 16 gave one in every cell, and why those
two cells needed the later offsets was not found.

The report runs take about 5.5 s each in Verilator (5.0 s and 4.4 s
before), and the twelve runs about 26 s.

Survivor 18 cannot be caught
----------------------------

``ise_report`` sets ``collector_turn`` when word 1 of a record is taken.
With the mutant it is also set in any cycle in which ``dump_end`` is high
without a transfer. In the top, ``dump_end`` is high only inside a record
whose word 0 the report has taken (``in_record``), and while ``in_record``
is set no collector word can be taken. The original sets the flag at the
end of that same record, so both designs have the same state again at
word 1 and the port never differs.

This rests on the hubs' register slices: when one runs empty its output
follows its input, and a hub offers an end flag without a word only while
it is locked inside a record whose word 0 has already gone east. We proved
``dump_end -> in_record`` at the report with an SBY model of the four hubs
and the report formatter as ``ise_top`` wires them, with every slice's dump
stream, the collector words and ``rpt_tready`` free, slices holding a word
until it is taken, and core resets of at least four cycles (abc pdr: PASS).
The property is reachable with ``dump_end`` high (BMC finds it at step 7),
and with one-cycle resets it fails at once, since a register slice keeps
its data through a reset. The specification's core reset is 16 cycles, so
the mutant changes no output of the top. Sign-off decides equivalence per
module, where ``dump_end`` is free, so 18 stays a survivor.

Not done
--------

- The second draw of run M3 also left ``ise_collector.sv:136`` (the index
  of one ``entry_mask`` read) and, in control logic,
  ``ise_axil_regs.sv:366`` (``response_data`` cleared in a core reset
  outside WAIT). Neither was reproduced or given a check here.
- The mutations were written into a copy of the RTL by hand, from
  sign-off's description of each. Sign-off mutates the netlist that Yosys
  reads, so a catch here is strong evidence but not sign-off's verdict,
  which the final mutant run gives.
