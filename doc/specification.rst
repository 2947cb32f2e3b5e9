.. =====================================================================
.. specification.rst
.. Alee-SGE block specification
.. =====================================================================

============================
Alee-SGE block specification
============================

1. Design
=========

Alee-SGE is the scatter-gather CRC and dual-cast engine of the data-movement
accelerator. Software submits jobs as decoded 256-bit descriptors. A job is a
chain of descriptors with one 8-bit tag, each naming a source fragment, and
its first descriptor also names the start of destination A and destination B.
The block reads every source byte once over the fabric read port, folds
CRC32C over the job's byte stream, writes the stream to both destinations
over two write ports, and reports the job on the completion port after its
last byte has left both write ports.

The top level (``alee_sge``) holds the ports, a 128-entry descriptor queue,
the read scheduler, the crossing FIFOs to mesh_clk, the write merge, the fault
store and the pass-through bus. Eight identical engine partitions
(``sge_engine``, ``u_engine_0`` to ``u_engine_7``) do the byte work. A job runs
on one engine, chosen when its first descriptor is accepted. The top walks
each engine's descriptor list ahead of the engine and requests the source
beats against reserved space in the response FIFO, so the engines never
request reads themselves.

An engine packs the misaligned fragments into one dense byte stream, folds 16
bytes per eng_clk cycle and realigns the stream twice, once per destination
byte offset. A beat that returns with a page fault stops the job at that
beat. The engine writes every earlier byte, saves its context to the fault
store under the job's tag and reports FAULT. Software resubmits the rest of the
job with the resume flag, and the engine combines the saved residue with the
CRC of the remaining bytes. A fenced job reads nothing until every job
accepted before it has completed.

A 544-bit pass-through bus crosses the block from south to north through
exactly two mesh_clk register stages, and a register ring on ring_clk runs
through a node at the top and one in every engine.

The main figures are listed below.

.. table:: Main figures

   ====================  ====================================  ============================================
   Figure                Value                                 Basis
   ====================  ====================================  ============================================
   Read port             1 beat (32 bytes) per mesh_clk cycle  32 GB/s, 0.943 beats per eng_clk cycle
   Write ports A and B   1 beat per mesh_clk cycle each        every read beat written to both destinations
   Engine fold rate      16 bytes per eng_clk cycle            16.96 GB/s per engine
   Engines               8                                     one job at a time each
   Descriptor queue      128 entries                           two 64x256 SRAM banks
   Reads outstanding     128 at most                           one response FIFO entry reserved per read
   Tags, fault contexts  256                                   one 128-bit context per tag
   Job numbers           8 bits                                fence order, at most 255 jobs outstanding
   ====================  ====================================  ============================================


The ports, formats and protocols seen at the block's and the partition's
ports are given in the *Alee-SGE interface description*, which this document
does not repeat. Formats are cited below by that document's section numbers.

2. Units and pipelines
======================

2.1 Units
---------

The units of both levels are listed below, hardest first within each level.
Every unit is its own module, and SRAMs, clock muxes and synchronizers sit
behind wrappers.

.. table:: Units

   ==========  =========================  =================  =======================================================================
   Level       Unit                       Clock              Function
   ==========  =========================  =================  =======================================================================
   sge_engine  source packer              eng_clk            landing buffer (LANDING_DEPTH raw beats with their fault bit), rotate
                                                             into dense 32-byte entries, gather buffer of STAGE_DEPTH entries
   sge_engine  CRC fold and combine       eng_clk            16-byte fold with byte mask, x^(8L) tracking, two-cycle combine
   sge_engine  destination realigner (2)  eng_clk            rotate by the destination offset, output buffer of STAGE_DEPTH beats,
                                                             write register with byte lanes and end-of-job mark
   sge_engine  job control                eng_clk            descriptor slots, beat accounting, fault stop and discard, context save
                                                             and load, completion queue, flush, CONTROL.hold
   sge_engine  ring node                  ring_clk           ring register, handshake into the eng_clk registers
   alee_sge    descriptor queue           eng_clk            ingress register, two SRAM banks, per-engine linked lists, free list,
                                                             skip bits, job assignment
   alee_sge    read scheduler             eng_clk            per-engine walk, round robin, reservations, READ_CAP, owner queue,
                                                             fence stop, fault skip, flush rewind
   alee_sge    read request and response  eng_clk, mesh_clk  request FIFO (flops), fr_req register, response FIFO (four 128x64
                                                             regfiles), outstanding-read count and drain
   alee_sge    read-data broadcast        eng_clk            two register stages east along the spine, per-engine credits
   alee_sge    dispatcher                 eng_clk            descriptor records and context loads, same two register stages
   alee_sge    fence tracker              eng_clk            job numbers, 256-bit retired map, oldest-unretired pointer
   alee_sge    fault store                eng_clk            save chain with credits, 256x128 SRAM, load for resumes
   alee_sge    write path (2)             eng_clk, mesh_clk  merge chain, write FIFO (four 64x64 regfiles) with side FIFO, port
                                                             register, marks-sent counters back to eng_clk
   alee_sge    completion                 eng_clk            completion chain with credits, completion FIFO, cpl port
   alee_sge    pass-through               mesh_clk           544 bits, two register stages in the spine
   alee_sge    ring node, clocks, resets  all                top ring node, clock muxes, reset synchronizers
   ==========  =========================  =================  =======================================================================


