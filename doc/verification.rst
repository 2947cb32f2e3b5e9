.. =====================================================================
.. verification.rst
.. Alee-SGE testbench, reference model and runs
.. =====================================================================

=========================
Alee-SGE verification
=========================

1. Testbench
============

The block is verified at its ports by one self-checking testbench,
``alee_sge_tb``, written from the interface description and the reference
model alone. The design stands once in it as ``dut``, with no parameter
override and no reference to its internals. The testbench drives eng_clk at
0.943 ns, mesh_clk at 1.0 ns and ring_clk at 4.0 ns from unrelated phases,
holds scan_clk low and keeps test_mode and scan_en at 0. Every input is
driven 100 ps after the clock edge of its domain, and every output is sampled
at the edge.

The testbench models the block's surroundings as listed below.

.. table:: Models around the design

   ===================  ==========  =================================================
   Model                Clock       Function
   ===================  ==========  =================================================
   descriptor driver    eng_clk     offers the descriptors of the case back to back
   completion sink      eng_clk     takes completions, with ``cpl_ready`` throttled
                                    in the fault_single, fault_double, fence and
                                    mesh_reset runs
   fabric               mesh_clk    accepts reads with fixed or random
                                    ``fr_req_ready``, answers in order after a set
                                    latency in mesh_clk cycles, faults every read
                                    of an armed beat, drops its outstanding reads
                                    on mesh_rst_n
   write sinks A and B  mesh_clk    take beats with random ``wa_ready`` and
                                    ``wb_ready`` and check every byte written
   ring master          ring_clk    one request at a time, waits for its response
   pass-through         mesh_clk    drives random words every cycle
   ===================  ==========  =================================================

The source memory is a hash of the byte address and a seed of the case, so
the fabric needs no image and each byte written can be checked on its own.

2. Reference model and cases
============================

The reference model computes CRC32C, the destination images and every
completion, including faults at any beat, resumes with the combine of the
saved residue, second faults and fences. Its self-tests hold the CRC32C check
value of ``123456789`` (0xE3069283), the four 32-byte patterns of the iSCSI
specification (RFC 3720, appendix B.4) and the combine identity, and are run
with ``python3 -m unittest discover -s model``.

A generator turns each run into a case file of commands under tests/cases,
which the testbench loads with ``$readmemh`` from the plusarg ``+test=NAME``
(or ``+case=FILE``). The files are regenerated with
``python3 model/gen_cases.py``. Each command is a 320-bit word, with its
operation in bits 7:0, an argument in bits 63:8 and data in bits 319:64.

.. table:: Case file operations

   ====  =======  ==============================================================
   Code  Name     Action
   ====  =======  ==============================================================
   0     END      wait for every job, run the final checks, end the run
   1     SET      fabric latency, ready percentages of each port, source seed
   2     JOB      the next job's expected completion, start offset, length, and
                  whether it must run normally across a mesh_clk reset
   3     DESC     queue one descriptor of the job
   4     WAIT     for every job, for a tag, for cycles, for a number of read
                  responses, or for cycles in which no completion may come
   5     ARM      fault every read of one beat address from now on
   6     RESET    pulse one domain's reset after the descriptor queue drains
   7     RING     send a ring request and compare its response
   8     MEASURE  open the read rate window, or mark a job for the engine rate
   9     STALL    the next descriptor must not be accepted for a number of cycles
   10    DISARM   stop faulting a beat, as software does once it has handled the
                  fault, before it resumes the job
   20    PULSE    pulse mesh_rst_n for less than a mesh_clk period between two
                  edges, at an offset after the edge or where no clock rises
   21    RETRY    send a ring request again while it comes back unanswered, and
                  compare the answer, optionally in an eng_clk reset that is
                  asserted a number of eng_clk cycles before the request and
                  released a number of ring_clk cycles after it
   ====  =======  ==============================================================

3. Checks
=========

