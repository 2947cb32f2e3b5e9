.. =====================================================================
.. r25_rtl_repair.rst
.. RTL repair of five port defects, new layouts
.. =====================================================================

===================================================
R25: RTL repair of five port defects, new layouts
===================================================

Five defects at the block's and the partition's ports were mended in one
pass of the RTL, each with a bench run that fails on the RTL of commit
f4bfaed and passes on the mended RTL of commit 3cf15e9. The IR check of the
top's own cells was moved to the slow corner's rail. Both levels were then
laid out anew from that RTL (partition layout P25, top layout L21) and taken
through a whole sign-off run each.

1. Defects and mends
--------------------

.. table:: Defects, mends and the bench runs that show them

   ==============================  =====================================================  ===================
   Defect                          Mend                                                   Run
   ==============================  =====================================================  ===================
   A held engine stops every       the scheduler keeps a copy of each engine's hold,      hold_engine
   engine: the scheduler read a    taken from the CONTROL writes leaving the top's node,
   held engine's job, whose beats  and takes up and reads nothing for a held engine; the
   then stood at the head of the   engine's job control no longer looks at the hold, so
   response FIFO                   it takes every beat issued before the hold
   The descriptor port closed      free job numbers in acceptance order, the stall on     long_job_open
   behind one long job (stall on   jobs outstanding, and jobs set aside when no number
   the span of job numbers)        is free
   A mesh_clk reset shorter than   the merge stages' input stays closed 5 eng_clk cycles  mesh_reset_pulse
   a cycle let a beat of an        after the fab reset releases, against 3, which covers
   aborted job out                 the engines' flush latency of 7 cycles from the
                                   assertion for any pulse width
   A fenced job read before the    the dispatcher keeps the last first record sent per    fence_mesh_reset
   jobs ahead of it completed      engine and whether that job is fenced with records
   after a mesh_clk reset          left, and a walk that restarts inside it waits for
                                   the release
   Ring writes during an eng_clk   each node passes a request on unanswered while its     ring_eng_reset,
   reset were acknowledged and     eng_clk side is in reset, as a busy node does, and     eng_reset
   lost                            performs a request taken before the reset once it
                                   leaves it
   ==============================  =====================================================  ===================


Each run fails on the RTL of f4bfaed:

::

   BENCH FAIL hold_engine: job tag 02 not completed within 1000 eng_clk
     cycles of its acceptance while CONTROL.hold is set on engine 5
   BENCH FAIL long_job_open: desc_ready low for 32 eng_clk cycles with a
     descriptor offered, 110 jobs outstanding (stall at 252)
   BENCH FAIL mesh_reset_pulse: completion tag 01: ABORT, but port A took
     32 of its bytes after the mesh_clk reset
   BENCH FAIL fence_mesh_reset: fenced job tag 0b: read issued before job
     tag 01, accepted earlier, completed
   BENCH FAIL ring_eng_reset: ring request 40000070: answer c0000080 while
     eng_rst_n was low, expected c0000070, the register's value, or the
     request back unanswered
   BENCH FAIL eng_reset: ring request 44100001: response c4100000,
     expected 44100001

The first mend of the hold left the engine's own check of the hold in
place. A hold written while reads of the engine's next job were out then
still stopped every engine, because the engine refused to start that job
and its beats beyond the six landing entries stood at the FIFO head. The
hold_engine run sets the hold on a busy engine in four rounds for that
reason, and fails on the RTL of commit 6505f59, which has that first mend:

::

   BENCH FAIL hold_engine: job tag 33 not completed within 1000 eng_clk
     cycles of its acceptance while CONTROL.hold is set on engine 6

eng_reset had taken the acknowledge of a write that the node then dropped
as the right outcome. It now expects the request back unanswered.

Sign-off allows twelve bench runs, and the bench had twelve, so each new
run is chained behind an existing one in the same simulation (``+then``),
which starts it from all three resets.

2. IR check at the slow corner
------------------------------

