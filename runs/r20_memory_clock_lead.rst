.. =====================================================================
.. r20_memory_clock_lead.rst
.. Memory clock lead at the top
.. =====================================================================

=========================================
R20: memory clock lead at the top
=========================================

The plan clocks each memory about 40 ps ahead of the registers that
drive its inputs, because every memory input needs 50 ps of hold (design
review R13). Up to L16 the lead was not built: on L16 the memories were
clocked from 7.0 ps after to 8.9 ps ahead of their source registers at
SS, and hold at their inputs was met by delay cells alone. This run
builds the lead and layout L17 from the floorplan on, with the flow of
R19 otherwise unchanged.

1. Change
---------

The tree builder gives each memory clock pin a leaf buffer of its own,
driving only that pin, and balances it with the registers. After the
tree is built, each of these 27 leaf buffers now takes its input from
one level further up, from the net that feeds its own driver, so the
memory's clock skips one buffer stage (``flow/alee_sge/post_cts.tcl``,
commit 0c99e1b). The later repairs then see the lead.

::

   post_cts: 27 memory clock leaves moved one level up the tree

The placement is that of L16, so placed timing is unchanged (eng_clk
+38.3 ps, mesh_clk +83.6 ps, TNS 0). The partition's placed timing in the
same build folder is eng_clk +31.0 ps and ring_clk +575.2 ps, TNS 0.

2. Lead and hold
----------------

.. table:: Memory clock lead over the source registers, L16 against L17 (ps)

   ======  ======================  ======================
   Corner  L16                     L17
   ======  ======================  ======================
   SS      -7.0 to +8.9            +18.0 to +39.9
   FF      -13.8 to +10.7          +2.5 to +29.5
   ======  ======================  ======================

The smallest leads are the read clocks of write FIFO A's macros (mesh_clk,
24 source registers each). The memory pins count among the sinks in the
tree check, so its skew rises, within the 100 ps budget:

.. table:: Top own checks, L16 against L17

   =====================  ===============================  ===============================
   Check                  L16                              L17
   =====================  ===============================  ===============================
   hold buffers           8.56% (eng 6.57, mesh 1.50,      8.22% (eng 6.56, mesh 1.40,
                          ports 0.44)                      ports 0.21)
   SLVT share             9.1%                             9.7%
   utilization            53.3%                            53.2%
   eng_clk tree           559.1 ps, skew 28.3 ps           552.8 ps, skew 56.3 ps
   mesh_clk tree          482.0 ps, skew 26.1 ps           476.3 ps, skew 48.9 ps
   ring_clk tree          405.9 ps, skew 7.3 ps            410.7 ps, skew 7.6 ps
   chains                 64 of 64 shift                   64 of 64 shift
   reset state            pass                             pass
   =====================  ===============================  ===============================

The hold repair after the tree found 2,424 failing ends where L16 had
2,894, and inserted 10,365 delay cells where L16 inserted 10,929. The
shift pass of the routed repair found 241 ends at up to -27.0 ps
(fr_req_addr[8]) where L16 had 760 at up to -49.8 ps, and inserted 250
delay cells. Most hold buffers stay on the registers' own paths and the
chain hops, so the lead saves less area than the review's estimate for
the memory inputs alone. The global route ended with no gcell edge short
of free tracks, and detailed routing with no violation.

Flat timing passes in every mode and corner:

.. table:: Flat timing, WNS in ps (setup / hold)

   ======  ======  ===================  ===================
   Mode    Corner  L16                  L17
   ======  ======  ===================  ===================
   func    SS      +18.1 / +35.2        +25.9 / +29.0
   func    FF      +223.7 / +10.9       +195.8 / +13.0
   shift   SS      +226.5 / +41.2       +230.6 / +24.0
   shift   FF      +584.2 / +10.9       +582.1 / +7.4
   ======  ======  ===================  ===================

3. Top whole run
----------------

The whole top run on L17 with ``--record`` (commit 0c99e1b) ended in:

::

   PASS  slack        39 of 39 items passed, 1073 s
   PASS  electrical   13 of 13 items passed, 1061 s
   OPEN  ir           0 of 2 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  sdc          25 of 25 items passed, 6876 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sge_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL alee_sge (not signed off): 25 passed; failed: levels; open: size, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

It was run from
a second checkout of that commit, where the lock check has no reference
(N/A; it passes on the project's own checkout). The partition's sign-off
report was missing from that build folder when the run began, so the
power and IR checks of this run counted each partition at 0 W. The
partition's whole run was made in the same folder during the top's run
(``SIGNOFF PASS sge_engine: 27 passed``). The levels check, which had
failed for that reason, passes when run again on its own, and power and
IR were run again on their own, with ``--record`` for their figures:

::

   PASS  levels       1 of 1 items passed, 24 s
   PASS  power        5 of 5 items passed, 771 s
   OPEN  ir           0 of 2 items passed, 1070 s
           fail drop/VDD: 5.6259 % (at most 2), 39.4 mV at u_engine_7 (450.468, 65.904)
           fail drop/VSS: 5.3947 % (at most 2), 37.8 mV at u_engine_7 (450.276, 65.904)
   figures: power_mw=365.29

No whole run of L17 has therefore passed every check but the two open
items in one go; each check has passed or stayed open on L17 in one of
these three runs. Setup and hold, in ns:

.. table:: Top sign-off slack, L16 (R19) against L17 (TNS 0 everywhere)

   ======  ======  ==================  ==================
   Mode    Corner  L16 setup / hold    L17 setup / hold
   ======  ======  ==================  ==================
   func    SS      +0.0174 / +0.0389   +0.0203 / +0.0353
   func    TT      +0.1603 / +0.0262   +0.1504 / +0.0211
   func    FF      +0.2237 / +0.0093   +0.2189 / +0.0121
   shift   SS      +0.2371 / +0.0445   +0.2427 / +0.0366
   shift   TT      +0.4616 / +0.0262   +0.4633 / +0.0211
   shift   FF      +0.5884 / +0.0093   +0.5871 / +0.0121
   ======  ======  ==================  ==================

Coverage, both mutant draws (the same two survivors), equivalence, the
crossing check, LVS, DRC and the timing audit pass. Sign-off's own clock
skew figure is 147.8 ps (L16: 160.8 ps; the lock sets no bar on it).

With the partitions at 0 W, the IR check read VDD 2.12% and VSS 2.06% at
the spine's north edge near (323.3, 163.9) um, the same cells and figures
that the project's check ir_cells reads there with the partitions' power
in. The spine's own current alone therefore takes its north edge over the
top's 2% share, and the grid over the spine needs more metal. With the
partitions' power in, the IR check reads VDD 5.63% and VSS 5.39% at its
point for u_engine_7, as on L15 and L16, so its 'tool:' row stays, and
ir_cells reads VDD 2.21% and VSS 2.29% at the height of the north
partitions' points. Power on the workload is 365.3 mW (208.4 mW in the
whole run, without the partitions).