2.2 Parameters
--------------

The sizing parameters are listed below. STAGE_DEPTH is the only one that may
change, within its range, and it is set after the first synthesis to bring the
partition nearest 26,000 cells. The engine must hold its rate at every value
in the range.

.. table:: Parameters

   =============  =================  ======================================================================
   Name           Value              Sets
   =============  =================  ======================================================================
   STAGE_DEPTH    3 to 6, default 4  gather buffer entries and output buffer beats per destination
   LANDING_DEPTH  6                  landing buffer beats, and the engine's read-data credits (section 3.1)
   DSP_SLOTS      4                  descriptor records an engine holds, and its descriptor credits
   CPL_CREDITS    2                  completion records in flight from one engine to the top
   QUEUE_ENTRIES  128                descriptor queue entries
   RSP_ENTRIES    128                response FIFO entries, and the reservation limit
   WR_ENTRIES     64                 write FIFO entries per destination
   READ_CAP       120                reads in flight for one engine (section 3.2)
   =============  =================  ======================================================================


2.3 Engine pipeline
-------------------

Read beats reach an engine in the order of its descriptor records. The
engine's stages are listed below. Each stage is one eng_clk cycle unless
stated.

.. table:: Engine pipeline

   =====  ===================  =============================================================================
   Stage  Register             Work
   =====  ===================  =============================================================================
   1      rdb input register   beat and fault bit from the broadcast
   2      landing buffer       LANDING_DEPTH raw beats, one credit returned per beat popped
   3      source packer        rotates the beat by (dense_pos - first_lane) mod 32 into a current and a next
                               dense register with byte enables, one raw beat per cycle, no bubble at
                               fragment boundaries
   4      gather buffer        STAGE_DEPTH dense 32-byte entries, the partial entry pushed at job end
   5      fold window          16 dense bytes and their mask per cycle
   6      fold and realigners  CRC fold of 16 bytes, and in parallel each realigner rotates the window by
                               (dst_pos mod 32) into a current and a next 32-byte beat
   7      output buffers       STAGE_DEPTH beats per destination
   8      write registers      wra_* and wrb_*, valid until the top's ready
   =====  ===================  =============================================================================


The window select (two 32-byte entries, a byte shift of up to 31 and the
merge) and the masked 16-byte fold are the longest logic, one cycle each. A
realigner holds its last full beat until it knows whether the job has more
bytes, so an OK job's last data beat carries the end-of-job mark and needs no
empty beat.

The CRC register starts at 0xFFFFFFFF for a new job and at zero for a
resume. A partial final window is folded right-aligned from zero and the
state is multiplied by x^(8n) (n = 0 to 15, a constant table) in a few cycles
at the job's end only. A resumed job tracks T = x^(8L) mod P while it folds
(a fixed x^128 map per full window, the table for the partial one), and at its
end combines in exactly two cycles: the 32x32 carry-less multiply of the
residue by T is registered, then the reduction, the xor with the fold and the
select are registered. The fold does not advance during those two cycles.

2.4 Top pipelines
-----------------

*Descriptor queue.* The ingress register takes one descriptor per cycle. Entry
``i`` lives in bank ``i[0]``, row ``i[6:1]``, and the top's own fields (engine,
job number) are kept in the reserved bits 255:172 of the SRAM word. Each
engine has a linked list in flops with three pointers: head (next to
dispatch), walk (next for the scheduler) and tail. Free entries are kept in a
FIFO of indices, and an entry is freed when its record has been dispatched.
Each bank serves one access per cycle, granted to the dispatcher, then the
scheduler, then the enqueue. The loser waits a cycle.

*Read scheduler.* The scheduler walks each engine's list and issues at most
one request per eng_clk cycle, in round robin among the engines that have
work. Each request takes one of the 128 reservations, which is returned when
its beat leaves the response FIFO, and an engine may hold at most READ_CAP of
them. The owner queue (128 entries of engine numbers, in request order) tells
the broadcast which engine each response belongs to.

*Read-data broadcast.* The response FIFO head goes to its owner engine when
that engine has a landing credit. The beat runs east along the spine through
two registers (the first at the band, the second mid-spine), so every engine
sees it after the same latency.

*Dispatcher.* A descriptor record leaves only after the scheduler has walked
its descriptor and while the engine has a descriptor credit. Records use the
same two register stages as the read data. A resume's first record waits for
its context (section 7.7).

*Write path.* Each destination has a merge chain along the spine. The stage
at each column joins the north engine, the south engine and the stream from
the east, in round robin weighted by the number of engines behind each input,
so every spine segment carries one stream per destination. The chain feeds a
64-entry write FIFO (four 64x64 regfiles for the data, a side FIFO in flops
for the beat address, first and final lanes, empty, last and engine number),
then the mesh_clk port register. A per-engine gray counter of marks sent is
synchronized back to eng_clk and gives the ``wra_done`` and ``wrb_done``
pulses.

*Register ring.* The ring runs from ``ring_in`` through the top's node and
engines 0 to 7 to ``ring_out``, one ring_clk register per node. The addressed
node captures a request and passes it into eng_clk by a toggle handshake with
two-flop synchronizers both ways. The response data waits in an eng_clk
register, which the ring side reads once it has seen the acknowledge toggle.
The registers themselves live in eng_clk. An engine whose CONTROL.hold is set
starts no new job, and the jobs assigned to it wait.

