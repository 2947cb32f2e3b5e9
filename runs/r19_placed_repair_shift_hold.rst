.. =====================================================================
.. r19_placed_repair_shift_hold.rst
.. Placed setup repair and shift hold at the top
.. =====================================================================

=============================================================
R19: setup repair at placement and shift hold at the top
=============================================================

R18 left three items of the top open that the flow could reach: placed
timing before the tree 250 to 300 ps short of the aim, flat shift hold at
FF missed by 1.2 ps at fr_rsp_valid, and the static drop at the top's own
cells. This run changes the top's flow in two places and builds layout
L16 from the floorplan on, from the synthesized netlist of R18. The
partition is unchanged (the netlist and layout of R18, rebuilt in the
same build folder) and passes sign-off again.

1. Placed timing
----------------

On L15 the worst placed paths were logic that the flow's first setup
repair, after the tree, fixes in one pass: the recycled list of the
descriptor queue (read_ptr to head_data, 14 levels, -296.0 ps), the write
FIFOs' side entries behind wb_ready (-238.3 ps) and the ring node's
response word. The stock flow repairs setup only after the tree, so the
placed figure showed unrepaired logic rather than the design. A setup
repair on the placed design with ideal clocks now ends the placement
stage (``flow/alee_sge/post_detail_place.tcl``, commit 5fa079f).

Its first try read the stage's own constraints, which were written at the
floorplan before the chains were stitched. The chain outputs' false path
then found no register, so the repair chased scan_out[24] at -3,382 ps
and left 574 ends failing. The hook now reads the project's constraints
again first, and the repair ends with no failing end.

.. table:: Placed timing at SS, ideal clocks, OCV and uncertainties (ps)

   ==========  ============================  =================
   Clock       L15 (no placed repair)        L16
   ==========  ============================  =================
   eng_clk     -296.0 (TNS -47,664.7)        +38.3 (TNS 0)
   mesh_clk    -238.3 (TNS -14,873.4)        +83.6 (TNS 0)
   ring_clk    -87.0 (TNS -632.2)            +83.9 (TNS 0)
   ports                                     +105.4 (TNS 0)
   ==========  ============================  =================

2. Shift hold at the ports
--------------------------

In shift every register runs on scan_clk and each port budget counts from
scan_clk's mean arrival over all three trees. The routed repair worked on
the functional constraints only, where each port counts from its own
clock's mean, so shift hold at the ports was never repaired. The layout
tool takes several modes in one session (``set_mode``, ``define_scene``,
``read_sdc -mode``). The routed repair now runs a second time with the
shift constraints loaded as a second mode beside the functional one,
which keeps the functional setup in view (commit ac08da1). Because the
first named mode replaces the stage's constraints, the hook reads those
again under the name func.

On L15's routed database the second pass found 51 ends under its 5 ps
margin (worst -6.9 ps) and closed them with 28 delay cells, with
functional setup unchanged at +18.1 ps. On L16 the mesh_clk tree came out
77 ps shorter than the eng_clk tree at SS (482.0 against 559.1 ps), so in
shift the write and request port registers launch before the mean
arrival, and the pass found 760 output ends at up to -49.8 ps
(fr_req_addr[8], wa_data[11]). It inserted 753 delay cells in its first
round and ended at +5.3 ps of hold with setup at +18.2 ps:

::

   [INFO RCX-0910] Routed: setup slack 18.168, total 0.000, hold slack -49.796, pins at or over limits 0.
   [INFO RSZ-0046] Found 760 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 753 hold buffers.
   [INFO RCX-0911] Round 2 kept: setup slack 18.168, total 0.000, hold slack 5.312, pins at or over limits 0.

Flat timing on L16 passes in every mode and corner:

.. table:: Flat timing, WNS in ps (setup / hold)

   ======  ======  ===================  ===================
   Mode    Corner  L15                  L16
   ======  ======  ===================  ===================
   func    SS      +18.1 / +41.2        +18.1 / +35.2
   func    FF      +211.7 / +13.7       +223.7 / +10.9
   shift   SS      +250.2 / +41.2       +226.5 / +41.2
   shift   FF      +581.9 / -1.2        +584.2 / +10.9
   ======  ======  ===================  ===================

3. Cost in hold buffers
-----------------------

