.. =====================================================================
.. integration.rst
.. Alee-SGE notes for chip integration
.. =====================================================================

==============================
Alee-SGE integration notes
==============================

1. Block
========

Alee-SGE is delivered as one hard block, ``alee_sge``, placed once per
compute die. It contains eight instances of the hardened engine partition
``sge_engine`` and fifteen SRAM macros, and it routes on M1 to M7. The chip
sees only the block's ports, listed in the *Alee-SGE interface description*,
section 2. The partition's views are needed only to rebuild the block.

The first build of the block measures 480.6 x 303.48 um. Its spine is being
widened to about 30 um and its partitions re-sized, so the block's height
changes once that layout is placed, while its width and the order of its pins
stay. The block's pins are listed below.

.. table:: Pins by edge

   =====  =========================================================  =====
   Edge   Pins                                                       Layer
   =====  =========================================================  =====
   west   wa, desc, fr, cpl, wb (north to south)                     M6
   south  pt_in, over the two middle partition columns               M7
   north  pt_out, over the two middle partition columns              M7
   east   ring, scan, clocks, resets, test_mode, within the spine's  M6
          height
   =====  =========================================================  =====


2. Clocks and resets at the pins
================================

The block takes four clocks. Each clock pin feeds a clock mux at its root
inside the block, which selects scan_clk when ``test_mode`` is high. The
chip's tree must treat each clock pin as one sink with the insertion listed
below, which the block's Liberty model carries.

.. table:: Clock pins

   ========  =========  ====================================  =========================================
   Pin       Frequency  Relation                              Insertion inside the block
   ========  =========  ====================================  =========================================
   eng_clk   1.06 GHz   chip PLL, asynchronous to the others  about 500 ps to registers, 600 ps at most
   mesh_clk  1.0 GHz    fabric clock, asynchronous            600 ps at most
   ring_clk  250 MHz    register ring, asynchronous           600 ps at most
   scan_clk  100 MHz    shift only, with test_mode high       through the same trees as each domain
   ========  =========  ====================================  =========================================


``eng_rst_n``, ``mesh_rst_n`` and ``ring_rst_n`` are active low and may be
asserted at any time without a clock, and a pulse of any width takes effect,
including one that no clock edge sees. The block releases each through
two-stage synchronizers in its own clock, so the logic leaves reset two to
three cycles after the pin rises. In function the block checks the release
from the pin to each of them, and to the partitions' reset pins, within
900 ps with the pin taken at 0 ps on its own clock. The chip needs no timing of its own on these pins. After a reset of
eng_clk or mesh_clk, each side of the crossings stays closed for 3 of its
own cycles. Each reset may be used alone, and its effect is given in the
interface description, section 5. The fabric must share mesh_rst_n with the
block and drop its outstanding reads on it, and it must not present a
response for a read that it dropped.
No port of a domain accepts a transfer while that domain is in reset. The
chip may offer a transfer in the first cycle after it releases a reset, and
the port takes it once its ``ready`` rises. The ring has no ready, so the ring
master sends no word until three ring_clk cycles after ring_rst_n rises.

``test_mode`` is static: 0 in function and 1 in shift. It must not change
while any functional clock runs.

The three reset pins must be held released (high) while ``test_mode`` is
high. ``test_mode`` also holds every synchronizer's output released, so a
reset in shift reaches no register of a chain, and the shift constraints
time no reset path.

3. Scan
=======

The block has 64 scan chains on ``scan_in[63:0]`` and ``scan_out[63:0]``,
shifted by scan_clk while ``test_mode`` and ``scan_en`` are high. Chain c runs
through partition c/8, chain c mod 8, and then through the top's registers
nearest that partition, of all three clock domains, with DLLx1 lockup latches
between its domains (counted in the *Alee-SGE block specification*, section 6),
so the chip sees each chain as plain shift-register stages on scan_clk. From the register
counts of the first syntheses, a chain holds about 1,490 flops on average and
at most about 1,680, which is at most about 17 us per load at 100 MHz. These
lengths are estimates until the stitched layout is routed. The shift mode
leaves ``scan_en`` free, so a capture cycle on scan_clk falls under the same
constraints. ``scan_en`` is distributed by a buffer tree inside the block.
At-speed capture on the functional clocks is not timed. The scan pins keep
their 3,000 ps budget in func as well, counted there from eng_clk.

.. table:: Scan pins

   ==============  =====================  ======================================
   Pin             Budget                 Use
   ==============  =====================  ======================================
   scan_in[63:0]   3,000 ps input delay   chain inputs, east edge
   scan_out[63:0]  3,000 ps output delay  chain outputs, east edge
   scan_en         3,000 ps input delay   shift enable, a timed input in shift
   test_mode       static                 1 selects scan_clk at every clock root
   ==============  =====================  ======================================


4. Port budgets
===============

Budgets count from the mean clock arrival at the block's registers. The
input delay is the time after the clock at which the chip must present an
input at the pin, and the output delay is the time that the chip's path from
the pin to its capturing register may take. The minimum delay is 0 ps for
every budget, so the block is hold-clean against a path of zero delay and the
chip owns the hold of its own side. Inputs are modelled as driven by
BUFx4_ASAP7_75t_R and outputs as loaded by 4 fF.