*Pass-through.* The 544-bit bus passes through two mesh_clk register stages
in the spine. Both control stages reset to zero on mesh_rst_n, and the data
stages have no reset.

*Completion.* Completion records travel a chain like the write merge, with
CPL_CREDITS per engine. The job is retired in the fence tracker when its
record is taken from the chain, and the record then waits in the completion
FIFO for the cpl port.

3. Rates and margins
====================

3.1 Engine read rate and landing depth
--------------------------------------

An engine folds 16 bytes per cycle, so a fragment of ``n`` bytes takes
``n/16`` cycles and needs ``ceil((o + n)/32)`` beats, where ``o`` is its
source offset. The beat rate that an engine needs to hold its fold rate on
back-to-back fragments is listed below. The read port gives at most one beat
per mesh_clk cycle, which is 1.0/1.06 = 0.943 beats per eng_clk cycle.

.. table:: Beat rate needed by one engine

   =====  ======  =====  ===========  ===============  ===============
   Bytes  Offset  Beats  Fold cycles  Beats per cycle  Bytes per cycle
   =====  ======  =====  ===========  ===============  ===============
   64     0       2      4.00         0.500            16.0
   64     31      3      4.00         0.750            16.0
   65     31      3      4.06         0.738            16.0
   66     31      4      4.12         0.970            15.6
   67     30      4      4.19         0.955            15.8
   68     29      4      4.25         0.941            16.0
   100    29      5      6.25         0.800            16.0
   4096   31      129    256.00       0.504            16.0
   =====  ======  =====  ===========  ===============  ===============


The landing buffer and the credit loop are sized for 0.943 beats per cycle,
the most that the port can deliver. The credit loop, from the top's decision
to send a beat until the freed entry's credit can be used again, is given
below.

.. table:: Read-data credit loop

   =====  =============================================================================
   Cycle  Step
   =====  =============================================================================
   0      the top sends: credit count above zero, head popped into broadcast register 1
   1      mid-spine broadcast register
   2      partition input register (rdb_*)
   3      landing buffer write
   4      earliest pop by the packer, rdb_credit register set
   5      top credit input register
   6      credit count updated, usable for the next decision
   =====  =============================================================================


A loop of L cycles at rate r needs r x L credits: 0.943 x 5 = 4.7 for the
five-cycle loop and 0.943 x 6 = 5.7 for the six-cycle loop, so
LANDING_DEPTH = 6 covers both. The gather buffer then decouples the raw beats
from the fold. The packer writes up to 32 bytes per cycle and the window takes
16, so a full entry leaves every second cycle, and at STAGE_DEPTH 3 one entry
fills while one drains and one feeds the window.

Fragments of 66 bytes at offset 31 and of 67 bytes at offsets 30 and 31 need
0.955 to 0.970 beats per cycle, more than the read port delivers. Back to
back, one engine reaches 15.6 and 15.8 bytes per cycle on them, bounded by the
port and not by the engine. Every other fragment of 64 bytes or more needs at
most 0.943 and is folded at 16 bytes per cycle. The engine run uses 64-, 65-
and 100-byte fragments and 68-byte fragments at offset 29 (0.941 beats per
cycle, the highest rate that the port supplies).

3.2 Reads in flight
-------------------

A reservation is held from the request until its beat leaves the response
FIFO. The loop is estimated below, in mesh_clk cycles, from the crossing
depths and the regfile read.

.. table:: Reservation loop (estimate)

   =================================================  ===============
   Step                                               mesh_clk cycles
   =================================================  ===============
   request register and request FIFO write (eng_clk)  1
   request FIFO pointer synchronization and read      3
   fr_req port register                               1
   fabric latency                                     100
   fr_rsp register and response FIFO write            2
   write pointer synchronization into eng_clk         2
   regfile read and show-ahead register, pop          3
   total                                              about 112
   =================================================  ===============


At one beat per mesh_clk cycle, about 112 reads must be in flight. The 128
reservations allow 128/112 = 1.14 beats per cycle, a 14% margin on the port
rate. READ_CAP = 120 lets one engine alone reach the full port rate
(120/112 = 1.07) and leaves 8 reservations for the others. With the earlier
cap of 96, one engine would have been held to 96/112 = 0.86 beats per mesh_clk
cycle.

The response FIFO never overflows because a read is issued only against a
free reservation. The fabric therefore never waits for ``fr_rsp_ready``.

3.3 Write rate
--------------

A dense stream of 32 source bytes makes one beat per destination, plus at
most one more per job where the destination offset splits a beat. A job whose
destination offset needs more beats than its source offset is limited by the
write ports, not the read port. The merge chain moves one beat per eng_clk
cycle per segment (1.06 per mesh_clk cycle), more than a port takes, so the
64-entry write FIFO absorbs the difference and the port stays the limit.

4. Memories
===========

The fifteen macros all sit at the top, in the west band. They are the ASAP7
platform's fake memories, which have a typical Liberty view only. Their timing
carries a 10% derate, and every figure below that rests on them is an
estimate. The project writes its own behavioural models of them for
simulation.

