.. =====================================================================
.. r13_top_route_signoff.rst
.. First clean top route and its first sign-off run
.. =====================================================================

===============================================
R13: first clean top route and sign-off run
===============================================

The top was taken from synthesis to GDS on the flow of commit 810dd02 and
judged by one whole sign-off run. Three flow changes made this route the
first one without violations.

* The partition's timing views are written with the tree's propagated
  clocks (commit 7d6ca60). Before, they were written with ideal clocks,
  so their clock tree path was zero and every arc counted from the
  partition pin. The top's tree then hung the partitions' clock pins
  where a register would go, and their registers came about 180 ps after
  the top's. With the views' insertion, the tree balances the partition
  pins against it.
* The pass-through pins are one M7 track (0.032 um) wide. At 0.064 um
  they broke M7's width table, which allows 0.032 um and 0.16 um, and
  the router left 1,088 violations at them, all on the die edges.
* The tree's skew is bounded at 25 ps (``-max_skew``), and the write
  ports' word registers are kept in a region over their memories by the
  west pins.

.. table:: Clock tree of the top, slow corner, own check

   ==================================  =============  =============  =============
   Layout                              eng_clk        mesh_clk       ring_clk
   ==================================  =============  =============  =============
   R10 flow, ideal partition views     590.9 / 266.8  406.6 / 83.0   419.9 / 185.4
   propagated views                    485.7 / 103.7  401.7 / 81.6   394.8 / 70.7
   and skew bound 60 ps                467.6 / 122.1  401.9 / 81.9   394.8 / 70.7
   and skew bound 25 ps                528.0 / 95.7   457.1 / 77.3   395.1 / 68.8
   routed, extracted (this run)        477.5 / 99.9   390.2 / 78.8   400.8 / 70.7
   ==================================  =============  =============  =============

After the tree and its repair, with ideal clocks and placement
parasitics, the layout with propagated views met every clock: eng_clk
+47.2 ps, mesh_clk +9.6 ps, ring_clk +47.2 ps and ports +63.6 ps, against
-314.3 ps, -483.0 ps and -345.7 ps at placement (R10).

Figures are insertion / skew in ps, limits 600 / 100, with the
partitions' own insertion added to their pin arrival. The first four rows
are after the tree on placement parasitics.

The global route overflowed by 633 tracks in 5 gcells at most, and
detailed routing ended with no violation. Hold buffers take 3.91% of the
cell area (2.39% eng_clk, 1.30% mesh_clk) and SLVT cells 10.7%.
Utilization is 57.9% against 52%.

1. Sign-off
-----------

The run passed lock, design, bench, placement, grid, coverage, gate
simulation, parasitics, corners, power, LVS, macros, routing and mutants.
It was stopped in DRC, which at the top takes most of a run. The misses
and their causes are listed below.

.. table:: Top sign-off misses, first run

   ===========  ==========================================  ==============================================
   Check        Figure                                      Cause and fix
   ===========  ==========================================  ==============================================
   size         95,597 cells, at most 54,000                the top is 2.7 times its estimate (R01);
                                                            open
   structure    84 unread inputs; scan_out[0] with two      reserved descriptor bits, now listed; the
                drivers                                     tie net kept the port's name, now renamed
   crossings    3,010 unlisted crossings                    ring node, start-address entries, chain
                                                            outputs and the partitions' raw resets, now
                                                            listed with reasons
   equiv, rtl   u_engine_5/engine_id[1] differs             the same tie net
   electrical   409 pins over the slew limit (3.16 ns),     test_mode and chain input nets under case
                2 over the load limit                       analysis, which repair skipped; now repaired
                                                            with the case analysis lifted
   slack        setup func SS -24.8 ps (19 ends, the read   setup margin of 20 ps after the tree;
                broadcast to engine 6); hold shift FF       hold is now timed on the chain hops in func
                -15.2 ps (88 chain hops)                    and repaired with the rest
   ir           VDD 6.06%, VSS 8.61% against 2%             supply pins only at the die's north and
                                                            south edges; every M7 strap now has a pin
                                                            segment every 21.6 um
   ===========  ==========================================  ==============================================

2. Flat timing
--------------

The project's flat timing check first read the constraints without the
tree marked as built, so every port budget counted from zero and not from
the mean clock arrival, and it reported -323.5 ps of hold from
``cpl_ready``. With the tree marked as built, as sign-off reads them, the
flat figures of this layout are:

.. table:: Flat timing of the routed top and partitions, WNS in ps

   ======  ======  ============  ============  ============  ============
   Mode    Corner  Setup clocks  Setup ports   Hold clocks   Hold ports
   ======  ======  ============  ============  ============  ============
   func    SS      -39.6         +3.1          +52.4         +109.6
   func    FF      +184.5        +202.1        +18.7         +49.1
   shift   SS      -98.0         +5,432.3      +13.6         -17.4
   shift   FF      +240.3        +5,969.7      -13.8         -27.7
   ======  ======  ============  ============  ============  ============
