.. =====================================================================
.. r24_shift_waiver_check.rst
.. Shift waiver check on the routed layouts
.. =====================================================================

=======================================
R24: shift waiver check on both layouts
=======================================

In shift every register runs on scan_clk, so the hold waivers that the
shift constraints keep between the functional domains lie inside one
clock. The timing audit of sign-off lists them as needing the project's
proof or assertion:

::

   note: not proved here, and so in need of the project's proof or
   assertion: the multicycle paths, or false paths inside one clock, at
   sdc/alee_sge.shift.sdc:129, sdc/alee_sge.shift.sdc:134,
   sdc/alee_sge.shift.sdc:139, sdc/alee_sge.shift.sdc:144

The proof is that a shift holds scan_en at 1, so a scan flop loads SI and
never D, and that every waived pin reached from the source domain is a scan
flop's D pin. The second part depends on the layout, since the lockup
latches and the reset synchronizers' flops have data pins of their own and
no scan input. The new check ``make shift-waivers`` finds the waived pins
that each source group reaches and fails on any pin of another kind. It
was seen to fail on its faulty case, a latch whose D pin a waiver names
(``make checks-bad``):

::

   FAIL shift_waivers sge_engine ring to eng: 1 waived pins are not scan
   data pins, such as {eng_catch/D (DLLx1_ASAP7_75t_R)}

On the routed layouts of R22 (the same final netlists, by SHA-256, as that
run's clean rebuild) it passes at both levels:

.. table:: Waived pins reached from the source domain, by level

   ==========  =====================  ====  ===========================
   Level       Waiver                 Pins  Kind
   ==========  =====================  ====  ===========================
   alee_sge    eng_clk to mesh_clk    265   scan flop D
   alee_sge    mesh_clk to eng_clk    101   scan flop D
   alee_sge    ring_clk to eng_clk    25    scan flop D
   alee_sge    eng_clk to ring_clk    17    scan flop D
   sge_engine  ring_clk to eng_clk    18    scan flop D
   sge_engine  eng_clk to ring_clk    17    scan flop D
   ==========  =====================  ====  ===========================


The check joins ``make checks``, which ``make signoff`` runs on the routed
stage of each level. It runs in about 10 s at the top.
