Slice mutant 102 and the BIST quiet window
==========================================

Slice mutant 102 holds the term ``!(|upd_valid)`` of ``banks_idle`` in
``ise_slice`` at 1. ``banks_idle`` has one load, the ``banks_idle`` port of
``u_mbist``. There it only forms ``quiet``, which clears or advances
``quiet_count`` in state WAIT and, with the count at its end value, forms
``quiet_done``, the move from WAIT to SETUP. If ``quiet_done`` is the same
in every cycle, the mutant's run equals the original's.

We proved that it is, so no test can catch the mutant. In WAIT the BIST
select is low, so an idle bank takes an update at its port in the same
cycle and is busy in the next one (``u1_valid``). In the cycle before an
update appears, a code arrival, a waiting update or profiler entry, or a
busy bank has already cleared the count. The mutant's count can therefore
lead the BIST's by one step from zero, and never reaches the end value
first.

Harness
-------

``make check-formal-quiet`` runs ``tests/formal/slice_quiet.sby`` with
SymbiYosys. The harness (``tests/formal/slice_quiet.sv``) holds the RTL of
``ise_pool``, four ``ise_bank`` with their SRAM wrappers and clock gates,
and ``ise_mbist``, as the slice connects them, and a copy of the slice's
``banks_idle`` line, which the target compares with ``rtl/ise_slice.sv``
before it runs. A second window counter, written like the BIST's, takes
the mutant's expression. Kit cells are modelled in
``tests/formal/kit_models.v``: the select buffer passes its input, macro
read data is free in every cycle, and the clock gate passes the clock
while enabled, without its latch. The registers behind the gates hold
record data, which lies outside the cone of every property.

Every other input is free in every cycle, which allows more than the slice
can do, so a proof holds for the slice as well.

.. list-table::
   :header-rows: 1

   * - Input
     - Stands for
     - Constraint
   * - ``rst_n``
     - the slice's reset register
     - low in the first cycle, free after
   * - ``lane_valid``, ``code_valid`` and the code fields
     - ingress and power lanes
     - none
   * - ``rd_valid``, ``rd_addr``
     - the dump engine
     - none
   * - ``prof_ready``
     - the slot profiler
     - none
   * - ``mbist_start``, ``streams_log2``, bank settings, ``scan_en``
     - control registers and test pins
     - none

The RTL's own assertions are not read, because the reader defines
``SYNTHESIS``. None was needed: ``$onehot0`` on ``code_valid`` and on
``upd_valid`` are not assumed.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Statement
   * - ``a_window_end_same``
     - claim
     - the mutant's ``quiet_done`` equals ``u_mbist.quiet_done``
   * - ``a_window_count``
     - invariant
     - the two counts are equal, or the BIST's is 0 and the mutant's is 1
   * - ``a_select_in_test``
     - invariant
     - ``bist_select_q`` is set exactly in SETUP, RUN, DRAIN and FINISH
   * - ``c_mutant_differs``
     - cover
     - in WAIT the mutant's ``quiet`` is 1 and the BIST's is 0
   * - ``c_window_end``
     - cover
     - ``u_mbist.quiet_done`` is 1

Without either invariant the induction fails at depth 6 on a state that
reset cannot reach. Both are proven together with the claim.

Results
-------

The check ran as part of the own checks of run R6, the release 1.2
``make signoff`` (``runs/release_1_2.rst``)::

    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    summary:   reached cover statement slice_quiet.c_mutant_differs at slice_quiet.sv:231.7-231.76 step 257
    summary:   reached cover statement slice_quiet.c_window_end at slice_quiet.sv:232.7-232.49 step 320
    DONE (PASS, rc=0)
    summary:   failed assertion slice_quiet.a_window_end_same at slice_quiet.sv:220.7-220.70 step 320
    DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - proof (k-induction, depth 6)
     - smtbmc, Yices
     - PASS, successful proof by k-induction
     - 1 s
   * - reach (cover, depth 330)
     - smtbmc, Yices
     - PASS, ``c_mutant_differs`` at step 257, ``c_window_end`` at step 320
     - 3 min 49 s
   * - spoilt (BMC, depth 330)
     - ABC ``bmc3``
     - FAIL, ``a_window_end_same`` at step 320
     - 10 s

The spoilt task drops the ``!(|code_valid)`` term from the mutant's
expression as well, and keeps only the claim. Its trace holds a code with
``code_last`` low in WAIT for a full window while the banks are idle, so the
mutant's window ends at step 320 and the BIST's does not. The zero sweep keeps every bank busy for the first 257
cycles, which sets the depth of the two deep tasks.

Survivor 13
-----------

Slice survivor 13 holds the ``&bank_idle`` term of the same line at 1. The
harness's ``bank`` task drops that term from the mutant's expression and
keeps the claim alone. The make target does not run it, and it was run by
hand as ``sby -f tests/formal/slice_quiet.sby bank``::

    summary:   failed assertion slice_quiet.a_window_end_same at slice_quiet.sv:220.7-220.70 step 321
    DONE (FAIL, rc=2)

In its trace the banks take a dump read and an update at step 257 and stay
busy for three more cycles, while every other term of ``banks_idle`` is
already quiet. The mutant's window opens in those cycles and ends at step
321, three cycles before the BIST's. Mutant 13 therefore changes the slice.
BIST starts, and ``mbist_done`` rises, a few cycles earlier after a
bank's last request (three in the trace), and the macros are idle long before BIST takes them
in either case. The slice bench compares BIST timing beside traffic with
the drain that the same run measures, so it does not see the shift. A test
would need the exact cycles from the last beat to the banks' idle, which
the plan does not give, and none has been written.

Open
----

- Sign-off's mutant check still counts 102 as a survivor. The proof is on
  the RTL and does not change that count.
- Survivor 13 is not equivalent and has no test (see above).
- Lanes, ingress, dump and profiler are free inputs. A proof over the whole
  slice would need invariants of those blocks as well.
