.. =====================================================================
.. r15_top_routed_repair.rst
.. Top closure by repair on the routed database
.. =====================================================================

==============================================
R15: top closure by repair on the routed top
==============================================

The top's timing and slew misses of R14 were worked off in five layouts,
L8 to L11, all built in one folder with the partition, whose own whole
run there passes, so that the top's levels check can find it. The flow of
each layout is on main from commit 6d597c5 on, and L11 is the layout of
commits c9a7058 to c849232.

1. Partition
------------

The partition was rebuilt in the new folder on the flow of commit 5253f16,
which moves its post-tree repair margins into its own settings. The routed
netlist is the same as R14's byte for byte, and its whole run ends in
``SIGNOFF PASS sge_engine: 28 passed`` (setup +36.7 ps, hold +7.7 ps).

2. Causes found
---------------

* The router's own noise cures. With the repair on the global route turned
  on again, the first repair on the routed top buffered 12,342 nets into or
  over the partitions "for sharper edges" (13,962 buffers) and the route
  then broke in 106,529 places. Sign-off times by tables, without
  crosstalk or noise, so the cures are turned off in the top's database.
  The repair on the global route then inserted 2,971 buffers for setup
  where it had inserted 17,251, and took 1.4 minutes where it had taken
  4.7.
* The reset release bound. The reset pins' input delays count from their
  clock's mean arrival at the registers (about 560 ps), and the 900 ps
  bound ignored clock latency, so only about 340 ps were left for the
  400 um from the east pins to the west partitions. Every repair stage
  spent its effort there. With the bound taken with latencies on both
  sides, the worst setup that the repair on the global route reported
  went from -110.2 ps to +46.4 ps, and the top met functional setup after
  routing.
* Constant nets. The chain inputs and the scan enable tree are constant
  in the functional constraints, so the repairs left their slew alone, and
  all 113 slew misses of sign-off on L10 sat on them. The routed repair
  now lifts their case analysis, with a false path from the ports in its
  place for the time of the repair.
* Slew on resistive wires. On a repeater 89 um behind a BUFx2, sign-off
  read 489 ps of slew and the router 214 ps, from the same extraction
  (49.6 fF, 3.9 kOhm). The routed repair keeps 30% of the slew limit in
  hand.

3. Layouts
----------

Each layout is listed below with sign-off's slack and electrical checks
(``--only slack,electrical``) and the project's own checks of its routed
stage.

.. table:: Top layouts of R15

   ====  ==========================================  =================  ==========  ===========  ===================
   Run   Change                                      Worst slack (SS)   Slew pins   Utilization  eng_clk ins./spread
   ====  ==========================================  =================  ==========  ===========  ===================
   L8    global-route repair on, long test wires     func -178.9 ps     62          53.9%        607.2 / 163.4 ps
         cut after the tree, routed repair, noise
         cures off, no last gasp
   L9    reset bound with latencies, last gasp       shift -14.1 ps     102         53.2%        508.7 / 122.8 ps
         back, routed repair for any gain
   L10   ring_clk at 300 ps for the routed repair,   shift -7.3 ps      113         n/a          n/a
         30% slew margin
   L11   band grid, case analysis lifted for the     shift -104.3 ps    9           54.3%        568.8 / 142.6 ps
         routed repair
   ====  ==========================================  =================  ==========  ===========  ===================

On L8 the worst setup end was the context load broadcast into u_engine_6,
on L9 to L11 ring_rst_n into u_engine_1 in shift mode. Functional mode
meets setup and hold at every corner from L9 on. The own checks of L10
were made on a rebuild that had already taken the band grid, and are left
out of the table. On L11 shift mode misses on two reset release paths at
the slow corner, ring_rst_n into u_engine_1 (-104.3 ps) and mesh_rst_n
into its port synchronizer (recovery -75.8 ps): scan_clk's setup
uncertainty of 300 ps comes off their 900 ps bound. L10 had met the
mesh_rst_n path and missed ring_rst_n by 7.3 ps, so the grid change cost
the margin there.