The project's check of the top's own cells divided the drop of a typical
corner analysis by 0.7 V, so its 2% stood at 14.0 mV, above the top's share
of 12.6 mV at 0.63 V in the specification's IR budget. On L20 it read VDD
1.87%, which is 13.1 mV. The sign-off configuration of both levels now sets
the power and drop analysis to SS, and the check takes 0.63 V as the rail
and fails on any power pin above it, which would show an analysis at
another supply. Its faulty cases show both failures:

::

   FAIL ir_cells alee_sge VDD: 3.02% (19.0 mV) at rebuffer200 (321.76,
     160.65) over 2 instance pins (limit 2.0% of 0.63 V, 12.6 mV)
   FAIL ir_cells alee_sge VDD: tests/cases/ir_rail_bad/VDD.voltage.csv:3:
     hold100 at 0.6880 V, above the 0.630 V rail; the analysis ran at
     another supply

On L20, rebuilt from commit f4bfaed, the analysis at SS gave the top's own
cells VDD 1.97% (12.4 mV) and VSS 1.88% (11.8 mV), both at write FIFO A's
memories in the north-west corner of the band. That analysis found no
partition run and so drew no partition current; the drop map showed the
whole corner about 11.5 mV down, cells at the die's north edge included.

3. Partition
------------

The partition was laid out from the mended RTL (layout P25). Its whole run
ended in SIGNOFF PASS with 27 checks, ``record`` being written rather than
compared:

::

   PASS  slack        36 of 36 items passed, 364 s
   PASS  ir           2 of 2 items passed, 848 s
   SIGNOFF PASS sge_engine: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

Setup slack is +35.7 ps at SS and hold +6.6 ps at FF (+74.5 and +9.0 on the
layout of R22), 35,716 synthesized cells, power 15.87 mW at SS and IR drop
0.61% of 0.63 V. The project's checks on the routed stage all pass: hold
buffers 2.19% of cell area, SLVT 1.1%, eng_clk insertion 171.0 ps and skew
8.4 ps, ring_clk 122.6 ps and 4.2 ps, utilization 59.5%, 8 chains shifting
after exactly their length, no control output unknown after reset, and
every shift waiver ending at a scan flop's D pin.

4. Top layouts
--------------

Layout L21, the flow of L20 on the mended RTL, stopped in detailed routing
with 60 violations, 53 of them M7 shorts and spacing faults at y = 126.6 to
129.7 um, over the north edge of u_engine_3 (x = 257 to 288 um) and
u_engine_5 (x = 380 to 388 um), beside the partitions' write B and chain
pins. The router's diagnosis:

::

   [WARNING DRT-9910] 60 violations are left after 6 rounds; this call
     does not close the route.
   Why: the count falls too slowly to reach 0. Cure: fewer wires over
     blocks (most over u_engine_3)

The global route had 72 gcell edges short of tracks against 26 on L20, at
the same two places. An incremental route of the routed database, with
wires allowed off the tracks, ended at the same 60. Extraction then refused
the layout (RCX-0577, 97 faults), so L21 has no timing. The buses that
cross the partitions on M6 and M7 come down to the spine at those places,
so layout L22 takes about a third of the M6 and M7 tracks away from the
global route in two boxes over the edge (x = 250 to 300 um and 372 to
400 um, y = 115 to 140 um), set in the routing stage because region
adjustments are not kept in the database.

On L22 the first detailed route reached 0 violations in 30 iterations and
the routed repair kept it clean (46 gcell edges short in the global route).
Its whole run passed every check it reached, among them slack (39 of 39),
equiv, rtl, LVS, mutants and gatesim, but failed one electrical item:

::

   FAIL  electrical   12 of 13 items passed, 1103 s
           fail port_buffers: 3 ports meet logic with no buffer or pad
           between: cpl_ready, desc_valid, pt_in_ctrl[0]

The routed repair had rebuilt the logic behind those ports and taken their
port buffers into gates. The run was stopped there. A scripted ECO on the
routed database (``flow/scripts/eco_port_buffers.tcl``, run by the make
target of the final stage) now buffers every input port that reaches a
cell other than a buffer, an inverter or a register, redraws the fill
and routes the touched nets anew. On L22 it buffered those three ports and
test_mode, moved cells by 5.8 um in all and left no router violation. With
a BUFx2 (layout L23) the buffer at cpl_ready took 47.6 ps and the flat
check failed:

