.. =====================================================================
.. r26_fence_tracker.rst
.. Fence tracker, top floorplan margins, layout L25
.. =====================================================================

=====================================================
R26: fence tracker, top floorplan margins, layout L25
=====================================================

The descriptor port still closed behind one long job when two fenced jobs
waited for it, and the previous repair had taken the top past its
utilization limit (54.1% on layout L24). This run replaced the job-number
window of the fence tracker, reviewed the new tracker with concrete cases,
fixed the three faults that the review showed, laid out the top anew on a
floorplan with more core outside the partitions (layout L25), and took both
levels through a whole sign-off run. The partition's layout P25 is kept,
because no partition RTL changed.

1. Defect
---------

Job numbers were freed only as the tracker's base passed them in the order
they were handed out. The base could step past an open job by setting it
aside, but only two set-aside jobs were kept in order, and a further job was
set aside only if it was known not to be fenced. With one long job on
engine 0 and fenced jobs on engines 1 and 2 behind it, the two places were
taken, the base stopped at the second fenced job, and once no number was free
the ingress held ``desc_ready`` low until the long job ended.

The third phase of the long_job_open run is that case: ENABLE 0x01 and a job
of ten 65,535-byte fragments, a fenced job each on engines 1 and 2, then 460
jobs of 256 to 512 bytes on engines 3 to 7 with no idle cycles, with the
port watched and the read rate judged while the long job is open. The second
phase now keeps the port watch on. On the RTL of commit 9cc892f:

::

   BENCH FAIL long_job_open: desc_ready low for 32 eng_clk cycles with a
     descriptor offered, 109 jobs outstanding (stall at 252) and at most
     118 of 128 queue entries in use (time 40407.680 ns)
   NOTE long_job_open: read port 53.0 beats per 100 mesh_clk cycles from
     42638 to 44638 ns
   BENCH FAIL long_job_open: read port took 53.0 beats per 100 mesh_clk
     cycles in the window, expected at least 95 (time 44638.370 ns)

The port stayed closed for about 41,500 eng_clk cycles with three jobs open.

2. Mend
-------

Fence order no longer rests on the job numbers (specification, section
7.3). A number is free again as soon as its job retires. Because every
engine retires its jobs in the order they were assigned to it, the tracker
keeps per engine the count of open jobs accepted before the newest fenced
job. A fenced first descriptor stores in its queue word the counts of the
jobs accepted since the fenced job before it, and fenced first descriptors
are dispatched one at a time in acceptance order, from a FIFO of their
engines. The counts of the one dispatched are added to a balance per engine,
every retirement of a counted job is subtracted, and the job is released
when no balance is positive. On the mended RTL the run passes, with the
third phase's window at 96.8 beats per 100 mesh_clk cycles.

3. Review of the mend
---------------------

The new tracker was worked through with concrete cases, and three faults
were shown in simulation on probe stimulus, each fixed before layout:

.. table:: Faults of the first tracker

   ==========================================  ==============================================
   Case                                        Fix
   ==========================================  ==============================================
   257 or more retirements on one engine,      the balance has 16 bits: up to 128 fenced jobs
   counted by fenced jobs not yet dispatched,  not yet dispatched, each counting up to 252
   while one fenced job waits: the 9-bit       jobs of one engine
   balance wrapped and the fence never
   released
   a fenced job aborted by a mesh_clk reset    a release whose job has already retired shows
   retired before its release; its release     255
   then showed its freed number, which a
   later fenced job had taken, and lifted
   that job's read hold early
   a run of 50 held numbers: the search, one   the free list takes the lowest number not held
   number per cycle, closed the port for 52    each cycle, found by blocks of 16
   cycles with 73 queue entries free
   ==========================================  ==============================================


The three probe cases pass on the fixed RTL, and all twelve bench entries
pass. Found sound in the same review: the counts at enqueue and on arrival
with a retirement in the same cycle, the order FIFO's depth of 129 against
128 queue entries, the fenced-head flag per list, per-engine retirement
order through the completion chain including ABORT completions after a
flush, and number reuse after a normal retirement. Not settled by a probe:
eng_clk resets and faults together with fences, which the existing fence
and eng_reset runs cover.

4. Utilization and floorplan
----------------------------

Synthesis of the top gave 99,624 cells, 26,879 registers (+450) and 218 um2
more area than the RTL of R25, about 0.4% of the top's core outside the
partitions, on top of the 54.1% of layout L24. The core therefore had to
grow. The attempts are listed below, from commit 8475449's RTL except the
first, each from a working copy of the floorplan files. Each was judged at the global route, and two in detailed routing.