.. table:: Macros

   =================================  ==================  =====  =============  ============================
   Use                                Macro               Count  Size (um)      Clocks
   =================================  ==================  =====  =============  ============================
   descriptor queue                   fakeram7_64x256     2      33.25 x 46.80  eng_clk
   fault store                        fakeram_256x128     1      16.72 x 84.00  eng_clk
   read response FIFO, 128 x 256      fakeregfile_128x64  4      8.36 x 33.60   write mesh_clk, read eng_clk
   write FIFO A and B, 64 x 256 each  fakeregfile_64x64   8      8.36 x 28.00   write eng_clk, read mesh_clk
   =================================  ==================  =====  =============  ============================


The regfiles' write masks are tied to all ones. The SRAMs write the word
given, with no merge of the old word. Read data is valid about 220 ps after the
clock edge (typical view with the derate, an estimate), so every macro output
is registered before use. The macros have their pins on the west edge on M4
and obstructions on M1 to M4. They are mirrored (MY) so that the pins face the
logic, and top wires cross them on M5 and above. Their inputs need 50 ps of
hold, so each macro has its own clock driver, placed beside it, built into
the tree as a sink and clocked about 40 ps ahead of the registers that drive
it.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has four clock inputs. The three functional clocks are
asynchronous to each other.

.. table:: Clocks

   ========  ===========  ======================  ======================================================
   Clock     Period (ps)  Setup uncertainty (ps)  Domain
   ========  ===========  ======================  ======================================================
   eng_clk   943.4        28.3                    engines, queue, scheduler, fault store, FIFO eng sides
   mesh_clk  1000         30                      fabric ports, FIFO mesh sides, pass-through
   ring_clk  4000         120                     register ring at the top and in every partition
   scan_clk  10000        300                     shift only
   ========  ===========  ======================  ======================================================


Hold uncertainty is 10 ps for every clock. Every crossing between the
functional clocks goes through a gray-pointer FIFO, a two-flop synchronizer
or a toggle handshake whose data is held stable in a register until the
acknowledge.

5.2 Resets
----------

Each domain has its own active-low reset (``eng_rst_n``, ``mesh_rst_n``,
``ring_rst_n``), asserted asynchronously and released through a synchronizer
in every level that uses it. Only the synchronizers have an asynchronous
reset, and every other register takes a synchronous reset from its domain's
synchronizer. Data-path registers that need no reset have none. In shift,
``test_mode`` holds every synchronizer output released.

The top also makes the fab reset, ``eng_rst_n & mesh_rst_n`` synchronized into
each of eng_clk and mesh_clk. It resets both sides of every crossing FIFO. The
mesh-side count of outstanding reads and the write port registers are reset
by mesh_rst_n alone, so that a beat presented on a write port stays until it
is taken and the count survives an eng_clk reset.

The effect of each domain's reset alone on the units is listed below. The
outcome at the ports is given in the interface description, section 5.

.. table:: Reset of one domain

   ==========  =================================================================================
   Reset       Unit behaviour
   ==========  =================================================================================
   eng_rst_n   Every eng_clk register of the top and of every engine resets: queue, lists, fence
               tracker, engine jobs, completion queues and ENABLE and CONTROL. The fab reset
               flushes the request, response and write FIFOs on both sides. The mesh side keeps
               its outstanding-read count, sets its drain flag, drops that many responses and
               keeps requests closed until the count is zero. Fault-store contents are
               undefined afterwards.
   mesh_rst_n  Every mesh_clk register resets, the outstanding-read count clears and the fabric
               drops its reads. The fab reset flushes the crossing FIFOs. sge_control clears its
               reservations, owner queue and read credits, holds the dispatcher and the
               scheduler, drives ``dsp_flush``, and at the end rewinds every walk pointer to its
               dispatch head. Each engine aborts the jobs named in the interface description,
               section 7.3. The queue, fence tracker, fault store and completion path keep
               their state.
   ring_rst_n  Every ring_clk register resets. The eng side ignores the handshake while the
               ring reset synchronized into eng_clk is asserted, so configuration and data
               traffic are untouched.
   ==========  =================================================================================


No port accepts a transfer while the logic behind it is in reset:
``desc_ready`` and ``fr_rsp_ready`` come from registers that reset low, and
the write port and ring outputs leave registers reset by their own domain.


6. Modes and scan
=================

There are two modes, ``func`` and ``shift``. A clock mux behind a wrapper at
each functional clock root selects scan_clk when ``test_mode`` is high, so in
shift every register shifts on scan_clk through its own domain's tree. The
shift constraints define scan_clk (at the partition on its eng_clk and
ring_clk ports), hold test_mode at 1 and leave scan_en free as a timed input.
The functional crossings keep their exceptions in shift, written between the
domains' register groups. The functional constraints hold test_mode and
scan_en at 0.

Scan is inserted after the floorplan and stitched by location after the first
global placement. Each partition has eight chains and the top 64. Top chain
c runs through partition c/8, chain c mod 8, and then through a segment of
top registers of all three domains. A DLLx1 lockup latch stands at every change
of clock domain within a chain, and no chain ends on a synchronizer's first
stage.

The scan ports stand in the RTL of both levels with their outputs tied low,
and the top's ``scan_in[8p+k]`` feeds partition p's ``scan_in[k]``. The chains
are built in the layout.

