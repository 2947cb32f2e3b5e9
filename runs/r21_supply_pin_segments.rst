.. =====================================================================
.. r21_supply_pin_segments.rst
.. Supply pins as M7 segments, top grid
.. =====================================================================

==============================================
R21: supply pins as M7 segments and top grid
==============================================

This run first repeats the top's whole sign-off run of layout L17 (R20) in
the project's own checkout and build folder, with the partition's report in
place from the start. It then corrects the top's supply pins, which the plan
sets as M7 strap segments at a regular pitch, strengthens the top grid for
them, and builds layouts L18 to L21 from the floorplan on. The partition is
unchanged.

1. Whole run of L17
-------------------

The whole top run on L17 (commit 647d1f1, ``-j 8``) ended in:

::

   OPEN  size         1 of 2 items passed, 73 s
   PASS  slack        39 of 39 items passed, 963 s
   PASS  electrical   13 of 13 items passed, 956 s
   OPEN  ir           0 of 2 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 3237 s
   PASS  sdc          25 of 25 items passed, 5802 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN alee_sge (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the two open items passed in one run. The IR check read the
same 5.63% (VDD) and 5.39% (VSS) at u_engine_7 as in R20.

2. Supply pins
--------------

The top grid was defined with its M7 straps as pins, and a later script
added a pin segment of 1.08 um every 21.6 um on each strap. Every M7 strap
was therefore a pin over its whole length, and the IR check, which feeds a
net over its block pins, took each M7 strap as an ideal source. The plan's
sources are the segments alone, which stand for the crossings of the chip
grid's straps.

The effect was measured with OpenROAD's ``analyze_power_grid`` on the
sign-off database of L17, with the workload's instance powers and the
partitions at their own run's 19.6 mW, as the IR check takes them. With
whole straps as sources it gives the check's figures, so the set-up
matches. The worst drop at the top's own cells and at the partitions' points
on VDD, with resistance changes standing for wider metal:

.. table:: Static drop on VDD of L17 by its sources (analysis, not sign-off)

   ==========================================  ==============  ===================
   Sources and resistances                     Top cells       Partitions' points
   ==========================================  ==============  ===================
   whole M7 straps (the check's set-up)        2.21%           5.63%
   M7 segments only                            3.16%           6.88%
   segments, M7 resistance halved              2.68%           6.30%
   segments, M6 and V5 resistance halved       2.90%           6.28%
   segments, M6, M7, V5 and V6 halved          2.12%           5.38%
   ==========================================  ==============  ===================


With the partitions at 0 W the spine's north edge near (323.3, 163.9) um
dropped 2.12% with whole straps and 2.75% with segments, while the spine's
south edge stayed near 0.6%. The core pitch puts the spine's northernmost
M6 straps (165.46 um for VDD) in the north row's halo, where no M5 strap
reaches them, so the strip along that edge was fed from the south only.

3. Grid changes
---------------

The grid was changed in three steps (``flow/alee_sge/pdn.tcl`` and
``pdn_pins.tcl``, commits c1c42ac and 26e084b):

* The straps are no pins any more, and the segments alone are the block's
  supply pins.
* M7 straps come every 10.8 um in place of 21.6 um, so every strap, and
  with it every 21.6 um of the chip grid's crossings, has twice as many
  sources, and M6 carries current half as far.
* Each strip of 6.48 um along the spine's two edges and along the core's
  north edge takes the M6 pair halfway between core straps, where it falls
  inside. This adds a pair of each net along the spine's north edge and
  along the core's north edge, which lies 10.3 um beyond the last VDD M6
  strap.

The layouts below were each built from the floorplan on with the same flow
otherwise.

.. table:: Grid trials at the top

   ======  ==========================================  ====================  ===============  ===============  ========================
   Layout  Grid                                        Sign-off slack (ps)   Electrical       ir_cells         Result
                                                       setup / hold
   ======  ==========================================  ====================  ===============  ===============  ========================
   L18     segments, M7 10.8 um, three M6 pairs over   +14.4 / +11.7         3 slew pins      1.6% (analysis)  not adopted
           the spine
   L18     as L18, test inputs cut every 60 um         not reached           not reached      not reached      global route failed
   L19     segments, M7 10.8 um, one pair along the    +44.4 / +15.1         pass             VDD 1.88%,       not adopted
           spine's north edge                                                                 VSS 2.08%
   L20     L19 with the edge strips of both edges of   +9.4 / +5.9           pass             VDD 1.87%,       adopted
           the spine and the core's north edge                                                VSS 1.54%
   L21     L20 with the band's M6 pairs to 37.8 um     not run               not run          VDD 1.81%,       not adopted
                                                                                              VSS 1.53%
   ======  ==========================================  ====================  ===============  ===============  ========================


On L18 sign-off found three pins over the 320 ps slew limit at SS, up to
338.7 ps: a 70 um hop of the chain input scan_in[4] along the spine's
north edge, driven by a BUFx2, and u_engine_3's output cpl_data[8], whose
first load sat 44 um away. The routed repair placed buffers on them in
three rounds and took each round back, because the pins stayed over the
limit once routed and hold slack fell from 17.0 to 8.4 ps. Cutting the test
inputs every 60 um in place of 100 um added enough buffers that the global
route ended with 807 gcell edges short of tracks, and the flow stopped. L19
and L20 have no such pin.

On L19 the project's check ir_cells read VSS 2.08% at a row of memory
input hold buffers at (26.70, 223.56) um, between the halos of the read
FIFO's fourth macro and write FIFO A, east of the band's M6 pairs, which end
at 27.0 um. The same row read 1.44% on L17 with whole straps as sources.
On L20 the band's worst cell reads 1.60% and this row no longer leads. L21
extends the band's pairs over that row. Its IR check and ir_cells were run,
with the same figures as L20 within 0.1%, and its timing was not judged,
so L20 is kept.

4. Layout L20
-------------

The global route of L20 ended with 26 gcell edges short of tracks (L17: 2)
and detailed routing with no violation.

.. table:: Top own checks, L17 against L20

   =====================  ===============================  ===============================
   Check                  L17                              L20
   =====================  ===============================  ===============================
   hold buffers           8.22% (eng 6.56, mesh 1.40,      8.30% (eng 6.22, mesh 1.88,
                          ports 0.21)                      ports 0.15)
   SLVT share             9.7%                             10.4%
   utilization            53.2%                            53.5%
   eng_clk tree           552.8 ps, skew 56.3 ps           578.4 ps, skew 70.0 ps
   mesh_clk tree          476.3 ps, skew 48.9 ps           521.8 ps, skew 57.8 ps
   ring_clk tree          410.7 ps, skew 7.6 ps            426.6 ps, skew 13.5 ps
   chains                 64 of 64 shift                   64 of 64 shift
   reset state            pass                             pass
   ir_cells VDD / VSS     2.21% / 2.29% (whole straps)     1.87% / 1.54% (segments)
   =====================  ===============================  ===============================


.. table:: Flat timing, WNS in ps (setup / hold)

   ======  ======  ===================  ===================
   Mode    Corner  L17                  L20
   ======  ======  ===================  ===================
   func    SS      +25.9 / +29.0        +16.1 / +14.9
   func    FF      +195.8 / +13.0       +211.5 / +3.6
   shift   SS      +230.6 / +24.0       +253.7 / +19.2
   shift   FF      +582.1 / +7.4        +589.7 / +5.1
   ======  ======  ===================  ===================

The ir_cells worst cell on L20 is a clock buffer in the channel west of
u_engine_1 at (188.14, 73.17) um, at the height where the IR check puts that
partition's current. The spine's worst cell reads 1.15%.

5. Whole run of L20
-------------------

The whole top run on L20 with ``--record`` (commit 26e084b, ``-j 8``)
ended in:

::

   OPEN  size         1 of 2 items passed, 83 s
   OPEN  ir           0 of 2 items passed, 1382 s
   FAIL  rtl          5 of 6 items passed, 1428 s
           fail registers: 1570 of 24372 registers' next states differ from the RTL: u_control.u_sched.slot_hold[0][0], ...
   PASS  drc          3 of 3 items passed, 3422 s
   PASS  sdc          25 of 25 items passed, 7089 s
   SIGNOFF FAIL alee_sge (not signed off): 26 passed; failed: rtl; open: size, ir; not applicable: frozen, antenna, rebuilt, faults, record

The rtl check failed in the same way when run alone (574 s). It leaves
1,570 registers of the owner queue and the scheduler without a partner. The
synthesized netlist is the same file as that of L17, where the check passed,
sign-off's equiv check in this run proves the final netlist of L20 equal to
it, and the equivalence checker proves the final netlist of L20 equal to the
RTL with scan_en at 0 (``make equiv LEVEL=alee_sge EQUIV_STAGE=6_final``,
verdict EQUIVALENT). The failure is therefore listed as a fault of the check
in signoff/pending, with that proof standing in. The pending row was added
after the run had begun, so this run still reports FAIL.

.. table:: Top sign-off slack, L17 (R20) against L20 (TNS 0 everywhere), in ns

   ======  ======  ==================  ==================
   Mode    Corner  L17 setup / hold    L20 setup / hold
   ======  ======  ==================  ==================
   func    SS      +0.0203 / +0.0353   +0.0094 / +0.0150
   func    TT      +0.1504 / +0.0211   +0.1438 / +0.0106
   func    FF      +0.2189 / +0.0121   +0.2113 / +0.0059
   shift   SS      +0.2427 / +0.0366   +0.2575 / +0.0196
   shift   TT      +0.4633 / +0.0211   +0.4765 / +0.0137
   shift   FF      +0.5871 / +0.0121   +0.5942 / +0.0078
   ======  ======  ==================  ==================

The IR check reads VDD 5.16% and VSS 4.90% at the points where it puts the
currents of u_engine_1 and u_engine_7, and its 'tool:' row stays. Power on
the workload is 366.1 mW. Slew, load, DRC, LVS, routing, the crossing check,
coverage, both mutant draws and the timing audit pass. Setup and hold
margins at SS and FF are smaller than on L17, and hold at FF is +5.9 ps.
