.. =====================================================================
.. r27_port_regions.rst
.. Port regions for the completion FIFO and address counters
.. =====================================================================

==============================================================
R27: port regions for the completion FIFO and address counters
==============================================================

No top layout of the RTL of commit 8475449 closed in run R26. This run
found the logic that crowded the spine beside columns 1 and 2, kept it in
the west band by placement regions, and took the top through a whole
sign-off run on the layout that followed (L27). The floorplan of layout
L25 (commit f6b1943) and the RTL are unchanged.

1. Cause
--------

The global route of L25 ran short of horizontal tracks at the partitions'
spine edges at x = 288 um and x = 392 um, the east ends of columns 1 and 2,
and detailed routing left its 57 violations there, 40 of them shorts on M7
at x = 370 to 395 um, most over the corner of u_engine_4. Of the 324 nets whose M7 guides cross the
north row's edge between x = 376 and 396 um, 247 join no partition pin:
they join cells in the spine to cells in the channel between columns 2 and
3, up to 80 um north of it. The worst setup path at the global route ran
from ``cpl_ready`` to the completion FIFO's head (-91.2 ps).

Two groups of west-band logic had been drawn into the spine and the
channels, and their own loops crossed them:

.. table:: Named cells of the two groups on L25

   ==============================  ======  ==========================  ============================
   Group                           Cells   Centre (um)                 Spread (um)
   ==============================  ======  ==========================  ============================
   completion FIFO                    408  (250.8, 142.1), spine       x = 180.7 to 312.1
   write B address counters         1,064  (132.4, 114.3)              x = 85.2 to 292.1,
                                                                       y = 4.2 to 157.8
   ==============================  ======  ==========================  ============================


The completion FIFO's head drives ``cpl_data`` and takes ``cpl_ready``, both
on the west edge with 400 ps of the period outside. The address counters
hold each engine's next write address and close a mesh_clk loop through
the port's address copy and pending word, whose port registers already had
a region over the port's memories.

2. Fix
------

The placement hook that keeps the write ports' registers beside their
pins now also gives the completion FIFO a region in the band, level with
the ``cpl_*`` pins and 15 um beyond them (layout L26), and puts each write
port's address counters, address copy and pending word into that port's
region (layout L27). Three other ideas were tried at the global route in
the same run and dropped:

.. table:: Layouts of this run, all on the floorplan of L25

   ===========================================  ============  =======  ===========  ==============================
   Layout                                       Tracks over   Edges    Worst setup  Result
                                                115%          short    (ps)
   ===========================================  ============  =======  ===========  ==============================
   L25 (run R26), for reference                 13,147        2        -91.2 grt    57 router violations
   pass-through pins over all four columns      18,102        2        -111.8 grt   dropped at the global route
   density limit of 25% in the channels         n/a           n/a      n/a          detailed placement stopped
                                                                                    (DPL-0004, 5,280 cells)
   completion FIFO region, placement aiming at  7,596         1,080    -103.9 cts   stopped at the clock tree
   90% routing demand
   L26: completion FIFO region                  7,319         0        +15.6        routed clean, hold +5.7 ps
   L27: L26 and the address counters            3,436         0        +20.3        routed clean, hold +5.3 ps
   ===========================================  ============  =======  ===========  ==============================


On L26 the write A address loop came out at -51.3 ps at the global route,
with its counters in the channel between columns 0 and 1; the routed repair
still closed it at +15.6 ps. On L27 both groups lie in the band (completion
FIFO centre (22.3, 100.8) um, write A counters (38.1, 258.3), write B
counters (38.2, 41.2)). Detailed routing with the routed repair took 3
minutes on L27 against 62 on L25.

::

   [INFO RCX-0911] Round 1 kept: setup slack 20.275, total 0.000, hold
     slack 5.311, pins at or over limits 0.

3. Own checks on L27
--------------------

.. table:: The project's own checks on the routed stage of L27

   ==================================  ==========================================================
   Check                               Result
   ==================================  ==========================================================
   utilization                         50.8% (cells 20,378 um2, macros 7,513 um2, core 148,461
                                       um2 less partitions 93,592 um2), 50 to 54% allowed
   hold buffers                        1,306.00 um2, 6.52% of 20,022.3 um2 (limit 10%)
   SLVT share                          10.0% of cells (limit 35%)
   clock tree at SS                    eng_clk 502.1 ps insertion, 51.0 ps skew; mesh_clk 479.9,
                                       64.5; ring_clk 442.4, 39.6 (limits 600 and 100)
   scan shift                          64 of 64 chains, 1,350 to 1,773 cycles
   reset state                         0 of 8 control outputs unknown, RTL and routed netlist
   shift waivers                       every waived pin a scan flop's D, all four pairs
   flat timing                         func SS setup +30.9 ps, hold +34.1 ps; func FF setup
                                       +216.5 ps, hold +8.7 ps; shift SS setup +304.4 ps, hold
                                       +31.5 ps; shift FF setup +621.4 ps, hold +8.2 ps
   ==================================  ==========================================================

The IR check of the top's own cells (``make ir-cells``), run on sign-off's
analysis of L27, misses:

::

   FAIL ir_cells alee_sge VDD: 2.12% (13.4 mV) at
     u_write_a.u_fifo.g_data[2].u_data.u_macro (7.42, 275.04)
   FAIL ir_cells alee_sge VSS: 2.05% (12.9 mV) at
     u_write_a.u_fifo.g_data[3].u_data.u_macro (20.11, 275.04)

On L24 the same check read VDD 1.97% at these memories and VSS 2.0006% in a
channel. The supply pin segments stand every 21.6 um up each M7 strap from
the strap's south end, so their northernmost row lies at y = 273.3 to
274.4 um on both layouts, and on L25's floorplan write FIFO A's upper
memories stand 2.7 um higher (y = 261.0 to 289.0 um) and the north row of
partitions 6.5 um higher. The analysis also puts each partition's whole
current at one point of its pin straps (the nearest, u_engine_0's, at
y = 234.4 um, reads VDD 36.0 mV), so it is not known how much of the
memories' drop is the partitions'. No change was made for it in this run.

4. Sign-off
-----------

The whole run of the top on L27 ends in SIGNOFF OPEN with 27 checks passed.
The two open checks stand under their pending rows: the top's size (99,397
cells against 54,000) and the IR figure that the check reads at the
partitions (VDD 5.71%, VSS 5.85% at u_engine_0), a fault of the check.
Routing, DRC, LVS, equivalence, the gate-level bench, the crossings, the
timing audit and the clocks pass.

.. table:: Top sign-off figures, L24 (run R25, RTL before R26) and L27

   ===================  ==============  ==============
   Figure               L24             L27
   ===================  ==============  ==============
   setup slack, SS      +18.0 ps        +35.2 ps
   hold slack, FF       +10.1 ps        +9.1 ps
   core area            145,781 um2     148,461 um2
   cell area            20,389 um2      20,022 um2
   wire length          2.67 m          2.56 m
   power                323.0 mW        319.2 mW
   utilization (own)    54.1%           50.8%
   ===================  ==============  ==============


``make handoff`` wrote both levels' GDS, LEF, Liberty views of three
corners, netlist, SPEF and the SDC of both modes from layouts L27 and P25.
The partition's whole run of R26 on P25, with the same RTL and bench,
stands for the partition.

5. Not done
-----------

* The IR check of the top's own cells misses by 0.12 points (above).
* The utilization of 50.8% is 0.8 points above the check's lower bound.
* Dropped ideas were judged at the global route or before, not routed.