Each byte written on either port is compared with the source byte that the
job's fragments place at that destination offset. A beat must lie inside the
destination range of a job still open, each job's beats must rise in address
on each port, and a beat with no strobe is allowed only as many times as jobs
ended with FAULT or ABORT or were lost to an eng_clk reset. Each completion is
compared with the model. Before a completion is taken, the job's bytes up to
its end (OK) or up to the fault (FAULT) must all have been taken on both
ports, without a gap.

Each job's read requests must follow its beats exactly, fragment by fragment
and each beat once. After a mesh_clk reset, the reads of a job may start again
at the first beat of one of its fragments. That fragment lies at most three past
the one holding the tenth read after the last read seen, because the top
rewinds to the first record not yet sent, holds up to three records in its
read scheduler, and can lose up to ten issued reads in the request crossing. An OK completion must follow the last read of the job,
and no read of the job may follow an OK or a FAULT completion. A beat that
is armed must have faulted at least once before it is disarmed, and no beat
may be left armed at the end. A job that ends with ABORT after a mesh_clk
reset must not have had any byte taken on either port since that reset, because
an aborted job writes only its empty end beats. Where only one engine
is enabled, the engine of each job is known, and its completions must leave in
the order of acceptance. A fenced job's first read request and first write
beat must both come after every job accepted before it has completed, or has
had all its bytes taken on both ports. The second case covers a completion
that waits for ``cpl_ready`` after its engine has released the fence. Every ``valid`` must hold
with a stable payload until its transfer or a reset of its domain, the fabric never sees more than 128
reads outstanding, and ``fr_rsp_ready`` must be high whenever a response is
offered out of reset. In the cycle after a reset has been seen at a clock
edge, ``desc_ready``, ``cpl_valid``, ``fr_req_valid``, ``fr_rsp_ready``,
``wa_valid``, ``wb_valid`` and ``ring_out_valid`` of that domain must be low,
and ``pt_out_ctrl`` must be zero. ``pt_out_data`` and ``pt_out_ctrl`` must
equal the inputs of two mesh_clk cycles earlier at every other time. The
logic leaves reset two cycles after ``eng_rst_n`` rises, so ``desc_ready``
must also stay low up to the third eng_clk edge after the release. While two
jobs measured for interleave both have bytes left to write on a port, no more
than four beats of one may pass in a row, and at least 48 such beats must be
seen on each port.

A mesh_rst_n pulse that falls between two mesh_clk edges is a reset as well,
although no edge of the testbench sees it. The fabric drops its reads and
lowers its readies at the pulse, and every job open at the pulse is held to
the abort rule above. The RETRY operation sends a request again when it comes
back unchanged from a node that exists, as it does from a busy node. Every
answer must carry the register's value, which for a write acknowledge is the
value after the write. A write answered in an eng_clk reset must therefore
read back with its value once the reset is released.

A check that fails prints ``BENCH FAIL`` with the run, the time, the value seen
and the value expected, and calls ``$error``. A run ends with ``BENCH PASS``
only when every job has completed and every check has held. A watchdog fails
the run after 20,000 eng_clk cycles without progress, or at 400 us. An empty
write beat does not count as progress, so an engine that repeats job ends
is caught.

4. Runs
=======

The runs are listed below with the review findings that they cover. R1 to R17
are the findings of the plan review, and C1 to C5 the cases of the second
review. The fabric latency is 100 mesh_clk cycles in the runs that measure a
rate.

