.. =====================================================================
.. r17_shift_resets_freeze.rst
.. Shift reset constraints, clock skew measure, RTL freeze
.. =====================================================================

=================================================================
R17: shift reset constraints, clock skew measure and RTL freeze
=================================================================

R16 left layout L13 with the shift reset release open at SS, the run
record file holding figures of a withdrawn constraint, and the top's
eng_clk tree reported over its skew budget. This run changes no layout.
It corrects the shift constraints and the skew measure, runs the top's
whole sign-off on L13 again with ``--record``, and declares the RTL
freeze.

1. Resets in shift mode
-----------------------

Every reset pin enters only reset synchronizers, at the top and in the
partitions, and test_mode holds every synchronizer's output released. In
shift no register of a chain can see a reset, and the chip holds the
three reset pins released while test_mode is high (integration notes,
section 2). The shift constraints timed the release against scan_clk
anyway, with the 900 ps bound of function, from which scan_clk's 300 ps
of setup uncertainty came off. Since every domain's tree starts from the
one scan_clk root in shift, the launch was taken at the mean arrival of
all registers (531.7 ps, on eng_clk's tree) and the capture at the
partition's ring_clk pin (277 ps on ring_clk's tree):

::

   Startpoint: ring_rst_n (input port clocked by scan_clk)
   Endpoint: u_engine_0 (rising edge-triggered flip-flop clocked by scan_clk)
                              0.5317 ^ input external delay
                              0.8787   data arrival time
                              0.9000   max_delay
     ...                      1.1766 ^ u_engine_0/ring_clk (sge_engine)
                    -0.3000   0.8766   clock uncertainty
                    -0.1287   0.7478   library setup time
                             -0.1309   slack (VIOLATED)

The shift constraints now hold the three reset pins at 1 by case
analysis (commit 8861eea), and the functional constraints keep the
900 ps bound. On L13 sign-off's slack check then passes all 39 items
(shift included), and the crossing check passes 16 of 16.

.. table:: Shift reset paths on L13 at SS

   ============================================  ===============  ==============
   Path                                          Before (R16)     After
   ============================================  ===============  ==============
   ring_rst_n to u_engine_0/ring_rst_n           -130.9 ps        not a path
   mesh_rst_n to its port synchronizer           -41.9 ps         not a path
   flat shift setup, both levels, SS             not measured     +227.2 ps
   ============================================  ===============  ==============

2. Clock skew measure
---------------------

The project's clock tree check took skew as the latest late arrival less
the earliest early one. At the top, the 5% derates on both edges of the
shared trunk alone added about 90 ps to that figure. Timing applies the
derates itself, and gives them back on the path that two registers
share. Skew is now the spread of the sinks' arrivals, each taken midway
between its early and late arrival, and insertion stays the latest late
arrival (commit cc0f5dc). The check still fails its faulty case
(380.4 ps of skew against 80).

.. table:: Clock trees on L13 at SS, insertion and skew in ps

   ====================  ==================  ==================
   Tree                  Old measure         New measure
   ====================  ==================  ==================
   partition eng_clk     182.5 / 35.5        182.5 / 9.4
   partition ring_clk    111.3 / 20.2        111.3 / 1.9
   top eng_clk           578.7 / 136.9       578.7 / 48.5
   top mesh_clk          480.2 / 92.2        480.2 / 27.2
   top ring_clk          432.6 / 66.7        432.6 / 6.6
   ====================  ==================  ==================

The midway arrivals of the top's eng_clk sinks run from 484.4 ps at a
lockup latch to 532.9 ps at a write merge register, so partition
registers, top registers and lockup latches lie within 48.5 ps.

3. Other figures
----------------

The IR check of the sign-off command was run again on L13 with its
version 1.6d, and gives the same 5.63% on VDD and 5.40% on VSS at the
point where it puts u_engine_7's current, so the 'tool:' row stays.

Placed timing of the top's current flow, taken from L13's placement stage
with placement parasitics and ideal clocks, is eng_clk -319.2 ps,
mesh_clk -341.7 ps and ring_clk -61.0 ps (the raw ring_rst_n into
u_engine_0 and u_engine_1). The aim of about 5% of the period at
placement is not met. The repairs after the tree close functional timing
at every corner (R16).

