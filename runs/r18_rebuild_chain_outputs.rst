.. =====================================================================
.. r18_rebuild_chain_outputs.rst
.. Both levels rebuilt, chain outputs and test mode slew
.. =====================================================================

=====================================================================
R18: both levels rebuilt, chain output drive and the test mode tree
=====================================================================

R17 left the top open on its cell count, the IR check and four slew pins
on two nets, and the project's flat timing missed shift hold at the
fabric request outputs. The build folder of R17 was not kept, so this
run rebuilds both levels from the committed files in an empty build
folder, with two fixes for the slew pins, and runs the whole sign-off of
both levels again.

1. Partition chain outputs
--------------------------

The partition's constraints gave every output a 4 fF load, so each chain
ended on the hold delay cell that the repair put at its port (HB1xp67).
In the east column that output faces the die edge, and the top's net
crosses the partition on M6 to the channel west of it, where
u_engine_6/scan_out[3] read 345.5 ps in R17. The side-edge outputs
(scan_out and ring_out) now carry 20 fF in both modes, the wire of a net
that crosses a partition (92 um of M6 at 0.18 fF/um, with a buffer's
input), commit a3707e6. The partition's repair now puts a BUFx4 at every
chain output (a BUFx3 at one), and the ring outputs keep their BUFx3 port
buffers.

The partition was built again from synthesis. Its whole run with
``--record`` ended in ``SIGNOFF PASS sge_engine: 27 passed``.

.. table:: Partition sign-off, R17 against R18 (slack in ps)

   ==========================  ============  ============
   Figure                      R17           R18
   ==========================  ============  ============
   setup, func SS              +36.7         +74.5
   setup, shift SS             +344.0        +339.5
   hold, func FF               +8.0          +9.4
   hold, shift FF              +7.7          +9.0
   IR drop                     0.70%         0.58%
   placed cells                42,241        42,591
   utilization                 59.2%         59.4%
   power, workload             19.62 mW      19.62 mW
   ==========================  ============  ============

The project's own checks on the routed partition pass: hold buffers
1.75% of cell area, SLVT 1.7% of cells, eng_clk insertion 177.0 ps and
skew 7.8 ps, ring_clk 100.4 ps and 5.7 ps, all 8 chains shift after
exactly their length, and no control output is unknown after reset.

2. Top layout L14 and the test mode tree
----------------------------------------

The top was built from synthesis on the new partition views (layout L14,
flow of commit a3707e6). Sign-off's slack check passed all 39 items
(setup +9.0 ps, hold +4.1 ps), and its electrical check found 15 slew
pins at SS, all on one net and the max_length buffers that feed it:

::

   _131626_/A              0.320000    0.494617   -0.174617 (VIOLATED)
   _137686_/A              0.320000    0.469414   -0.149414 (VIOLATED)
   _136467_/A              0.320000    0.468668   -0.148668 (VIOLATED)
   max_length49994/A       0.320000    0.462723   -0.142723 (VIOLATED)

The net is a branch of test_mode's tree, a BUFx2 driving 51 fF of wire
over 100 um to five gates. test_mode is held by case analysis in both
modes (0 in func, 1 in shift), so the layout tool's timing propagates no
transition on its tree and reads a slew of 0 at the driver and at most
202 ps at the far pins, while sign-off measures slew on every net in
every mode. With test_mode's case analysis lifted, the layout tool reads
505 ps at the same pin, within 2% of sign-off. The routed repair already
lifted the chain inputs and the scan enable for this reason; it now lifts
test_mode too (commit 9253052). test_mode has no port delay, so it starts
no timed path, and the functional clocks still pass the clock muxes.

Layout L15 is L14 routed again with that repair. Sign-off's electrical
check passes all 14 items, and the slack check all 39 (setup +13.3 ps,
hold +4.1 ps). The pending row for the top's slew was removed.

3. Flat timing reference
------------------------

The flat check read the top's constraints into the flat netlist, where
the helper took each port budget from the mean clock arrival over the
registers of both levels, about 80,000 of them in the partitions. The
top's own sign-off takes it from the top's registers. The flat check now
writes each mode's constraints as applied to the top's routed stage at
each corner, where every port budget names the register nearest the mean
arrival, and replaces the port delays of the flat run with those. The
exceptions still come from the project's SDC, which finds the
partitions' registers in the flat netlist (commit b68ac96). On L15 the two
references are 0.1 ps apart at FF in shift, so the figures hardly move:

.. table:: Flat timing of L15, WNS in ps (setup / hold)

   ======  ======  ===================  ===================
   Mode    Corner  Flat mean reference  Top's reference
   ======  ======  ===================  ===================
   func    SS      +18.1 / +41.2        +18.1 / +41.2
   func    FF      +211.7 / +13.7       +211.7 / +13.7
   shift   SS      +250.2 / +41.2       +250.2 / +41.2
   shift   FF      +581.9 / -1.3        +581.9 / -1.2
   ======  ======  ===================  ===================