.. table:: Runs

   ==================  ==============================================================  ===============
   Run                 Coverage                                                        Findings
   ==================  ==============================================================  ===============
   workload            130 jobs of one to four fragments, lengths in multiples of 32   R1, R11
                       bytes at non-zero offsets on both sides, full read rate,
                       fields of non-first descriptors filled with noise
   engine              one engine, jobs of 192 fragments of 64, 65 and 100 bytes and   R2, R5, R17, C5
                       of 68 bytes at offset 29
   long_job_first      a job of four 4 KB fragments ahead of 150 short jobs            R3
   fault_single        faults on the first, a middle and the last beat, each resumed;  C2
                       on engine 0 alone, a fault on a job's last beat with the next
                       job's beats close behind
   fault_double        a resumed job faulting again on its first, a middle and its     R8
                       last beat, then resumed again
   fence               a fenced job behind a faulting job, and the fenced resume; a    R7, C1, C4
                       fenced job of 80 beats beside a long job; a fenced job behind
                       a job queued behind a long job, steered by ENABLE and by
                       assignment; on each engine, fenced jobs walked into both
                       read slots while the job ahead still reads; 296 jobs, so
                       that fenced jobs follow reused job numbers
   write_backpressure  port B taking 25% of cycles; a fault and a fenced job while     R4, C3
                       port B is stalled, with no completion allowed; 32 short
                       jobs over all engines with port B, then port A, taking
                       10% of cycles, so that later jobs wait on their marks; two
                       jobs side by side on engines 6 and 7 of merge column 3
                       with both ports taking 25%, their beats interleaved
   eng_reset           eng_rst_n alone with about 100 reads outstanding, a descriptor  R6
                       in the first cycle after release, lost jobs, no stale data,
                       ENABLE back at its reset value; a second reset whose release
                       meets a CONTROL write to engine 0, which must be dropped
   mesh_reset          mesh_rst_n alone with reads outstanding, a descriptor in the    R6
                       first cycle after release, ABORT or normal end for jobs in
                       flight, normal end for jobs that had no read; a second
                       reset of one cycle with 48 short jobs on all engines and
                       both write ports taking 3% of cycles; a third of one cycle
                       with ``cpl_ready`` low, while every engine holds finished
                       jobs that wait for a completion credit
   ring_reset          ring_rst_n alone with a ring request outstanding and traffic    R9
                       running, a ring request in the first cycle after release,
                       configuration and traffic unchanged
   ring_registers      every register of every node, absent registers and nodes,       R9
                       ENABLE steering and stalling, CONTROL.hold, a fault and its
                       resume on each engine with FAULTS and JOBS_DONE
   fault_spread        16 faulting jobs in a burst while port B takes nothing, so      R8, C2
                       that the least-loaded choice gives each engine two, checked
                       in FAULTS and JOBS_DONE of every node; each engine saves two
                       contexts, and the 16 resumes run on other engines than the
                       ones that saved them
   mesh_reset_pulse    twenty mesh_rst_n pulses of 189 ps between two mesh_clk         R6
                       edges, stepped from 110 to 740 ps after the edge, while two
                       jobs of 2,000 to 4,000 bytes write on both ports, the last
                       pulse placed where no clock has a rising edge; runs after
                       mesh_reset
   ring_eng_reset      a ring write of ENABLE at node 0 and of CONTROL at an           R9
                       engine's node, and a read of each, 20 to 200 eng_clk cycles
                       into an eng_clk reset held 60 ring_clk cycles after the
                       request, every write read back after the release, writes
                       and reads together covering every engine's node; runs
                       after eng_reset
   hold_engine         CONTROL.hold on engine 5 and then on engine 0, one job steered
                       to the held engine by ENABLE and fourteen jobs of 100 to 600
                       bytes on the other seven, each with a completion bound, the
                       held job completing once the hold is cleared; then four
                       rounds on a busy engine (3, 6, 1, 4), each steering a
                       6,000-byte job and two of 400 bytes to it and setting the
                       hold 150, 250, 275 or 300 eng_clk cycles later, from the
                       long job's reads to after the short jobs' reads, with the
                       same fourteen bounded jobs elsewhere and every held job
                       completing after the clear; runs after ring_registers
   long_job_open       one job of ten 65,535-byte fragments on engine 0 and 560 jobs
                       of 256 to 512 bytes on engines 1 to 7, the descriptor port
                       watched and the read rate judged while the long job is open,
                       which an eng_clk reset ends; then a job of four 65,535-byte
                       fragments on engine 0 with a fenced job behind it, a job of
                       65,535 bytes on engine 1 alone and 771 jobs of 256 to 512
                       bytes, ten of them fenced and accepted once more than 255
                       jobs have followed the engine 1 job while the three older
                       jobs are open, every fenced job checked against each job
                       accepted before it; then a job of ten 65,535-byte fragments
                       on engine 0, a fenced job of 64 to 512 bytes on engine 1 and
                       another on engine 2, both waiting for it, and 460 jobs of
                       256 to 512 bytes on engines 3 to 7 with no idle cycles, the
                       read rate judged while the long job is open; the descriptor
                       port is watched in all three phases; runs after
                       long_job_first
   fence_mesh_reset    a fenced job of six fragments on the free engine 7 behind ten
                       open jobs, with a mesh_clk reset before its release; ten
                       bursts of random jobs, about a third of them fenced, each
                       followed by a mesh_clk reset of 3 to 40 cycles; runs after
                       fence
   read_rate_subsets   ENABLE at 0xDF, then 0xE7, then 0x1F, each with a stream of     R1, R11
                       unfenced one-fragment jobs of 256 to 512 bytes back to back
                       and every port ready, each job with one offset of 0 to 30 at
                       the source and both destinations; in every stream the read
                       port must take at least 99 beats per 100 mesh_clk cycles;
                       runs after engine
   ==================  ==============================================================  ===============