The band grid of L11 (commit eb73267) adds M5 pairs every 1.08 um over the
register file columns and M6 pairs across the band. On a trial layout of
the R14 flow it took the static drop from 6.06% to 3.11% on VDD and from
8.61% to 3.47% on VSS, with the worst point moved from the write FIFO
memories to the band rows just east of the register file columns.

.. table:: Flat timing of L9 and L11 with the routed partitions, WNS in ps

   ======  ======  ==============  ==============  ==============  ==============
   Mode    Corner  L9 setup        L9 hold         L11 setup       L11 hold
   ======  ======  ==============  ==============  ==============  ==============
   func    SS      +10.8           +18.9           +10.8           +9.3
   func    FF      +216.9          +5.1            +196.4          +5.4
   shift   SS      -79.9           +18.9           -219.0          +5.2
   shift   FF      +221.3          -2.0            +172.0          -31.7
   ======  ======  ==============  ==============  ==============  ==============

The flat shift misses are the reset release paths above, and output hold
at the chain and fabric outputs, whose budgets the flat check counts from
the mean arrival of all registers of both levels.

The project's own checks on L11: hold buffers 6.84% of cell area (eng_clk
5.69%, mesh_clk 0.90%, ports 0.14%, ring_clk 0.03%), SLVT 11.2%, all 64
chains shift after exactly their length (1,348 to 1,752 cycles), no
control output unknown after reset in the RTL or the routed netlist
(eight partitions on their own routed netlist), mesh_clk 469.8 / 90.6 ps
and ring_clk 417.7 / 71.0 ps pass. eng_clk misses: its spread runs from
the write FIFO's side entries in the west band (426.2 ps) to the registers
of u_engine_6 in the east column (568.8 ps, the partition's own 182.5 ps
included), and leaving the lockup latches out does not change it. The
chain trace first stopped on one
chain at a clock inverter that the routed repair had used as a repeater,
and now follows such cells.

The whole timing audit (clocks, sdc, constrained, exceptions) ran to its
end on L5 with three times the time-out: it took 7,267 s, passed clocks,
sdc and constrained, and found six hold waivers of the crossings without
a reason beside them, which commit c849232 adds.

4. Sign-off of L11
------------------

The whole run on L11 ended in ``SIGNOFF FAIL alee_sge (not signed off):
24 passed; failed: levels, record; open: size, ir, slack, electrical``. It
passed lock, design, bench, coverage, mutants (27 of 30, and 19 of 20 in
the control draw), gate simulation, placement, structure, crossings,
equivalence, rtl, macros, grid, parasitics, corners, power, LVS, routing,
DRC (after 84 minutes), goals, and the timing audit's clocks, sdc,
constrained and exceptions (after 107 minutes). levels found no partition
run on the partition's GDS, although the partition's whole run in the same
folder passes: both runs named that folder outside the project, which is
the one difference from the intended ``make signoff``. record failed
because the figures moved from layout L5's, as the layout changed. These
are open, each with its row in signoff/pending:

.. table:: Top sign-off misses, L11

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   size         95,943 cells, at most 54,000
   electrical   9 pins over the slew limit at SS, the worst 370 ps on the
                context save and completion wires into u_engine_0
   slack        shift SS only: ring_rst_n into u_engine_1 -104.3 ps, recovery
                of mesh_rst_n into its port synchronizer -75.8 ps
   ir           VDD 3.08% (21.5 mV, spine rows under the north partitions),
                VSS 3.95% (27.7 mV, band rows east of the register files)
   ===========  ==============================================================

Four mutants survive: the job CRC select
of a finished slot in the engine, the address counter load of write FIFO
A, the round start of the east merge stage, and the second entry of a save
chain stage held against a stalled output. Each needs a sharper test.