::

   FAIL flat_timing alee_sge func slow: setup WNS -9.4 ps TNS -143.8 ps,
     hold WNS 32.1 ps TNS 0.0 ps (limit 0)

With a BUFx6f (layout L24) the flat check is back at +16.2 ps, as on L22.
L24 is the layout of the top's whole run.

.. table:: Top layouts of this run

   ======  ==============================  ==========  ======================================
   Layout  Change                          Route       Outcome
   ======  ==============================  ==========  ======================================
   L21     mended RTL, flow of L20         60 faults   no extraction, no timing
   L22     region adjustments at the edge  clean       electrical: 3 ports without a buffer
   L23     port buffer ECO, BUFx2          clean       flat func SS setup -9.4 ps
   L24     port buffer ECO, BUFx6f         clean       whole run (section 5)
   ======  ==============================  ==========  ======================================

5. Top whole run on L24
-----------------------

The whole run of the top (``-j 8``, with ``--record``) on layout L24, from
commit 51e6400, ended in:

::

   PASS  slack        39 of 39 items passed, 1223 s
   PASS  electrical   13 of 13 items passed, 1210 s
   PASS  rtl          6 of 6 items passed, 1140 s
   OPEN  ir           0 of 2 items passed, 1492 s
           fail drop/VDD: 5.1635 % (at most 2), 32.5 mV at u_engine_1
           fail drop/VSS: 4.8976 % (at most 2), 30.9 mV at u_engine_1
   PASS  drc          3 of 3 items passed, 4222 s
   PASS  sdc          25 of 25 items passed, 7915 s
   SIGNOFF OPEN alee_sge (not signed off): 27 passed; open: size, ir;
     not applicable: frozen, antenna, rebuilt, faults, record

The cell count is 99,015 against 54,000 (95,513 on L20). The rtl check,
open on L20 as a fault of the check, passes on L24, and its pending row
goes. Mutants: 28 of 30 and 19 of 20, with three survivors (verification
plan, section 6).

.. table:: Worst slack of the top in sign-off on L24 (ps)

   =====  ======  ======  ======  ======
   Mode   Check   SS      TT      FF
   =====  ======  ======  ======  ======
   func   setup   +18.0   +132.7  +189.9
   func   hold    +31.0   +23.7   +10.1
   shift  setup   +249.6  +447.6  +558.6
   shift  hold    +31.0   +23.7   +10.1
   =====  ======  ======  ======  ======


The project's checks on L24 pass but for two misses, both in
``signoff/pending``. The drop at the top's own cells reads VDD 1.97%
(12.4 mV) at write FIFO A's memories and VSS 2.0006% (12.603 mV) at a
filler in the channel between u_engine_3 and u_engine_5, at the height
where the sign-off analysis puts both partitions' whole currents at one
point each (x = 242.9 and 346.6 um, VSS 28.4 and 30.2 mV there). The
utilization is 54.1% against at most 54%. The others: hold buffers 7.29%
of cell area, SLVT 10.7%, eng_clk insertion 525.0 ps and skew 60.7 ps,
mesh_clk 516.7 and 43.0 ps, ring_clk 385.9 and 5.7 ps, 64 chains shifting
after exactly their length, no control output unknown after reset, every
shift waiver at a scan flop's D pin (433 pins), and flat timing met in both
modes (func SS +16.2 / +32.1 ps, FF +193.1 / +12.1 ps; shift SS +241.1 /
+32.1 ps, FF +554.8 / +7.3 ps, setup / hold).

.. table:: Before and after the repair, top

   ========================  ==============  ==============
   Figure                    L20 (R22)       L24 (R25)
   ========================  ==============  ==============
   cells (sign-off)          95,513          99,015
   registers (synthesis)     25,910          26,429
   func setup at SS          +9.4 ps         +18.0 ps
   hold at FF                +5.9 ps         +10.1 ps
   utilization               53.5%           54.1%
   own cells' drop           1.87% at TT     2.0006% at SS
   lockup latches            110             102
   ========================  ==============  ==============


Not run on L24: the hand-off views (``make handoff``) and a clean rebuild of
both levels from a fresh checkout with ``make signoff``.
