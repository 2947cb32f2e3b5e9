.. =====================================================================
.. r12_top_timing_trials.rst
.. Top RTL timing trials, not adopted
.. =====================================================================

================================================
R12: top RTL timing trials, not adopted
================================================

The RTL changes of this run were tried on a copy of commit f3987f3 and
are not on main. They did not give a gain beyond the spread of single
placements, they were not run through mutants, equivalence or the crossing
check, and the clock tree and repair of the unchanged RTL meet every clock
with ideal clocks after the tree (eng_clk +47.2 ps, mesh_clk +9.6 ps, ports
+63.6 ps, run R13). The record is kept for its diagnosis of the write
path's placement, which the floorplan has to answer.

The top was placed six times on the R07 floorplan, starting from main, with
``make place LEVEL=alee_sge`` and timed with ``make report LEVEL=alee_sge
REPORT_STAGE=3_place`` (slow corner, 5% OCV, scan flops, ideal clocks). The
flow, the constraints and the partition's views were not changed. Each step
was checked with all eleven bench runs before it was placed.

1. Causes
---------

Main placed again (P0) gave eng_clk -598.7 ps, not the -314.3 ps of R10. The
worst paths are listed below.

.. table:: Worst placed paths of P0

   ========  ==========================================  ========================================  ==========
   Clock     From                                        To                                        Slack (ps)
   ========  ==========================================  ========================================  ==========
   eng_clk   eng reset synchronizer (99,146)             save chain column 2 grant (418,151)       -598.7
   eng_clk   write B start_room (89,3)                   merge column 0 out_beat (292,8)           -445.6
   eng_clk   completion chain column 2 grant (399,22)    same column's completion entry (398,44)   -296.2
   eng_clk   broadcast second stage (86,226)             ``u_engine_7/rdb_data`` (404,2)           -203.1
   mesh_clk  write B pending_side (85,26)                port_addr_copy (175,133)                  -445.0
   mesh_clk  ``wb_ready``                                write B port_addr (170,144)               -385.2
   ========  ==========================================  ========================================  ==========

In each of these paths the logic is six to ten gates. The rest is wire and
repair buffers that run to and fro between the east edge of the west band
(x = 88 to 91 um), channel 1 (x = 188 to 193 um) and the spine::

   u_write_b.u_fifo.pending_side[13]  (85,26)    117.3
   _134298_/Y  OR3x1                  (90,50)    657.8
   load_slew43508/Y                   (188,50)   794.1
   load_slew43651/Y                   (187,141)  941.8
   _145018_/Y  OA332x1                (98,133)  1239.6
   port_addr_copy[38]/D               (175,133) 1372.9   wire 111.1, cells 1144.5

The west band is full. The start-address entries and address counters of
write B stand in channel 1 (centroid 189,98), and the first stage of the
read-data broadcast drives all eight partitions from the band. ``wb_ready``
reached 377 enables of the port register. The eng reset synchronizer, left
to the placer at the spine's west end, reached the completion and save
chains out to x = 477 um through 14 buffers.

2. Changes tried
----------------

* Write ports. Two port slots replace the port register and take turns on
  the pins. ``wa_ready`` and ``wb_ready`` now enter only the head pointer,
  the slot flags, the valid register and the mark register. A slot loads
  from registers alone, again in the cycle after it was taken, so the port
  keeps one beat per cycle.
* Write addresses. The beat address is found as the beat is read from the
  write FIFO, from the side entry, the start-address FIFO and the counters,
  and waits in a register beside the macro output. A slot loads it with no
  logic in between.
* Write FIFO input. The start flag is found as the beat enters the input
  register, and the start-address entry to be written is decoded there a
  cycle early, so each entry loads from a register of its own.
* Completion and save chains. One registered copy of the eng reset per
  column, as the merge columns have for the fab reset.
* Broadcast and dispatch. The second register stage is held twice, one copy
  for engines 0 to 3 and one for engines 4 to 7, each loaded only for its own
  half. The first broadcast stage loads in every cycle, so the pop reaches no
  wide enable.
* Fence tracker. Whether the oldest job has retired is found a cycle ahead
  in a register, so the 256-bit select no longer feeds the pointer's adder
  and the map's clear.

A third change was tried and dropped. The merge and chain stages took their
two buffer entries in turns behind a head pointer, which took the ready from
the west off the wide enables. The output then leaves a mux, and the placer
spread the stages further (P1, P2). The same RTL without it (P2b) gave
-442.1 ps and -41,906 ps against -599.3 ps and -313,428 ps.

3. Results
----------

The figures of every placement are listed below. The ring_clk column counts
the partitions' eng_clk pins, which are the ends of the read-data and record
broadcasts (R10).

.. table:: Placed top, slow corner, WNS / TNS in ps

   ====  =====================================  ==================  ==================  ================  =================  =========  =========
   Run   RTL                                    eng_clk             mesh_clk            ring_clk          ports              Cells      Registers
   ====  =====================================  ==================  ==================  ================  =================  =========  =========
   P0    main, placed again                     -598.7 / -72,049    -445.0 / -50,296    -203.1 / -22,486  -270.7 / -1,861    95,987     25,910
   P1    port slots, start flag, chain reset    -606.1 / -319,774   -601.4 / -84,855    -53.6 / -153      -138.8 / -1,645    98,580     27,148
         copies, broadcast and dispatch
         halves, merge and chain entries in
         turns, first broadcast stage
   P2    and the half flags of the broadcast    -599.3 / -313,428   -517.1 / -55,099    -144.7 / -5,771   -697.5 / -59,164   99,491     27,150
   P2b   P2 without the entries in turns        -442.1 / -41,906    -475.2 / -75,637    -9.0 / -9.0       -157.7 / -1,651    100,038    27,133
   P3    and the fence look-ahead and the       -316.7 / -36,570    -545.2 / -76,839    -156.0 / -1,407   -552.7 / -17,814   99,034     27,174
         start-entry enables
   P4    and the address at the FIFO read       -378.2 / -52,179    -211.5 / -6,576     -44.1 / -90.1     -387.5 / -10,194   99,686     27,172
   ====  =====================================  ==================  ==================  ================  =================  =========  =========

Cells and registers are synthesis counts. P4 has 132,489 placed standard
cells (11,874 taps besides), 6.8% of them SLVT. P2b has 134,450. The design
TNS of P4 is -68,948 ps against -124,205 ps for P0. The P0 to P4 figures come
from single placements, and the spread between P2 and P2b, or between P3 and
P4 on eng_clk, shows how much one placement can move without a change on
that clock.

4. Still open
-------------

The aim of -47 ps on eng_clk and -50 ps on mesh_clk is not met. The worst
paths of P4 are:

* eng_clk: save chain column 0 from ``held_full`` (292,215) to its head entry
  (82,177), -378.2 ps. The write A input settle counter (295,286) to the
  ready of merge column 1 (397,203), -373.1 ps. The merge columns of write A,
  -361.8 ps. ``cpl_ready`` into the completion FIFO, -194.1 ps.
* mesh_clk: the write B read pointer (292,35) into ``pending_side`` (90,1),
  -211.5 ps. The pending address (332,134) into the counters, -130.4 ps.
* ports: the write B head pointer (79,46) to ``wb_addr``, -387.5 ps,
  through an output mux placed by the slots at (193,111), with the pin at the
  west edge.

Every one of them crosses from the west band to channel 1 or the spine and
back. The write path's flop arrays (side entries, start addresses, counters,
port slots) are still placed in channel 1 and the spine, far from their
macros and pins, and the RTL cannot hold them there. The global route, the
clock tree and the equivalence check of this netlist were not run.