The pass-through check runs in every run. Findings R10 and R12 to R16 concern
timing, floorplan and power, and no simulation covers them.

The last six runs each follow another run in the same simulation, named by
``+then=NAME``, because the sign-off takes at most twelve runs. The second
case starts from all three resets and the testbench's default settings.

In hold_engine each of the fourteen jobs must complete within 1,000 eng_clk
cycles of its acceptance (SET 7). Their 280 beats at most pass the read port
in 297 eng_clk cycles, and the reservation loop, the engine and the write and
completion paths add about 150, so the bound is about twice the 450 cycles
expected. The same jobs took 287 to 446 cycles with no engine held. The held
engine's JOBS_DONE must read 0 until its hold is cleared and 1 after.

In long_job_open ``desc_ready`` must not stay low for 32 eng_clk cycles while
a descriptor is offered, an engine is enabled, fewer than 252 jobs are
outstanding and at most 120 descriptors of jobs not yet completed have been
accepted (SET 8). Every queue entry holds such a descriptor, so the queue then
has room, and the margin of 8 entries covers the ingress register and the
registered ready. The read port must take at least 95 beats per 100 mesh_clk
cycles in a window of 2,000 cycles that opens 4,000 cycles after the first
response, with the long job still open. The port's rate is 100, the same
traffic gives 99.9 in windows that close before 252 jobs can have been
accepted behind the long job, and one engine alone takes at most 53 at 16
bytes per eng_clk cycle. An eng_clk reset ends that first phase once the
window has closed. The third phase's window of 2,000 cycles opens 5,000
cycles after the long job's first response, once more than 256 jobs have been
accepted behind it, and must reach 99 (as in read_rate_subsets), because the
six busy engines fold far more than the port delivers. It read 100.0 in run
R28, and so did each window of read_rate_subsets.

In fence_mesh_reset the fence check holds across the resets. An earlier job
that a reset may have aborted, and that has written nothing since, may already
have retired while its ABORT completion waits in the completion FIFO. Its
check stays open while completions leave, until 8 eng_clk cycles pass without
one, and the job must then have completed without writing a byte. An earlier
job that has run whole since the reset counts as completed once its bytes are
out.

