BIST select on a name that the RTL fixes (BS1)
==============================================

The slice's ``func`` and ``mbist`` constraints held the BIST select at
``u_mbist.bist_select$_DFFE_PP_/QN``, a flop name that synthesis made up.
The register is now ``bist_select_q``, and it reaches the SRAM wrappers
through ``ise_select_buffer``, whose kit buffer ``u_buf`` the RTL names and
the slice flow holds with dont_touch. The modes hold its output
``u_mbist.u_select_buffer.u_buf/Y`` at 0 (``func``) and 1 (``mbist``). No
other constraint of either level names a generated cell. The nearest is
``u_tap.fail_tck*`` in the top's crossing constraints, an RTL register whose
wildcard takes the synthesis suffix; it matched all 64 bits in the
synthesized and the final top netlist.

Both modes were timed in OpenROAD at SS on the synthesized slice netlists,
with ideal clocks and no wires: the 1.0 netlist with the 1.0 constraints
(before), the new netlist with the new constraints (after), and, as a
control, the 1.0 netlist with the buffer put in by hand and the new
constraints. The script that compared them was not kept in the project.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``, before / after / control
     - ``mbist``, before / after / control
   * - Endpoints
     - 10,446 / 10,446 / 10,446
     - 10,446 / 10,446 / 10,446
   * - Timed for setup and hold (``core_clk``)
     - 10,400 each
     - 10,390 each
   * - Unconstrained endpoints
     - 0
     - 0
   * - Endpoints held constant, same names
     - 46
     - 56
   * - Worst 50 setup start and end pairs
     - control: the same 50 in the same order
     - control: the same 50 in the same order

The timed endpoint names are the same in all three, but for the moved
register's own data pin. The ten endpoints that ``mbist`` adds to
``func``'s constants are the U1 update and valid flops of the four banks,
``u_dump.taken`` and ``u_pool.record_inc``, in all three netlists. The
worst paths of the new netlist differ, because the one-buffer change moved
synthesis as a whole (40,450 cells against 39,859): all 50 ran from
``re_valid`` to the ingress skid buffer, -89.3 ps before layout. Repair
closed them: the routed slice meets setup by +19.7 ps in the ECO's timing.

The old pin name on the new netlist gives only a warning
(``STA-0363 pin 'u_mbist.bist_select$_DFFE_PP_/QN' not found``), after
which ``mbist`` times exactly what ``func`` times. The comparison failed
on that case, as it must.

On the final layouts sign-off's constraint check counted 88,276 timed
endpoints in the slice of release 1.0 (run R1) and 88,278 with the buffer
and the spares (run SP5), and the same 9 exceptions.