.. table:: Scan chains (estimate)

   =========  ======  ====================================================  ========================
   Level      Chains  Flops per chain                                       Shift of one load
   =========  ======  ====================================================  ========================
   partition  8       about 780 (STAGE_DEPTH 3)
   top        64      about 780 in the partition plus about 560 at the top  about 13.4 us at 100 MHz
   =========  ======  ====================================================  ========================


7. Jobs: order, faults and resume
=================================

7.1 Formats
-----------

The descriptor, completion and fault context are defined in the interface
description, sections 3.1 to 3.3, and the partition's descriptor and
completion records in sections 7.1 and 7.2. The top keeps each entry's
engine and job number in the descriptor's reserved bits inside its queue
SRAM.

7.2 Acceptance and assignment
-----------------------------

A job is accepted when its first descriptor is taken on the descriptor port.
It then gets its job number (``seq``, 8 bits, counting acceptances) and its
engine: the enabled engine with the fewest jobs assigned and not completed,
the lowest index among equals. A resume is a new job for numbering and
assignment and may run on any engine. The descriptor port stalls while 255
jobs are outstanding. At most about 230 can be outstanding (128 queue entries
and, per engine, four slots, one running job, four completions waiting and
two in the chain), so the stall is a safety check.

7.3 Fence
---------

Fence order is acceptance order. The tracker keeps a 256-bit map of retired
job numbers and a pointer to the oldest unretired one. A fenced job with
number S may start its reads when the oldest unretired number is S. A job is
retired when its completion record is taken from the completion chain, which
happens only after both of its end-of-job marks have left the write ports.

The scheduler stops walking an engine's list at a fenced first descriptor
until the fence is released. Jobs behind it on that engine wait, and other
engines go on. A fenced job therefore issues no read, and no beat of it can
stand at the head of the shared in-order response FIFO waiting for a credit
that the fence withholds. The cost is the read latency once per fenced job.

7.4 Fault
---------

The top broadcasts a faulted beat like any other. When it does, the scheduler
sets the skip bit on the job's descriptors that it has not yet walked and
issues no read for them. Their records are sent with ``no_data`` set. Beats
of descriptors walked before the fault still arrive and are discarded by the
engine, which counts them from the records.

The engine stops at the faulted beat. It lets the gather buffer and the fold
window drain, so that every earlier byte is folded and written and the source
offset, the residue and both destination offsets describe the same byte. A
resumed job then runs the two-cycle combine. The engine writes the context
through its save register, puts an end-of-job mark on both write streams (an
empty beat where nothing is pending), waits for the save credit and for the
job's last record, and queues the FAULT completion. The completion leaves the
engine once ``wra_done`` and ``wrb_done`` have each counted the job's mark.
The engine starts no new job while its completion queue (four entries) is
full.

The save path is the engine's save register, the top's input register for
that engine, and the SRAM write, with the credit returned one cycle after the
write. A save and a load in one cycle are resolved by writing the save first
and reading the load a cycle later. A save and a load of one tag cannot meet,
because a resume follows the FAULT completion, which follows the save.

7.5 Resume
----------

Software resubmits a faulted job with the same tag and ``resume`` set. Its
fragments are the rest of the source from byte ``bytes`` of the FAULT
completion, and its destination addresses are the original ones, to which the
engine adds the saved offsets. The resume must be the next job of its tag. A
job of that tag in between would overwrite the context if it faulted.

7.6 Completion
--------------

Every job gives one completion, except one lost to an eng_clk reset.
Completions of one engine leave in job order, those of different engines in
any order. A FAULT completion leaves only after its save is written and both
marks have left the ports.

7.7 Resume path
---------------

The context of a resume is read from the fault store when its first record
is dispatched. The dispatcher holds the record, and every record behind it,
while the read is in the SRAM stages, so that the record and its context
enter the first broadcast register together and reach the engine in the same
cycle.

.. table:: Resume path

   =====  ================================================================
   Cycle  Register
   =====  ================================================================
   0      fault-store read issued (waits a cycle if a save takes the port)
   1      SRAM output register, record held in the dispatcher
   2      broadcast register 1, record and context
   3      mid-spine broadcast register
   4      partition input registers (``dsp_*``, ``ctx_load_*``)
   5      descriptor slot written, residue restored
   =====  ================================================================


The path takes six cycles, within the limit of six. The dispatcher loses
two cycles per resume, three when a save takes the port.

8. Model checking
=================

The fault, resume and fence protocol was model-checked in Murphi with Rumur
before the job control was written. There are two models, both at the
smallest size at which requests collide: two engines and three jobs. The
first (``sge_protocol``) holds the messages between software, the top and the
engines, and a message that arrives where its receiver does not expect it is
an error. The second (``sge_context``) holds the engine's context save and
load pipeline cycle by cycle, with its slot table, fault store and completion
queue, and only the stalls stated in section 7. ``make -C murphi`` compiles
the verifiers with -O2 -mcx16 and runs both, and ``make -C murphi broken``
runs the broken copies described in section 8.3.

8.1 Models
----------

The two models are listed below with their sizes and results. The times are
on four threads, and ``make -C murphi`` runs both in a little over three
minutes.