The one miss is the input fr_rsp_valid into
u_read_response.input_data[239] in shift at FF. In shift every tree runs
on scan_clk, and the mesh_clk tree reaches that register at 327.6 ps
where the reference register of the eng_clk tree sees 259.5 ps, so the
input's 0 ps hold budget leaves little. Sign-off's own shift hold at FF
has the same path as its worst, at +4.1 ps with its own extraction. The
routed repair works on the functional constraints only, so shift hold at
the inputs is not repaired. The fabric request outputs, which missed by
25.2 ps on L13, pass on L15 (+36.6 ps at FF).

4. Memory clock lead
--------------------

The plan clocks each memory about 40 ps ahead of the registers that
drive its inputs (design review R13). The clock tree check now reports
that lead for each memory clock pin, without a verdict, since the
specification sets no limit. On L15 at SS the memories are clocked from
19.4 ps after (write FIFO A, data macro 1, read clock) to 8.2 ps ahead
(the fault store) of those registers. The lead is not built: the clock
drivers are ordinary sinks of the balanced tree, and hold at the memory
inputs is met by the hold repair, within the hold-buffer budget.

5. Top whole run
----------------

The whole top run on L15 from the project's build folder with
``--record`` (commit a7d40e4) ended in:

::

   PASS  slack        39 of 39 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  sdc          25 of 25 items passed, 6211 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alee_sge (not signed off): 27 passed; open: size, ir

The electrical check now passes, so 27 checks pass where R17 had 26, and
none fails. Setup and hold, in ns:

.. table:: Top sign-off slack on L15, worst in ns (TNS 0 everywhere)

   ======  ======  ========  ========
   Mode    Corner  Setup     Hold
   ======  ======  ========  ========
   func    SS      +0.0133   +0.0439
   func    TT      +0.1434   +0.0287
   func    FF      +0.2143   +0.0166
   shift   SS      +0.2577   +0.0439
   shift   TT      +0.4690   +0.0215
   shift   FF      +0.5836   +0.0041
   ======  ======  ========  ========

The two open items are unchanged in kind. The cell count is 95,513
against 54,000 (95,719 synthesized). The IR check, tried again, reads
5.63% on VDD and 5.40% on VSS at the point where it puts u_engine_7's
current, the same as on L13, so the 'tool:' row stays; the project's
check ir_cells reads 2.12% on VDD and 2.16% on VSS (15.1 mV) for the
top's own cells, in the channel between columns 1 and 2 at the height of
the north partitions' injection points. Coverage is 99.5% of lines and
99.3% of branches, and the mutant draws kill 29 of 30 and 19 of 20, with
the same two survivors as R17. Power on the workload is 365.4 mW, and
sign-off's own clock skew figure is 127.1 ps (no limit). ``make handoff``
built the views of both levels from these layouts.

.. table:: Top sign-off, R17 (L13) against R18 (L15)

   ===========  ===============================  ===============================
   Check        R17                              R18
   ===========  ===============================  ===============================
   verdict      OPEN, 26 passed                  OPEN, 27 passed
   electrical   4 pins over, worst 346.9 ps      pass
   setup        +7.5 ps (func SS)                +13.3 ps (func SS)
   hold         +16.9 ps (FF)                    +4.1 ps (shift FF)
   size         95,741 cells                     95,513 cells
   ir           VDD 5.63%, VSS 5.40%             the same
   ===========  ===============================  ===============================

6. Other figures
----------------

Placed timing of L15 at the placement stage, with placement parasitics
and ideal clocks, is eng_clk -296.0 ps (TNS -47,664.7 ps), mesh_clk
-238.3 ps (-14,873.4 ps) and ring_clk -87.0 ps (-632.2 ps). The aim of
about 5% of the period is still not met. The global route ended, after
its repairs, with 2,062 tracks over the adjusted capacity on 1,894 gcell
edges, none short of real tracks (L13: 1,244 and none), and detailed
routing ended with no violation.

The project's own checks on L15 pass: hold buffers 6.74% of cell area
(eng_clk 4.38%, mesh_clk 2.13%, ports 0.16%, ring_clk 0.04%, and 0.04%
on buffers that drive nothing timed), SLVT 10.4% of cells, utilization
53.2%, eng_clk insertion 552.0 ps and skew 63.8 ps, mesh_clk 526.2 ps and
33.2 ps, ring_clk 404.2 ps and 10.5 ps, all 64 chains shift after exactly
their length (1,344 to 1,752 cycles), and no control output is unknown
after reset in the RTL or the routed netlist.