In read_rate_subsets the enabled engines fold far more than the read port
delivers, and the port must take a beat in every mesh_clk cycle. Each window
of 2,000 cycles opens 1,000 cycles after the first response of its stream.
It counts the responses of 1,999 cycles, which gives 99.95 for a port that
takes a beat in every cycle, and the minimum is the whole percent below that
(99). Each stream holds enough beats to keep such a port reading for 500
cycles after its window closes.

5. Figures
==========

The workload run prints ``FIGURE read_beats_pct``, the read responses taken
per 100 mesh_clk cycles in a window of 2,000 cycles that opens 400 cycles after
the first response. It also prints the window's start and end times
(``steady_start_ns``, ``steady_end_ns``), which bound the activity used for
power. The long_job_first run prints ``long_job_read_beats_pct`` over 1,000
cycles in the same way. The engine run prints ``engine_bytes_per_cycle``, the
bytes taken on port A per eng_clk cycle between the points where a job has
written a quarter and three quarters of its bytes, as the lowest of its four
jobs. It is measured at the STAGE_DEPTH of the design as built, because the
testbench overrides no parameter. The testbench reports the figures and does
not judge them.

6. Limits
=========

The testbench cannot tell from the ports whether a read was issued for a job
at a mesh_clk reset, so a job in flight at that reset may end either with
ABORT or normally with every byte correct. Only jobs placed so far behind on
one engine that no read can have been issued must end normally. A write beat
of a job lost to an eng_clk reset is accepted for 16 mesh_clk cycles after the
reset, and one more beat per port after that. A ring request in the first
cycle after a ring_clk reset may go unanswered, because the ring master sends
no word until three ring_clk cycles after ring_rst_n rises (Alee-SGE interface
description, section 5). The engine that takes a job is not visible at the
ports, so the completion order of one engine is checked only while a single
engine is enabled. The order of beats of different jobs on a port is free, and
the bench checks the merge weights only in write_backpressure, for the two
engines of column 3. There a fair column gives runs of up to three beats of
one job, and a column that always favours engine 6 reached runs of five, so
the bound of four leaves one beat of margin on each side and may miss such a
column under another random seed. read_rate_subsets and the third phase of
long_job_open check that the merge weights keep the read port's rate with
engines left out or idle. The weights of the completion and save chains are
not checked.

A ring write that reaches an engine node in the first eng_clk cycle after
the release of ``eng_rst_n`` comes back unanswered, and the register keeps
its reset value, as the interface description gives it. eng_reset checks
this one case, because it shows whether the node leaves reset on time.

Three top-level mutants of the sign-off draw survive. The first holds the
start flag of write FIFO A's address counter at 1 for engine 3
(``sge_write_address``), and no bench run tells it apart, because every
engine's first beat after a reset takes its address from the start FIFO.
The second loads the second entry of column 1's save chain stage on every
cycle (``sge_ctl_chain_stage``). It changes a result only if that stage holds
two saves with its output stalled for two cycles in a row, which needs eight
saves east of column 0 at once. Only six engines lie east of it, each with
one save credit that returns once its save is written in the fault store, so
the state is not reached. No bench run reached it, nor two million random
cycles of the save chain alone against a model of the fault store and its
credits, in which the mutant showed within about 1,000 cycles once the
credits returned early. A formal proof of the chain did not finish in
20 minutes, so the second survivor is argued, not proved, equivalent. The
third holds bit 0 of write path A's merge input settle counter at 1
(``sge_gray_settle``), which opens the input after four eng_clk cycles
instead of five. Four cycles already cover the engines' flush latency when
every copy of the fab reset asserts at the same edge, as it does in a
simulation without delays; the fifth covers a copy that sees the assertion
one edge later than the others, which no bench run can produce, so this
survivor stays.

Two mutants of the partition's draw survive on the RTL of the repair and
have not yet been given a sharper run. One leaves the first stage of the
engine's eng_clk reset synchronizer unreset, which can release the engine's
logic one cycle earlier. The other merges
packer lanes beyond the end of a beat's valid bytes, whose contents the
write strobes may hide.