.. table:: Models

   ============  ==================================================================  ==========  ===========  =========
   Model         Size                                                                States      Compile (s)  Check (s)
   ============  ==================================================================  ==========  ===========  =========
   sge_protocol  2 engines, 3 jobs with their own tags, 2 beats per job, landing 1,  10,446,269  about 85     70
                 2 slots, 2 reservations, write queue 1 per port, 2 faults
   sge_context   2 engines, 3 jobs on 2 tags, 3 beats per job, 2 slots, gather 2,    232,407     about 34     1
                 completion queue 1, 2 faults
   ============  ==================================================================  ==========  ===========  =========


Both models find no error. Each check is an assertion on a message or an
invariant, named by its class, and deadlock is Rumur's check that every
reachable state has a transition that changes it. Every change of state,
except the restart after all jobs are done, moves a bounded count forward, so
a state graph without deadlock also has no cycle that avoids the restart, and
every job finishes.

.. table:: Checks

   =========  =================================================================================
   Class      What is checked
   =========  =================================================================================
   ownership  every read in flight and every beat broadcast belongs to a live job of its
              engine, a beat matches the engine's record, a no_data record follows the job's
              fault, a record or credit arrives only where a slot or a waiting save expects it,
              a context load arrives with its resume record and its tag
   data       every destination beat holds the source beat of its offset and is written once,
              the residue covers exactly the bytes consumed, the saved context matches the
              FAULT completion, a restored context matches the resume start
   order      a fenced job writes nothing before every job accepted ahead of it has completed,
              beats of a job leave in address order, a completion follows every beat of its
              job on both ports, a FAULT completion follows its save
   deadlock   every reachable state can move, and the run always returns to its start
   =========  =================================================================================


Rumur's cover statements show that the models reach the cases of interest: a
fenced job held at the scheduler, a beat discarded after a fault, a no_data
record, a resumed job faulting again, a job finished after two faults, a
fault found with bytes still in the gather buffer or the fold window, a save
and a load meeting at the fault store, and both engines saving in one cycle.

8.2 Decisions
-------------

Writing the models settled the following points, which section 7 states.

* A fenced job issues no read before its release (section 7.3). A model in
  which the fenced job reads early and waits in the engine deadlocks.
* Fences are released when the completion record is taken from the chain,
  after both marks have left the ports, not when the fault is saved.
* Fence order counts every job accepted earlier, including one that has not
  started. Counting only started jobs lets a fenced job overtake a queued one.
* The engine drains its gather buffer and fold window before it saves or
  ends a job, so that the source offset, which counts bytes at the packer,
  equals the bytes folded and written.
* A resumed job that faults again saves the combined residue.
* The dispatcher holds every record while a resume's context is read, so that
  the record and its context reach the engine in one cycle (section 7.7).
* The FAULT completion is queued only after the save credit, which the top
  returns when the save is written, not when the completion is taken.
* Saves win the fault-store port over loads. The models show the order is
  free for correctness, because a save and a load of one tag cannot meet.
* Assignment is a free choice in the message model, because ENABLE can steer
  a job to any engine. No ordering rule depends on the least-loaded choice.

8.3 Broken copies
-----------------

Each check was seen to fail on a deliberately broken copy of a model, made by
a patch under murphi/broken. The copies, the check that failed and the
shortest failing case are listed below. Each case is a directed test of the
testbench. ``make -C murphi -j2 broken`` runs all eleven in about seven and a
half minutes.

.. table:: Broken copies

   ========================  ========  =========  ==========================================================================
   Copy                      Model     Failed     Failing case
   ========================  ========  =========  ==========================================================================
   fence_reads_early         protocol  deadlock   a fenced job's reads interleave with a long job's on the other engine, its
                                                  landing fills, its next beat blocks the FIFO head, the long job never ends
   release_at_fault          protocol  order      a job faults, the fence releases at the save, and the fenced job's beat
                                                  leaves before the faulted job's marks
   fence_at_dispatch         protocol  order      a fenced job accepted after a job that has not started writes first
   resume_from_start         protocol  data       a fault on the second beat, the resume reads from byte 0 and writes
                                                  source byte 0 at the saved offset
   skip_still_reads          protocol  ownership  a fault on the first beat, the next descriptor is read anyway and its
                                                  beat outlives the job
   cpl_before_save           protocol  order      a fault on the first beat, the engine ends the job without the save
                                                  credit and the FAULT completion leaves before the save is written
   save_before_drain         context   data       three beats back to back, the job ends with a beat still in the fold
                                                  window, the residue misses it
   save_without_combine      context   data       fault, resume, second fault: the saved residue covers only the
                                                  resumed bytes
   record_ahead_of_load      context   ownership  the resume record leaves at once and its context arrives three
                                                  cycles later
   credit_at_completion      context   deadlock   faults on both engines, each waits for a save credit that only
                                                  its completion would return
   fault_cpl_without_credit  context   order      faults on both engines in one cycle, one save waits for the port
                                                  and its FAULT completion leaves first
   ========================  ========  =========  ==========================================================================


8.4 Limits of the models
------------------------

