.. =====================================================================
.. r28_busy_engine_weights.rst
.. Chain weights by busy engines, centred supply pins
.. =====================================================================

==========================================================
R28: chain weights by busy engines and centred supply pins
==========================================================

The read port fell short of one beat per mesh_clk cycle whenever the engines
with work were not all eight, and the top's own cells missed their IR share
on layout L27. This run mended the merge and completion chains' weights in
the RTL (commit 6f537df), centred the rows of M7 supply pin segments on their
straps (commit 5a80ff0), and took the top from synthesis to GDS on the
floorplan of L27 (layout L28). The partition's RTL and netlist are unchanged.

1. Read rate
------------

Each column c of a merge chain weighed its two engines 1 and the east stream
2(3-c), as if all eight engines carried the same traffic. With an engine left
out or idle east of a column, the west engines got a smaller share of the
chain than the read scheduler's round robin gave them of the read port. Their
buffers filled, and the head of the in-order response FIFO then waited for
their landing credits and stopped reads for every engine. The chain's margin
over the port (1.06 against 1.0) is smaller than the share lost.

Each column now counts its two engines as busy for 16 eng_clk cycles after
their last request and passes the number of busy engines at and east of it
to the next column west through a register. The east stream's share in a
round is that number, or one while it is zero. The completion and save
chains weigh their east streams in the same way, by the engines whose
buffers hold a record. The new bench case read_rate_subsets runs streams of
unfenced one-fragment jobs of 256 to 512 bytes with ENABLE at 0xDF, 0xE7 and
0x1F, and long_job_open's third window now has the same minimum of 99.

.. table:: Read beats per 100 mesh_clk cycles, bench at seed 1

   =========================================  ============  ==========
   Window                                     Before        After
   =========================================  ============  ==========
   read_rate_subsets, ENABLE 0xDF             94.0 (fail)   100.0
   read_rate_subsets, ENABLE 0xE7             89.8 (fail)   100.0
   read_rate_subsets, ENABLE 0x1F             86.7 (fail)   100.0
   long_job_open, third window                96.8 (fail)   100.0
   long_job_open, first window                100.0         100.0
   long_job_first                             99.9          99.9
   workload                                   100.0         100.0
   =========================================  ============  ==========


A scratch stream of the same jobs over a window of 6,000 cycles, outside the
bench, read 93.5, 91.0, 94.3, 94.5, 79.9 and 80.0 before the change with
ENABLE at 0xDF, 0xE7, 0x7F, 0xFB, 0x81 and 0x18, and 100.0 for all six after
it, as for 0xFF and 0x03 before and after.

Synthesis gives 100,489 top cells and 27,047 registers, against 99,624 and
26,879 on the RTL of run R26.

2. IR drop of the top's own cells
---------------------------------

On L27 the project's IR check of the top's own cells missed with VDD 2.12%
and VSS 2.05% at write FIFO A's memories in the band's north-west corner.
The supply pin segments stood every 21.6 um up each M7 strap from half a pitch
above the strap's south end, so thirteen rows left 20.8 um of strap beyond
the northernmost row (y = 273.3 to 274.4 um), over those memories and the
cells north of them, and only 10.8 um at the south end. The drop map of L27
rose from 3 to 5 mV at y = 260 um to 12.6 to 12.9 mV in the strip at y = 290
to 297 um above the memories.

The rows are now centred on each strap: fourteen rows, 5.0 um from either
end (y = 8.3 to 290.2 um on VDD, 644 segments per net against 598). Sign-off's
own analysis of L27, rerun with the same database and currents and the
sources moved to the centred rows, read the top's own cells at VDD 1.83% and
VSS 1.81%, and the partitions' lumped figure (the 'tool:' row) at VDD 6.15%
against 5.71%, since u_engine_0's lumped point at y = 234.4 um then lies
9.0 um from the nearest row instead of 3.2 um. The same change went into
layout L28.

3. Layout L28
-------------

The flow ran from synthesis on the floorplan, regions and settings of L27
with the new pin rows, in 7 minutes at 10 threads. The global route had 5,021
tracks over 115% and no gcell edge short of tracks (3,436 on L27), and
detailed routing ended with no violation.

::

   [INFO RCX-0911] Round 1 kept: setup slack 16.577, total 0.000, hold
     slack 5.273, pins at or over limits 0.