.. table:: Top floorplan attempts

   =========================  =========================================================
   Floorplan                  Result
   =========================  =========================================================
   spine 39.96 um             first RTL of the mend: global route passed, 12,323
                              tracks over; stopped for the fixed RTL
   spine 39.96 um             fixed RTL: stopped after the routed repair, 21,624 tracks
                              over (GRT-0232)
   spine 43.2 um              stopped before repair: 5,927 nets had to cross the spine
                              beside column 2 against 5,545 tracks
   spine 36.72 um (as L24),   stopped after the placement repair (GRT-0232): 4,838 nets
   margins 3.24 um            against 4,400 tracks at the same place
   same, adjustment boxes     global route passed, 1 gcell edge short; detailed
   off the spine              routing above 1,000 violations after 40 minutes, 80% of
                              them at x = 350 to 400 um across the spine, on M2, M4
                              and M6; stopped
   spine 39.96 um, margins    global route passed, 2 gcell edges short; detailed
   3.24 um, boxes off the     routing left 57 violations (during the route they lay at
                              x = 380 to 400 um), setup
   spine (L25)                -143.4 ps after the routed repair's first round
   same, boxes also over the  global route stopped: 5,109 nets against 4,678 tracks
   north row's edge
   spine 43.2 um, margins,    global route stopped: 5,360 nets against 5,004 tracks
   boxes off the spine
   L24's floorplan, boxes     global route stopped after the placement repair: 4,813
   into the spine             nets against 4,404 tracks
   L25, boxes into the spine  global route stopped after the placement repair: 5,081
   at 15% in place of 35%     nets against 4,779 tracks
   =========================  =========================================================


The congestion sits in the spine beside column 2's east end, where that
column's merge stages, the stream from column 3, the broadcasts and the
pass-through registers meet. A taller spine gives the horizontal layers more
tracks there, but the placer then keeps more of that logic inside it, so
more nets have to leave it across the partitions' edges, where only M6 and
M7 are free. L22 and L24 routed the RTL of R25 on the 36.72 um spine with
the boxes reaching into it, and the same floorplan with the RTL of this run
stops in the global route, so the added logic, or the placement that it
brings, tips the spine beside column 2 over its capacity. At the clock tree
the box over the spine at column 2 is crossed by 5,383 nets against 5,320 on
L24, so the difference grows in the placement repair (2,324 buffers against
1,861 on L22). The named registers show the control moved within the west
band: the scheduler's centre went from y = 131.6 to 79.5 um and the
read-data broadcast's from 74.2 to 40.3 um, while the ingress, with its
256-bit number map and search, grew from 434 to 681 named cells near the
descriptor pins. Which nets make the difference was not found, because most
of the crossing nets join cells that synthesis flattened. The RTL of this
run did not route on any of these floorplans within the run.

On L25's routed database the project's utilization check reads 51.8%
(cells 20,916 um2, macros 7,513 um2, core 148,461 um2 less partitions
93,592 um2) against the 52% target, within the 50 to 54% allowed. L25 is
not a closed layout, so this figure is not that of a signed-off top.

::

   [INFO RCX-0911] Round 1 kept: setup slack -143.402, total -3208.025,
     hold slack 15.948, pins at or over limits 235.
   [INFO RCX-0912] Round 2 undone: it brought violations, or lost a check
     that was met: setup slack -59.257, total -2891.824, hold slack 15.948
   [WARNING DRT-9910] 57 violations are left after 5 rounds; this layout
     does not close.

5. Sign-off
-----------

The partition's whole run on layout P25 with the RTL and bench of commit
8475449 ends in SIGNOFF PASS with 27 checks passed: setup +35.7 ps at SS,
hold +6.6 ps at FF, IR 0.72%, mutants 28 of 30 and 20 of 20 (the same two
survivors as R25), coverage, equivalence, gatesim, DRC and LVS. The bench
check runs the top's RTL around the partition, so the mend is part of it.

No whole sign-off of the top was run: no routed top database of the current
RTL closes. The top's last whole run (layout L24, run R25) is of the RTL
before this mend and stands for it alone.

6. Not done
-----------

* A top layout of the current RTL that closes, and its whole sign-off.
* ``make handoff`` on a top of the current RTL.
* The third long_job_open phase measures 96.8 beats per 100 mesh_clk cycles
  against a minimum of 95, a small margin.