The models leave out resets of one domain and the flush with its aborts, the
ring, the read cap and ENABLE and CONTROL.hold as registers. They count data in
beats, one beat per descriptor, and stand for the CRC by the span of bytes
that a residue covers, so a wrong polynomial or byte order is outside them.
The message model merges the write chain and the write FIFO into a free
interleaving of engines with one entry per engine and port, and its buffers
are one or two entries deep against the design's six landing entries, four
slots and 128 reservations. The pipeline model abstracts the read path to
beats arriving at the landing buffer and sends no beat after a fault, and it
signals both marks as one pulse. The bench runs cover these parts.


9. Sizing
=========

9.1 Partition
-------------

The partition's registers, counted from its units, are listed below for
STAGE_DEPTH 3 and 4. Output buffer entries carry the beat address and lanes
with the data. Cell areas are the ASAP7 scan flop (SDFHx1, 0.3645 um2) and an
average of 0.10 um2 for the other cells, so the areas are estimates.

.. table:: Partition registers (estimate)

   =======================================================  =============  =============  =============
   Item                                                     Bits           STAGE_DEPTH 3  STAGE_DEPTH 4
   =======================================================  =============  =============  =============
   landing buffer                                           6 x 257        1,542          1,542
   gather buffer                                            262 per entry  786            1,048
   output buffers A and B                                   311 per entry  1,866          2,488
   slots, context, completion queue, window, CRC, counters                 about 2,000    about 2,000
   total flops                                                             about 6,200    about 7,100
   =======================================================  =============  =============  =============


With 20,000 other cells, 8% of hold buffers and about 100 um2 of clock tree,
the partition comes to about 4,700 um2 of cells at STAGE_DEPTH 3 and 5,050 um2
at 4. At 58% utilization that is 8,100 um2 (73 x 111 um) and 8,700 um2
(73 x 119 um). The planned 73 x 110 um fits STAGE_DEPTH 3, and the partition's
height follows the first synthesis. Its cell count of about 26,000 is on
target at STAGE_DEPTH 3 and about 900 cells above it at 4.

9.2 Top
-------

The top's registers, counted from its units, are listed below. The merge
chain is counted with two-entry input buffers, the least that lets a stage
take one beat per cycle behind a registered ready, and each beat carries 314
bits (data, address, lanes, flags and engine number).

.. table:: Top registers (estimate)

   =========================================  ====================================================  ============
   Unit                                       Basis                                                 Flops
   =========================================  ====================================================  ============
   merge chains A and B                       2 x (4 stages x (3 inputs x 2 + 1 output) - 2) x 314  16,300
   write side FIFOs                           2 x 64 x 58                                           7,400
   pass-through                               2 x 544                                               1,088
   save chain                                 8 x 136 inputs and 4 stages                           1,650
   completion chain                           8 x 2 x 88 and 4 stages                               1,770
   read, record and load broadcasts           2 stages each                                         1,270
   descriptor queue                           ingress, lists, free list, bank output registers      2,900
   scheduler, owner queue, fence tracker                                                            1,050
   ports and crossings                        port registers, request FIFO, fault flags, pointers   1,700
   completion FIFO, ring node, synchronizers                                                        750
   total                                                                                            about 36,000
   =========================================  ====================================================  ============


The top therefore holds about three times the 11,000 flops and, at about
15,500 um2 of cells with its hold buffers, about three times the area that its
estimate of 18,000 cells implies. The merge chains alone are about 6,000 um2,
and they must sit in the spine.

9.3 Die, band and spine
-----------------------

The die is sized from the partitions, the west band and the spine. The
partitions stand in two rows of four with 6 um channels, so the rows are
4 x 73 + 3 x 6 = 310 um long and the die is 220 um plus the spine plus
2.5 um margins high.

The west band holds the fifteen macros, whose area is 7,513 um2 (10,631 um2
with 2 um halos), the port registers, the FIFO control and the side FIFOs.
Read FIFO and write FIFO blocks cannot share one column, because
4 x 33.6 + 2 x 56 = 246.4 um plus halos exceeds the die height. The band
is therefore laid out in columns from west to east, listed below.

.. table:: West band columns

   =====================  ==========  =================================================================
   Column                 Width (um)  Contents
   =====================  ==========  =================================================================
   port strip             10          fr, wa and wb port registers next to their pins
   write FIFOs            20.7        write FIFO A as a two-by-two block north, B south, with halos
   read FIFO              12.4        four macros in one column centred on the spine's axis, with halos
   FIFO logic             10          side FIFOs, pointers, synchronizers
   queue and fault store  37.3        both descriptor queue banks and the fault store beside the spine
   total                  about 90
   =====================  ==========  =================================================================


The utilization at the top is the cell area plus the SRAM area over the core
less the partitions. The two estimates give different dies, listed below.

.. table:: Die from the two estimates

   ============  ===============  ==========  ===============  ===============
   Estimate      Top cells (um2)  Spine (um)  Die (um)         Top utilization
   ============  ===============  ==========  ===============  ===============
   18,000 cells  about 5,800      20          about 405 x 245  about 38%
   36,000 flops  about 15,500     about 50    about 405 x 275  about 49%
   ============  ===============  ==========  ===============  ===============


With the register count, the spine must be about 50 um high to hold the merge
chains, the broadcast and chain stages and the pass-through at about 60% local
density, and the die is about 405 x 275 um (1.47:1). With the cell estimate,
the die stays at about 405 x 245 um (1.65:1) but the top reaches only about
38% utilization. The first synthesis of the top decides between them, and
these figures are estimates until then.