.. table:: The project's own checks on the routed stage of L28

   ==================================  ==========================================================
   Check                               Result
   ==================================  ==========================================================
   utilization                         51.5% (cells 20,731 um2, macros 7,513 um2, core 148,461
                                       um2 less partitions 93,592 um2), 50 to 54% allowed
   hold buffers                        1,360.31 um2, 6.68% of 20,375.3 um2 (limit 10%)
   SLVT share                          10.1% of cells (limit 35%)
   clock tree at SS                    eng_clk 515.7 ps insertion, 51.2 ps skew; mesh_clk 474.2,
                                       42.7; ring_clk 410.6, 13.5 (limits 600 and 100)
   scan shift                          64 of 64 chains, 1,333 to 1,781 cycles
   reset state                         0 of 8 control outputs unknown, RTL and routed netlist
   shift waivers                       every waived pin a scan flop's D, all four pairs
   flat timing                         func SS setup +27.1 ps, hold +22.5 ps; func FF setup
                                       +228.1 ps, hold +11.5 ps; shift SS setup +314.0 ps, hold
                                       +22.5 ps; shift FF setup +619.8 ps, hold +13.0 ps
   ==================================  ==========================================================

The IR check of the top's own cells, on sign-off's analysis of L28, passes:

::

   PASS ir_cells alee_sge VDD: 1.80% (11.4 mV) at clkbuf_leaf_63__064147_
     (49.84, 54.81) over 317404 instance pins (limit 2.0% of 0.63 V, 12.6 mV)
   PASS ir_cells alee_sge VSS: 1.83% (11.5 mV) at hold48890 (26.70, 226.26)
     over 317404 instance pins (limit 2.0% of 0.63 V, 12.6 mV)

Write FIFO A's memories now read VDD 10.5 to 11.0 mV (13.4 mV on L27), those
of write FIFO B 10.8 to 10.9 mV and the read FIFO's 6.6 to 7.2 mV. The worst
points now lie among the band's cells, at (49.8, 54.8) um on VDD and
(26.7, 226.3) um on VSS.

4. Sign-off
-----------

The partition's RTL and layout P25 are unchanged, but its bench takes the
top's RTL around it, so its whole run was repeated first with the new bench:
``SIGNOFF PASS sge_engine: 27 passed``, setup +35.7 ps, hold +6.6 ps, IR
0.72%, mutants 28 of 30 and 20 of 20.

The first whole run of the top on L28 started before the partition's, and
its levels check read the partition's earlier report, made on the RTL before
this run:

::

   FAIL  levels       0 of 1 items passed, 0 s
     fail sge_engine: build/signoff/sge_engine/report.json says PASS, but
     changed since: rtl/top/sge_ctl_chain.sv, rtl/top/sge_ctl_chain_stage.sv,
     rtl/top/sge_merge_stage.sv, rtl/top/sge_write_path.sv

The levels check alone passed once the partition's run had ended, and the
top's whole run was repeated on the same layout. It ends in SIGNOFF OPEN
with 27 checks passed, and the two open checks stand under their pending
rows: the top's size and the IR figure at the partitions' lumped points,
which now reads VDD 6.16% and VSS 6.27%, since the partition's power from its
new bench is 15.9 mW.

::

   SIGNOFF OPEN alee_sge (not signed off): 27 passed; open: size, ir;
     not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off figures, L27 (run R27) and L28

   ===================  ==============  ==============
   Figure               L27             L28
   ===================  ==============  ==============
   setup slack, SS      +35.2 ps        +26.2 ps
   hold slack, FF       +9.1 ps         +11.1 ps
   cell area            20,022 um2      20,375 um2
   logic cells          99,397          100,272
   wire length          2.56 m          2.62 m
   power                319.2 mW        322.2 mW
   IR, partitions       5.71% / 5.85%   6.16% / 6.27%
   IR, own cells        2.12% / 2.05%   1.80% / 1.83%
   utilization (own)    50.8%           51.5%
   ===================  ==============  ==============


The worst setup path at SS runs from ``wb_ready`` to the read enable of write
FIFO B's first memory, and the worst hold at FF from the descriptor queue's
fenced flags to its walk register. ``make handoff`` wrote the top's views
from L28.

5. Not done
-----------

* The top's size (100,272 cells against 54,000) and the sign-off IR figure
  at the partitions' lumped points stay open under their pending rows.
* The weights of the completion and save chains are changed in the same way
  but no bench case measures them.
* The three top mutants of run R27 survive again, the same three.