Flat timing of L13 with the new shift constraints:

.. table:: Flat timing of L13, WNS in ps

   ======  ======  ==============  ==============
   Mode    Corner  Setup           Hold
   ======  ======  ==============  ==============
   func    SS      +3.4            +37.5
   func    FF      +194.6          +13.7
   shift   SS      +227.2          -7.7
   shift   FF      +574.7          -25.2
   ======  ======  ==============  ==============

The flat shift hold misses stay at the fabric request outputs.

4. Whole run of L13
-------------------

The whole top run on L13 from the project's build folder with
``--record`` (commit cc0f5dc) ended in:

::

   PASS  slack        39 of 39 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 3368 s
   PASS  sdc          25 of 25 items passed, 6302 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alee_sge (not signed off): 26 passed; open: size, ir, electrical

No check failed. The sdc check now passes with the longest bound at
0.9 ns, levels found the partition's passing run on the same GDS, and
the run record file holds this run's figures. Setup and hold, in ns:

.. table:: Top sign-off slack on L13, worst in ns (TNS 0 everywhere)

   ======  ======  ========  ========
   Mode    Corner  Setup     Hold
   ======  ======  ========  ========
   func    SS      +0.0075   +0.0401
   func    TT      +0.1375   +0.0277
   func    FF      +0.2000   +0.0169
   shift   SS      +0.2493   +0.0401
   shift   TT      +0.4668   +0.0277
   shift   FF      +0.5858   +0.0169
   ======  ======  ========  ========

The three open items are unchanged from R16. The cell count is 95,741
against 54,000. The IR check reads 5.63% on VDD and 5.40% on VSS at the
point where it puts u_engine_7's current. Slew misses at four pins on two
nets: the chain output u_engine_6/scan_out[3] (345.5 ps) with its load
(346.9 ps), and the spine net that rebuffer4534, an INVx1, drives over
88 um (330.6 ps). The partition ends each chain on a hold delay cell
(HB1xp67) sized for its 4 fF port load. In the east column the chain
outputs face the die edge, and the net crosses the partition on M6
(92.7 um) to the channel west of it, where the chain goes on. The top
cannot place a buffer by that pin, so the cure is a stronger chain output
in the partition.

Coverage is 99.5% of lines and 99.3% of branches, and the mutant draws
kill 29 of 30 (96.7%) and 19 of 20 (95.0%). Sign-off's own clock skew
figure for the top's registers is 128.8 ps, which takes the latest late
less the earliest early arrival like the old measure of section 2, and
has no limit in the specification's limits. Power on the workload is
367.5 mW, of which 279.6 mW is counted as macro power, the partitions'
own runs included.

The two surviving top mutants were studied further. The second entry of
column 1's save chain stage, loaded on every cycle, changes a result only
when the stage holds two saves with its output stalled for two cycles in
a row, which needs eight saves east of column 0 at once, where six
engines with one save credit each can give at most six. No bench run or
denser variant of fault_spread reached the state, and two million random
cycles of the save chain alone against a model of the fault store did not
either. A formal proof of the chain did not finish in 20 minutes, so the
mutant is argued, not proved, equivalent (verification plan, section 6).

5. Partition run
----------------

The partition's whole run was made again on commit 9412d5e, from the same
routed database, since its R16 run predates the bench tests of commit
aa88bb8. It ended in ``SIGNOFF PASS sge_engine: 27 passed``, with the
same slack (setup +36.7 ps, hold +7.7 ps at FF in shift) and both mutant
draws now catching every mutant (30 of 30, 20 of 20). The top's levels
check of section 4 had found the R16 run on the same GDS and RTL.

6. RTL freeze
-------------

The RTL is frozen at commit 47eb052, the last change under ``rtl/``. Apart
from the cell count, no report, review or failing test of R16 or R17
calls for an RTL change: both modes meet timing at every corner, and the
other open items are a partition output's drive, flat shift hold at the
fabric request outputs and a fault of the IR check. CI
adds sign-off's coverage check at both levels from the freeze on. The cell
count needs a change of the architecture with its own review, which would
come after the freeze with its reason from the size check.