.. table:: Port budgets

   =====================  =====================  ========  ==============  =============================
   Interface              Edge                   Clock     Delay (ps)      Remark
   =====================  =====================  ========  ==============  =============================
   desc_*, cpl_*          west                   eng_clk   400             registered at the pin
   fr_req_*, fr_rsp_*     west                   mesh_clk  450             128 reads outstanding at most
   wa_*, wb_*             west                   mesh_clk  450             one port per destination
   pt_in_*                south, middle columns  mesh_clk  500             two register stages to pt_out
   pt_out_*               north, middle columns  mesh_clk  500
   ring_in_*, ring_out_*  east                   ring_clk  1,600           one request outstanding
   scan_*                 east                   scan_clk  3,000 in shift
   =====================  =====================  ========  ==============  =============================


The pass-through delays ``pt_in`` by exactly two mesh_clk cycles, the budget
of the I/O stack that drives it. Its control stages reset on mesh_rst_n, and
its data stages have no reset.

The first build does not yet meet two of these budgets. ``fr_req_valid``,
``wa_valid`` and ``wb_valid`` are gated after their flops by the port reset,
which misses the 450 ps output budget by about 390 ps after placement, and
the valids are being moved to flops of their own. ``wa_ready`` and
``wb_ready`` reach the port registers' selects 95 ps late at 450 ps in the
synthesis estimate. Both must be closed before the budgets above hold.

5. Hand-off views
=================

Every view is built from the repository by its Makefile. ``make handoff
LEVEL=alee_sge`` collects the block's views from its routed layout into
``build/handoff/alee_sge``, and ``LEVEL=sge_engine`` does the same for the
partition. The corners are SS (0.63 V, 100 C, with 5% OCV), TT and FF. The
SRAM macros have a typical Liberty view only, so the timing of every path
through a macro carries a 10% derate and is an estimate.

The views of each level are listed below. Each file is named after the
level, with CORNER one of slow, typical and fast, and MODE one of func and
shift.

.. table:: Views

   ============  ========================================  ==========================  ================================
   File          alee_sge                                  sge_engine                  Use
   ============  ========================================  ==========================  ================================
   .gds          merged with the partitions, SRAMs empty   own                         tape-out, DRC and LVS
   .lef          pins, M1 to M7 obstruction, supply pins   pins, M1 to M5 obstruction  floorplan and routing
   _CORNER.lib   func, partitions by their own views       func                        timing with the insertion inside
   .v            routed, with the partitions as cells      routed, flat                netlist, equivalence
   .spef         own nets, one extraction                  own nets, one extraction    timing of the level's own paths
   .MODE.sdc     func and shift                            func and shift              constraints, one file per mode
   ============  ========================================  ==========================  ================================

The Liberty views are written from the routed layout with its extracted
parasitics, one corner per session, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
level above. Their constraints are the functional SDC without its driving
cell, whose delay would otherwise be counted into every arc. The clocks
are propagated through the level's own tree, so every arc counts from the
clock pin and the views carry the tree's insertion as their clock tree
path (for the partition's eng_clk about 170 to 220 ps at SS and 110 to
120 ps at FF). The top's tree balances the partitions' clock pins against
that insertion, and the block's views are written with the partitions'
views of the same corner. Path exceptions with ``-to`` or ``-through``
are left out of the views, so the views are tighter than the level's own
constraints where such an exception applies. The scan_out pins, for
example, keep their clock-to-output arcs in func.

The SDC of each mode is written back from the routed layout. Each port
budget then names the register nearest its clock's mean arrival as its
reference pin, and the file needs none of the sign-off helpers that the
project's own constraints source. The constraints that go with each view
and mode are listed below.

.. table:: Constraints by view and mode

   =====  ==============  ==========================================================
   Mode   SDC             Views
   =====  ==============  ==========================================================
   func   ``.func.sdc``   netlist with SPEF, and the Liberty views of every corner
   shift  ``.shift.sdc``  netlist with SPEF only
   =====  ==============  ==========================================================

No Liberty view is written for shift. In shift, scan_clk reaches both
clock pins of every partition through the clock muxes, which the
partition's functional view cannot model, so shift is timed on the
netlists with their SPEF.

The block's abstract blocks M1 to M7 over its whole area, so the chip routes
over it on M8 and above only. Its pins stand on the edges of the port table,
and the pass-through pins over the middle columns of partitions. The
partition's abstract is used inside the block only.

In func, ``test_mode`` and ``scan_en`` are held at 0. In shift, scan_clk
reaches every register through the clock muxes, ``test_mode`` is held at 1 and
``scan_en`` is a timed input. The crossings between the functional clocks
carry maximum-delay exceptions in both modes. The chip must keep its own
paths to and from the block synchronous to the clock of each port, as listed
above.

6. Supplies and IR drop
=======================

The block has one supply pair (VDD, VSS). Its grid has M1 and M2 rails and M5,
M6 and M7 straps (M7 0.544 um wide at a 10.8 um pitch), denser M5 and M6 over
the west band's register files, M6 pairs along the spine's edges and the
core's north edge, and each partition brings its own M1 to M5 grid with M5 straps as its supply
pins. The block's supply pins are segments of 1.08 um on every M7 strap, one
every 21.6 um up the strap in fourteen rows centred on the strap, which stand
for the crossings of the chip grid's straps. Each segment must be connected to the chip's grid. The segments are
the sources of the block's static IR analysis, which assumes them ideal. The block holds 3% of the rail inside
itself, 2.0% at the top level and 1.0% in a partition, so the chip's grid
above the pins is budgeted separately. Each of the fifteen macros is taken at
3 mW, 71 mA for the fifteen at 0.63 V, all in the west band.