10. Floorplan
=============

The west band faces the fabric, and all wide data crosses the spine east and
west. The read FIFO's macros stand in one column on the spine's axis, each
write FIFO is a two-by-two block to its west, north and south of the axis,
and the descriptor queue and the fault store stand at the band's east side
beside the spine. Every macro is mirrored (MY) with a 2 um halo.

Each partition has its data pins on the edge that faces the spine, on M3 and
M5, and its ring and scan pins on its side edges. The block's ports stand on
the edges listed in the interface description, section 2: descriptor,
completion, fabric and write ports west, pass-through south (in) and north
(out) over the middle columns, ring, scan, clocks and resets east. The wide
eng_clk buses run on M6 over the partitions next to the spine, and the spine
keeps M4 and the cells' layers. The pass-through runs over the partitions on
M7 with jogs on M6, and both of its register stages stand in the spine under
its vertical run. Partitions route on M1 to M5, the top on M1 to M7.

11. Power grid
==============

The partition has M1 and M2 rails and M3 and M5 straps, and its supply pins
are on M5. The top adds M6 and M7 straps across the die, with vias onto the
partitions' M5 pins and the macros' M4 pins. Its supply pins are M7 strap
segments at a regular pitch, which stand for the chip grid's connections and
are the IR analysis's sources.

The static drop limit of 3% per rail is shared out between the levels,
because a partition cell sees the top's drop at its supply pin plus its own.

.. table:: IR budget

   =========  =====  ==============  =================================================================
   Level      Share  At 0.63 V (mV)  Sources and loads
   =========  =====  ==============  =================================================================
   partition  1.0%   6.3             its M5 supply pins, its own cells
   top        2.0%   12.6            M7 strap segments, top cells, 15 macros at 3 mW, eight partitions
   block      3.0%   18.9
   =========  =====  ==============  =================================================================


Each macro draws 3 mW, 4.8 mA at 0.63 V, so the band carries about 71 mA of
macro current, carried by the band's M6 and M7 straps to the nearest supply
pins.

12. Clock trees
===============

Each clock has one tree per level. The partition's trees start at its
``eng_clk`` and ``ring_clk`` pins, and the top's at the clock muxes behind the
block's clock pins. The budgets are listed below.

.. table:: Clock tree budgets

   =============================  ==============  ========================  =========================================
   Tree                           Insertion (ps)  Skew (ps)                 Note
   =============================  ==============  ========================  =========================================
   partition eng_clk              350 at most     80                        from the partition pin
   partition ring_clk             350 at most     80                        from the partition pin
   top eng_clk to partition pins  about 200                                 so that partition registers land near 500
   top eng_clk to top registers   about 500       100 across the hierarchy  600 at most from the block pin
   top eng_clk to macro drivers   about 460                                 40 ps ahead of their source registers
   mesh_clk, ring_clk at the top  600 at most     100
   =============================  ==============  ========================  =========================================


With the partition tree at 300 +/- 40 ps and the top driving the partition
pins at about 200 ps, partition registers see the clock at 460 to 540 ps and
top registers are balanced to 500 +/- 50 ps, within 100 ps of each other and
600 ps of the pin. Clock wires are estimated on M5. The HB1xp67 to HB4xp67
delay cells are released for hold repair, and hold buffers stay under 8% of
the cell area in a partition and 10% at the top.

13. Timing budgets
==================

Every partition output leaves a register and every input enters one within
two gate levels, so the long part of each boundary path is the top's wire.
The eng_clk cycle less its setup uncertainty is 915 ps, shared out below.
Budgets count from the mean clock arrival.

.. table:: Partition boundary budgets

   ===================================================  ========  ==============  ====================
   Ports                                                Clock     Top share (ps)  Partition share (ps)
   ===================================================  ========  ==============  ====================
   dsp_*, ctx_load_*, rdb_*, ready, done, credits (in)  eng_clk   566 (60%)       349
   wra_*, wrb_*, ctx_save_*, cpl_*, credits (out)       eng_clk   472 (50%)       443
   ring_in_*                                            ring_clk  2,400           1,480
   ring_out_*                                           ring_clk  2,000           1,880
   every port in shift                                  scan_clk  3,000           6,700
   ===================================================  ========  ==============  ====================


Inputs give the top the larger share because the broadcasts run from the
mid-spine register to the farthest partition input, about 220 um of buffered
wire, while every chain that takes a partition output has its stage at that
partition's edge. The minimum delay of every budget is 0 ps, and hold is
checked flat across the hierarchy at the fast corner, where the read-data
broadcast to the nearest partitions and the write-side pins of the regfiles
carry the shortest paths.

The block's port budgets are listed below. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs drive 4 fF.

.. table:: Block port budgets

   ================  ========  ===========================
   Ports             Clock     Input and output delay (ps)
   ================  ========  ===========================
   desc_*, cpl_*     eng_clk   400
   fr_*, wa_*, wb_*  mesh_clk  450
   pt_*              mesh_clk  500
   ring_*            ring_clk  1,600
   scan_*            scan_clk  3,000 in shift
   ================  ========  ===========================


Each of these ports is registered right at the pin. The combine is fixed at
two cycles, and the resume path at six (section 7.7).
