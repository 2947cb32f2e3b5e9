.. =====================================================================
.. r14_top_signoff_fixes.rst
.. Top sign-off fixes, layout trials and the last whole run
.. =====================================================================

=================================================
R14: top sign-off fixes and the last whole run
=================================================

The misses of R13 were fixed in the flow and the sign-off configuration
(commits 4b32ca1, a310c0d and a7a86e7), the partition was rebuilt on the
new flow and signed off again, and the top went through six more layouts.
The last adopted one, on commit a7a86e7's flow, had one whole sign-off
run.

1. Partition
------------

The shared flow now times hold on the chain hops in func (setup stays
cut), repairs the test inputs' nets with their case analysis lifted, and
renames a tie net that keeps a port's name. The partition, rebuilt from a
clean folder, ends in ``SIGNOFF PASS sge_engine: 28 passed``, the record
check among them (figures within 2% of the run record file).

.. table:: Partition sign-off, second flow

   ==============================  ===========  ===========
   Item                            R11          R14
   ==============================  ===========  ===========
   setup func SS                   +41.7 ps     +36.7 ps
   hold func FF                    +8.7 ps      +8.0 ps
   hold shift FF                   +1.5 ps      +7.7 ps
   placed cells                    41,622       42,241
   cell area                       6,553.2 um2  6,603.1 um2
   power                           19.59 mW     19.62 mW
   static IR drop                  0.72%        0.70%
   ==============================  ===========  ===========

The project's own checks pass on it: hold buffers 1.70% of cell area,
SLVT 1.5%, eng_clk insertion 182.5 ps and skew 35.5 ps, ring_clk 111.3 ps
and 20.2 ps, utilization 59.2% (56 to 60% allowed), all eight chains shift
after exactly their length, and no control output is unknown after reset
in the RTL or the routed netlist.

2. Top layouts
--------------

Each layout below went from synthesis to GDS with no router violation,
except L6, which stopped in the final report.

.. table:: Top layouts, own checks on the routed stage

   ====  =========================================  ===========  ====================  ===========
   Run   Change                                     Utilization  eng_clk ins. / skew   Hold bufs
   ====  =========================================  ===========  ====================  ===========
   L1    R13's layout                               57.9%        477.5 / 99.9 ps       3.91%
   L2    spine 46.44 um, post-tree repair margins,  46.9%        460.3 / 116.2 ps      2.93%
         no repair on the global route
   L3    spine 34.56 um again, skew bound 15 ps     53.5%        655.8 / 151.7 ps      3.30%
   L4    skew bound 25 ps, port net names           n/a          645.8 / 149.7 ps      n/a
   L5    chain inputs released after the tree,      52.9%        645.8 / 149.7 ps      3.40%
         clock port buffers (adopted)
   L6    M5 straps every 2.16 um over memories;     n/a          n/a                   n/a
         stopped, rows between memories lost VDD
   L7    repair on the global route again, no       58.2%        534.6 / 126.4 ps      4.63%
         post-tree repair margins
   ====  =========================================  ===========  ====================  ===========

On L2 the repair on the global route buffered 124,756 nets (145,013
buffers) and the route overflowed. The cause was the slew and load
margins of the post-tree repair, which the later repair kept: on L7,
without them, the repair on the global route changed no net for slew and
added 5,780 hold buffers, and utilization rose to 58.2%. The tree builder
gave eng_clk anywhere from 460 to 656 ps of insertion on layouts that
differ only in placement details, so the skew figure of one layout says
little about the next.

3. Sign-off of L5
-----------------

The run on L5 ended in ``SIGNOFF FAIL alee_sge: 20 passed``. It passed
lock, design, bench, placement, structure, coverage, grid, crossings,
equivalence, rtl, macros, gate simulation, parasitics, power, corners,
LVS, routing, mutants, DRC (after 81 minutes) and goals. It failed these:

.. table:: Top sign-off misses, L5

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   size         95,741 cells, at most 54,000
   electrical   305 pins over the slew limit at SS, the worst the chain inputs
                of partitions 0 and 1 (2.12 ns); three clock ports with no
                buffer before the clock muxes (the buffer was taken out by the
                placement repair)
   slack        setup func SS -239.2 ps, eng_rst_n into the partitions' reset
                pins (272 ends); recovery -211.3 ps into the mesh_clk reset
                synchronizer; output setup -54.5 ps on cpl_data; hold func FF
                -13.8 ps on pass-through inputs; output hold shift -13.2 ps on
                fr_req_addr
   ir           VDD 6.06%, VSS 8.61% against 2%, at the write FIFO memories
   clocks       the timing audit did not finish within its 60 minutes, and
                sdc, constrained and exceptions with it
   levels       no run of the partition had judged the partition GDS that the
                top took, a copy in the layout's own build folder
   ===========  ==============================================================

The reset and chain input nets run 400 um from the east pins to the west
partitions. On L1 the repair on the global route buffered them, and setup
failed by only 24.8 ps. Without that repair (L5) they keep their placement
buffers. The IR figure did not change when the supply pins went from the
die edges to every M7 strap at 21.6 um (322 pin shapes a net), so the
drop sits between the M5 straps and the memories' M4 pins.

The project's own checks on L5: hold buffers 3.40% of cell area (2.46%
eng_clk, 0.76% mesh_clk, 0.14% ports, 0.03% ring_clk), SLVT 12.0%,
utilization 52.9%, all 64 chains shift after exactly their length (1,352
to 1,753 cycles), mesh_clk 435.6 / 87.1 ps and ring_clk 378.0 / 65.2 ps
pass, eng_clk fails as above. Flat timing across both levels fails.

.. table:: Flat timing of L5 with the routed partitions, WNS in ps

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      -386.9      -11.0
   func    FF      +107.2      -17.1
   shift   SS      -447.0      -117.3
   shift   FF      +82.3       -81.9
   ======  ======  ==========  ==========

4. L7, not adopted
------------------

L7 changes the flow in three places against L5: the repair on the global
route runs again, the post-tree repair of the test inputs takes no slew
or load margin, and the clock port buffers are held. A sign-off run of
only structure, equivalence, electrical and slack passed the first two
and failed the others, with much less setup and no hold miss:

.. table:: Slack of L5 and L7, worst per kind

   =========================  ==========  ==========
   Item                       L5          L7
   =========================  ==========  ==========
   setup func SS              -239.2 ps   -119.5 ps
   setup shift SS             -322.0 ps   -64.0 ps
   recovery func SS           -211.3 ps   met
   hold func FF               -13.8 ps    met
   output hold shift SS       -13.2 ps    met
   slew, pins over at SS      305         413
   load, pins over            0           9
   =========================  ==========  ==========

Its utilization (58.2%) and mesh_clk spread (104.8 ps) miss, and it has
had no whole run, so main keeps L5's flow and L7 is the next step. The
chain inputs keep their 2.1 ns slew in both: releasing their buffers did
not let the repair buffer the wires behind them.

Not run: a whole sign-off run of L7, and the four-state reset simulation
of the top's routed netlist.
