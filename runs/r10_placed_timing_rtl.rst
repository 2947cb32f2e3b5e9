.. =====================================================================
.. r10_placed_timing_rtl.rst
.. Top placement after the reset copies and write-path changes
.. =====================================================================

==============================================
R10: top placement after the RTL timing fixes
==============================================

The top was placed again on the R07 floorplan after RTL changes aimed at the
worst placed paths of R07. Timing is at the slow corner with 5% OCV, scan
flops and the specification's uncertainties, with ideal clocks, as written
by the placed timing report.

Causes and fixes:

- mesh_clk: the fabric reset synchronizer at the east end of the spine
  reached every port register of write port B through the flush term of its
  load enable (-785.3 ps). Every unit now takes a registered copy of the
  fabric reset placed by its loads, and the port word registers load
  without the flush term, because a beat loaded during a flush is never
  offered. The worst path from the synchronizer is now +37.1 ps.
- eng_clk: the write FIFO's ready to merge column 0 came from the Gray
  pointer compare and selected 314 bits of the column's buffer (-475.9 ps).
  The ready now leaves a register that counts the beat taken now, and the
  beat passes a one-cycle input register by the regfiles. The merge and
  chain stages keep their fill level one-hot in registers, the second entry
  no longer waits for the engine's valid, and a chain stage moves a buffer
  on its grant alone, which holds because a grant is only given to a buffer
  that keeps a record (checked by an assertion in the bench).
- ring_clk: the -890.9 ps path was a scan-in pin. The stitching had moved a
  piece of first stages to the front of chain 51, so that partition 6's
  ``scan_out[3]`` drove the SI pin of the ring node's acknowledge
  synchronizer with no lockup latch. The SI setup arc of the scan flop has
  no condition on SE, so scan_en held at 0 leaves it timed. The partitions
  are not in the crossing register groups, so no crossing bound applied
  and the path was timed as a plain eng_clk to ring_clk transfer across a
  36 ps edge spacing. The placement of this run kept the first stages off the top's chains
  with SI tied low. That stitching is not on main: it leaves registers off
  the chains, and main's stitching instead keeps each first stage directly
  ahead of its second stage, so that the ring_clk figure below rests on a
  stitching that was not kept.

.. table:: Placed top, slow corner

   ===================================  ==================  ==================  ============  =========
   Run                                  eng_clk WNS / TNS   mesh_clk WNS / TNS  ring_clk WNS  ports WNS
   ===================================  ==================  ==================  ============  =========
   main again, as in R07                -501.9 / -155,521   -785.3 / -228,826   -890.9        -327.5
   reset copies, ready, fill, chains    -516.8 / -118,678   -517.0 / -61,351    met           -163.9
   and the write FIFO input register    -417.4 / -135,367   -548.6 / -64,440    not read      -316.2
   and the second entry's enable        -314.3 / -37,079    -483.0 / -57,690    +1,070.3      -345.7
   ===================================  ==================  ==================  ============  =========

The last run has 95,660 cells by synthesis (25,910 registers) and 126,678
placed standard cells (11,874 taps besides), 5.8% of them SLVT, at 51.8%
utilization. The global route of the placed database overflows by 238 in
194 gcells, 167 of them in the spine, against 2,892 in R07. The floorplan
and chain check passes with 64 complete chains and 105 lockup latches.

Not yet met: eng_clk and mesh_clk still miss the clock by 314 and 483 ps.
The worst paths run from ``wb_ready`` and ``wa_ready`` into the port and
pending registers of the write FIFOs, from the write pointers into the side
entries, and from port register B to ``wb_addr``. In each, the write
path's flop arrays (side entries, start addresses, counters, port and
pending registers) are placed in the channels at x = 190 and 290 um, far
from the west band and its pins. The placed timing report's ring_clk line
counts the partitions' eng_clk pins, so it shows the read-data broadcast to
engines 6 and 7 (-157.6 ps), not a ring_clk path.
