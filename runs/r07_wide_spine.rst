.. =====================================================================
.. r07_wide_spine.rst
.. Placement of both levels with the wide spine and the chains
.. =====================================================================

===============================================
R07: both levels with the wide spine and chains
===============================================

The partition was placed again at STAGE_DEPTH 3 and shortened to hold 58%
utilization; the top was placed and globally routed on a wider spine, before
and after the completion and save chains (commit 65f8735).

.. table:: Placed partition, slow corner, ideal clocks

   ===================  ==========================================
   Item                 Value
   ===================  ==========================================
   die                  91.8 x 127.44 um
   cells                40,844 standard cells, 1,627 taps
   registers            9,138
   utilization          57.9%
   SLVT share           2.4% (LVT 6.6%, RVT 91.0%)
   eng_clk WNS / TNS    +32.1 ps / 0
   ring_clk WNS         +620.0 ps
   ports WNS            +228.5 ps
   ===================  ==========================================

.. table:: Top, placed and globally routed

   ==================================  ============  ===========  ==================  ==================  ==========
   Floorplan and RTL                   Utilization   Overflow     eng_clk WNS / TNS   mesh_clk WNS / TNS  ring_clk
   ==================================  ============  ===========  ==================  ==================  ==========
   spine 20.5 um, first control        n/a           884,587      -1,062.7 / -1.57e6  -364.0              -848.0
   spine 30.2 um, channels 6.0 um      57.1% (fail)  172,108      -466.5 / -71,180    -334.1 / -92,544    -849.5
   spine 34.6 um, channels 11.9 um     49.8%         37,284       -595.9 / -249,885   -525.4 / -143,272   -644.6
   the same with the chains            51.3%         2,892        -577.6 / -196,925   -659.2 / -191,271   -922.0
   ==================================  ============  ===========  ==================  ==================  ==========

With the chains the top has 94,466 cells by synthesis (25,124 registers) and
126,808 placed, 6.0% of them SLVT, in a die of 498.42 x 293.76 um (1.70:1).
The remaining overflow sits in the spine (1,487 gcells) and beside it, on M2,
M4 and M7.

Worst paths after the chains, each with its cause:

- ring_clk -922 ps: a scan-in pin of the top ring node's acknowledge
  synchronizer, reached from partition 6's scan output and timed in func
  under the 900 ps crossing bound; the stitching joins that chain to a flop
  far from partition 6.
- mesh_clk -659 ps over 362 endpoints: the fabric reset synchronizer at the
  east end of the spine drives about 1,000 loads in the west band; it needs a
  registered copy near them. Moving the synchronizers west cut mesh_clk TNS to
  -31,299 ps but doubled the overflow, so it was not kept.
- eng_clk -578 ps over 567 endpoints: the merge chain's column-0 output into
  the write FIFO's start-address entries, and back from the FIFO's gray
  pointer; -292 ps inside the merge stages, where one held flag selects 314
  bits.

The wider die bought routability at the cost of placement timing; the RTL
paths above are the next work.