Hold buffers rose from 6.74% to 8.56% of the top's cell area, within the
10% budget. The shift pass accounts for about 800 delay cells on the
ports (ports 0.16% to 0.44%). Most of the rise is in eng_clk (4.38% to
6.57%), where the repair after the tree inserted 10,929 delay cells
against 4,495 on L15. Its first repair took 10,525 of them (L15: 4,027),
2,872 in a last hold pass on chain hops at the scan inputs, and the
pass with the scan enable free took 404 (L15: 468). The placed repair sized 32,866 cells up, so short paths leave the
placement faster and the new tree differs; which of the two causes more
of the rise was not separated.

.. table:: Top own checks, L15 against L16

   =====================  ===============================  ===============================
   Check                  L15                              L16
   =====================  ===============================  ===============================
   hold buffers           6.74% (eng 4.38, mesh 2.13,      8.56% (eng 6.57, mesh 1.50,
                          ports 0.16)                      ports 0.44)
   SLVT share             10.4%                            9.1%
   utilization            53.2%                            53.3%
   eng_clk tree           552.0 ps, skew 63.8 ps           559.1 ps, skew 28.3 ps
   mesh_clk tree          526.2 ps, skew 33.2 ps           482.0 ps, skew 26.1 ps
   ring_clk tree          404.2 ps, skew 10.5 ps           405.9 ps, skew 7.3 ps
   chains                 64 of 64 shift                   64 of 64 shift
   reset state            pass                             pass
   ir_cells VDD / VSS     2.12% / 2.16%                    2.15% / 2.24%
   =====================  ===============================  ===============================

4. Static drop at the top's own cells
-------------------------------------

The sign-off IR check was tried again on L15 and on L16 with version
1.6d and reads the same figures (VDD 5.63%, VSS 5.40% at the point where
it puts u_engine_7's current), so its 'tool:' row stays. The project's
check ir_cells reads 2.15% on VDD and 2.24% on VSS for the top's own
cells on L16. The worst cells sit in the channels at the heights where
the check puts the partitions' current (y = 65.9 and 230.0 um), where the
drop is about twice that of the channel cells above and below them
(L15: 13 to 15 mV against 5 to 8 mV). Away from those heights the worst
top cell on L16 is in the spine at (324.6, 163.9) um with 14.4 mV
(2.05%), so the miss is not only the check's fault: the spine's own
current needs more grid than M5 at 5.4 um, M6 at 10.8 um and M7 at
21.6 um give. The grid was not changed in this run.

5. Top whole run
----------------

The whole top run on L16 with ``--record`` (commit 5fa079f) was run from
a second checkout of that commit, whose build folder held both levels.
There the lock check had no reference to compare with and reports N/A.
Run alone on the project's own checkout (``--only lock``, commit
00bda76), it passes at both levels.

It ended in:

::

   PASS  slack        39 of 39 items passed, 929 s
   PASS  electrical   13 of 13 items passed, 923 s
   OPEN  ir           0 of 2 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 3182 s
   PASS  sdc          25 of 25 items passed, 5863 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN alee_sge (not signed off): 26 passed; open: size, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup and hold, in ns:

.. table:: Top sign-off slack, L15 (R18) against L16 (TNS 0 everywhere)

   ======  ======  ==================  ==================
   Mode    Corner  L15 setup / hold    L16 setup / hold
   ======  ======  ==================  ==================
   func    SS      +0.0133 / +0.0439   +0.0174 / +0.0389
   func    TT      +0.1434 / +0.0287   +0.1603 / +0.0262
   func    FF      +0.2143 / +0.0166   +0.2237 / +0.0093
   shift   SS      +0.2577 / +0.0439   +0.2371 / +0.0445
   shift   TT      +0.4690 / +0.0215   +0.4616 / +0.0262
   shift   FF      +0.5836 / +0.0041   +0.5884 / +0.0093
   ======  ======  ==================  ==================

The worst shift hold at FF rose from +4.1 to +9.3 ps. The two open items
are those of R18: 95,513 cells against 54,000, and the IR check's fault.
Coverage, both mutant draws (the same two survivors), equivalence, the
crossing check, LVS, DRC and the timing audit pass. Power on the workload
is 365.4 mW, and sign-off's own clock skew figure is 160.8 ps (R18:
127.1 ps; the lock sets no bar on it). The global route ended with 2 gcell
edges short of free tracks (L15: none), and detailed routing with no
violation. The partition's whole run in the same build folder ended in
``SIGNOFF PASS sge_engine: 27 passed`` with the figures of R18.
