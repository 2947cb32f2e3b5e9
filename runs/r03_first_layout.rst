.. =====================================================================
.. r03_first_layout.rst
.. First placement of both levels and global route of the top
.. =====================================================================

==================================================
R03: first placement of both levels, top route
==================================================

Both levels were taken through synthesis, floorplan, scan insertion and
placement, and the top through its clock tree and a global route. The top
ran on a stand-in for its job control, which did not exist yet.

.. table:: Placed timing at the slow corner, ideal clocks

   ==========  ==================  ==================  ==============  ============
   Level       eng_clk WNS / TNS   mesh_clk WNS / TNS  ring_clk WNS    Ports WNS
   ==========  ==================  ==================  ==============  ============
   sge_engine  +38.1 / 0 ps                            +657 ps         +205 ps
   alee_sge    -250.7 / -1,733 ps  -57.2 / -238 ps     -46.9 ps        -295.9 ps
   ==========  ==================  ==================  ==============  ============

The partition was placed at STAGE_DEPTH 4 (40,724 cells) in a die of 91.8 x
139.3 um resized from its synthesis to 57.8% utilization, and its placed
netlist with scan stitched was proved equal to the RTL.

Top faults and their causes:

- Global route: 396,480 total overflow, 10,250 gcells over in the spine and
  77 in the west band. The 20.5 um spine carries the broadcasts, both write
  streams and the partitions' pins on about 1,300 horizontal tracks.
- Hold repair inserted 15,676 buffers and stopped with 8,888 endpoints
  failing. Most were scan-in pins timed in func, and chains that took top
  flops far from their partition.
- The worst eng_clk path ran from ``u_engine_7/scan_out[2]`` across the die
  to a scan-in pin of a write side FIFO flop.

Fixes that followed: the constraints cut scan-in pins from their chain
sources within one clock in func and keep a bound on domain-changing hops;
the stitching takes the top flops nearest each partition (mean distance 58
um instead of 181 um); the fabric reset synchronizers stand at the reset pins.
The spine's capacity stayed open (run R06).
