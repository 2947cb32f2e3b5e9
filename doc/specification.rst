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
   Job numbers           8 bits                                at most 252 jobs outstanding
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
   sge_engine  CRC fold and combine       eng_clk            16-byte fold with byte mask, x^(8L) tracking, one combine path for
                                                             every job
   sge_engine  destination realigner (2)  eng_clk            rotate by the destination offset, output buffer of STAGE_DEPTH beats,
                                                             write register with byte lanes and end-of-job mark
   sge_engine  job control                eng_clk            descriptor slots, beat accounting, fault stop and discard, context save
                                                             and load, job table of four (the completion queue), flush
   sge_engine  ring node                  ring_clk           ring register, handshake into the eng_clk registers
   alee_sge    descriptor queue           eng_clk            ingress register, two SRAM banks, per-engine linked lists, free list,
                                                             job assignment
   alee_sge    read scheduler             eng_clk            per-engine walk, three fragment slots per engine, round robin,
                                                             reservations, READ_CAP, fence read hold, CONTROL.hold copy, fault skip
                                                             by job number, flush rewind
   alee_sge    read request and response  eng_clk, mesh_clk  request FIFO (flops), fr_req register, response FIFO (four 128x64
                                                             regfiles), outstanding-read count and drain
   alee_sge    read-data broadcast        eng_clk            owner queue of engine and job number, per-engine credits, two register
                                                             stages east along the spine
   alee_sge    dispatcher                 eng_clk            descriptor records once walked, context loads, same two register
                                                             stages
   alee_sge    fence tracker              eng_clk            per-engine counts of jobs ahead of the newest fenced job and balances,
                                                             FIFO of fenced jobs' engines, released job number
   alee_sge    fault store                eng_clk            save chain of one stage per column, 256x128 SRAM, load for resumes
   alee_sge    write path (2)             eng_clk, mesh_clk  merge chain of two-entry stages, write FIFO (four 64x64 regfiles) with
                                                             16-bit side FIFO, start-address FIFO, per-engine address counters, port
                                                             register, marks-sent counters back to eng_clk
   alee_sge    completion                 eng_clk            completion chain of one stage per column, completion FIFO, cpl port
   alee_sge    pass-through               mesh_clk           544 bits, two register stages in the spine
   alee_sge    ring node, clocks, resets  all                top ring node, clock muxes, reset synchronizers
   ==========  =========================  =================  =======================================================================


2.2 Parameters
--------------

The sizing parameters are listed below. STAGE_DEPTH is the only one that may
change, within its range. It was set to 3 after the first synthesis of the
partition, the value that brings the partition nearest 26,000 cells
(section 9.1). The engine must hold its rate at every value in the range.

.. table:: Parameters

   =============  ================  ======================================================================
   Name           Value             Sets
   =============  ================  ======================================================================
   STAGE_DEPTH    3 (range 3 to 6)  gather buffer entries and output buffer beats per destination
   LANDING_DEPTH  6                 landing buffer beats, and the engine's read-data credits (section 3.1)
   DSP_SLOTS      4                 descriptor records an engine holds, and its descriptor credits
   CPL_CREDITS    2                 completion records in flight from one engine to the top
   QUEUE_ENTRIES  128               descriptor queue entries
   RSP_ENTRIES    128               response FIFO entries, and the reservation limit
   WR_ENTRIES     64                write FIFO entries per destination
   READ_CAP       120               reads in flight for one engine (section 3.2)
   =============  ================  ======================================================================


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
   7      output buffers       STAGE_DEPTH beats per destination, a full beat held at the tail until
                               the next window shows whether it carries the mark
   8      write registers      wra_* and wrb_*, valid until the top's ready, which selects the register
                               and the buffer's next state within two gate levels
   =====  ===================  =============================================================================


The window select (two 32-byte entries, a byte shift of up to 31 and the
merge) and the masked 16-byte fold are the longest logic, one cycle each. A
realigner holds its last full beat until it knows whether the job has more
bytes, so an OK job's last data beat carries the end-of-job mark and needs no
empty beat.

Every job folds from a zero register and ends through one combine path. A
register T starts at x^0 and is multiplied by x^128 for every window. The last
window is folded like any other with its bytes n to 15 zeroed, so the fold S
and T both count 16 - n zero bytes too many. The result is
(residue x T xor S) x c_n, where c_n = x^(-8(16-n)) mod P comes from a table
of sixteen constants (c_16 = 1) and removes those bytes. A new job uses the
residue 0xFFFFFFFF and a resume the saved one, so fresh jobs, resumes and
partial windows share the same multipliers. Each multiply takes two registered
cycles, the 32x32 carry-less product and then the reduction, xor and select.
The result is ready 5 cycles after the last window, the last windows of two
jobs are at least 5 cycles apart, and one idle window follows every last
window.

The engine's latencies in the RTL are listed below.

.. table:: Engine latencies

   ===================================  ===============
   From and to                          eng_clk cycles
   ===================================  ===============
   rdb_* at the port to rdb_credit      2
   wra_ready to the next wra_valid      1
   ctx_load_* to the restored residue   2
   first read byte to the write port    about 6
   last window to the result            5
   ===================================  ===============

2.4 Top pipelines
-----------------

*Descriptor queue.* The ingress register takes one descriptor per cycle. Entry
``i`` lives in bank ``i[0]``, row ``i[6:1]``. The top's own fields are kept in
the descriptor's reserved bits of the SRAM word: the job number in bits
182:175, the engine in bits 174:172 and, in a fenced first descriptor, the
fence tracker's counts in bits 246:183 (section 7.3), with bits 255:247 zero.
Each engine has a linked list in flops with three pointers: head (next to
dispatch), walk (next for the scheduler) and tail. Each link also keeps
whether the entry it points to is a fenced first descriptor, so every list
knows whether its head is one. Entries 0 to 127 are handed out in order
first and then recycled through a FIFO of freed indices. An entry is freed
when its record is dispatched. Each bank serves one access per cycle, granted
to the dispatcher, then the scheduler, then the enqueue. The loser waits a
cycle.

``desc_ready`` comes from registers (an open-job flag and the job count). One
extra first descriptor can therefore be accepted right after a job's last one
while ENABLE is 0, and it waits in the ingress buffer. The least-loaded choice
of engine is registered one cycle behind, so a new job can be assigned at most
every other cycle. JOBS_ACCEPTED lags acceptance by one cycle.

*Read scheduler.* The scheduler takes up at most three fragments per engine
into its fragment slots, the one being read and two ahead. It takes up at
most one fragment per engine every two cycles and issues at most one request
per eng_clk cycle, in round robin among the engines with work. Each request
takes one of the 128 reservations, which is returned when its beat leaves the
response FIFO, and an engine may hold at most READ_CAP of them. The owner
queue holds the engine and job number (11 bits) of every read in request
order. A fenced first descriptor waits in its fragment slot under a read hold
(section 7.3).

*Read-data broadcast.* The response FIFO head goes to its owner engine when
that engine has a landing credit. The beat runs east along the spine through
two registers, so every engine sees it after the same latency.

*Dispatcher.* A record is sent once its descriptor has been walked (it holds a
fragment slot or was skipped) and the engine has a descriptor credit, at most
one record per engine every two cycles. A fenced first descriptor is sent only
in its turn (section 7.3). The descriptor is read from the SRAM
a second time for the record. Records go through the same two register stages
as the read data. The dispatcher stops choosing while a resume waits for its
context, and a save wins the fault-store port (section 7.7).

*Write path.* Each destination has a merge chain along the spine with one
stage per column. Column c (0 in the west) joins engine 2c from the north,
engine 2c+1 from the south and the stream from the east, in weighted round
robin, the east stream first in a round. A round gives each of the column's
engines one beat and the east stream one beat for each busy engine east of the
column, so that every busy engine has the same share of the chain whichever
engines are enabled or idle. An engine counts as busy for 16 eng_clk cycles
after it last offered a beat, and each column passes the number of busy
engines at and east of it to the next column west through a register. The
east stream's share is one while that number is zero. A new round starts when
no requester has share left. Each stage has one two-entry buffer
and drives the ready of its three inputs from a one-hot grant register, so
the granted input can move one beat per cycle. Grants are counted on
transfers, and a grant that finds no valid costs one cycle. An idle stage
rests its grant on the east input (the north input in the last column). No
ready is given for 5 eng_clk cycles after the flush reset ends. An engine
drops the beat in its write register 7 cycles after the job control's copy of
the fab reset asserts (the control's flush register, three delay stages,
``dsp_flush`` and the engine's input register). After a pulse too short for
any clock edge the fab reset copies release 2 cycles after they assert, so 4
closed cycles are needed, and the fifth covers an assertion so close to an
edge that the control's copy catches it one edge late.

Column 0 feeds a 64-entry write FIFO through an input register by the
regfiles, which every beat passes in one eng_clk cycle without a ready. The
FIFO's ready to column 0 is a register, set while the FIFO and the
start-address FIFO keep room after this cycle for the beat in the input
register and the beat taken now, counted as a start. The data goes into four
64x64 regfiles and a 16-bit side entry into flops, listed below.

.. table:: Write side entry

   ==========  ====  ==================================================
   Field       Bits  Meaning
   ==========  ====  ==================================================
   first       5     first valid byte lane
   final       5     last valid byte lane
   empty       1     no byte valid
   last        1     end-of-job mark
   start       1     first beat of the engine's job on this destination
   engine      3     engine number
   ==========  ====  ==================================================

A start beat is the first beat of an engine after a flush or after that
engine's beat with the end mark, decided at the FIFO input. Its 43-bit beat
address also enters a start-address FIFO of 16 entries in flops, and the write
FIFO is ready only while neither FIFO is full. On the mesh side a counter per
engine holds that engine's next beat address. A start beat loads it from the
start-address FIFO, and every other beat takes its engine's counter, which
then counts up. Beats of one job are consecutive beat addresses, so every beat
leaves at the address that its engine gave it. An empty mark beat that is not a
start beat ignores its address. Only the start-address FIFO's read pointer
crosses back to eng_clk.

The port register follows the FIFO, and a per-engine 4-bit gray counter of
marks sent is synchronized back to eng_clk to give the ``wra_done`` and
``wrb_done`` pulses. The counters are copied while the crossing is closed, so
a flush gives no stray pulse.

*Register ring.* The ring runs from ``ring_in`` through the top's node and
engines 0 to 7 to ``ring_out``, one ring_clk register per node. The addressed
node captures a request while the eng_clk reset, synchronized into ring_clk,
is released, and passes it into eng_clk by a toggle handshake with two-flop
synchronizers both ways. The response data waits in an eng_clk
register, which the ring side reads once it has seen the acknowledge toggle.
The registers themselves live in eng_clk. A write to a read-only register is
ignored and acknowledged with the register's value, and an unknown register
reads 0. The hold of CONTROL takes effect at the top's scheduler, which
keeps a copy of every engine's hold, taken from the CONTROL writes that leave
the top's own node through a toggle handshake built like the nodes' own. The
copy changes in the same cycle as engine 0's register and ahead of the other
engines' registers. While it is set, the scheduler takes up no fragment of
that engine and issues no read for it, so every job assigned to the engine
waits, a started one included. The engine's job control does not look at
the hold, so it starts every job whose records it has and takes every beat
of reads issued before the hold, and no beat of a held engine can stand at
the head of the response FIFO.

*Pass-through.* The 544-bit bus passes through two mesh_clk register stages
in the spine. Both control stages reset to zero on mesh_rst_n, and the data
stages have no reset.

*Completion and save chains.* Completion records and context saves run west
along the spine in chains like the write merge, one stage per column joining
engines 2c and 2c+1 with the stream from the east, weighted in the same way
by the engines whose buffers hold a record. Each
stage holds the CPL_CREDITS-entry completion buffer of each of its two engines
and returns their credits, and passes one record per cycle over a registered
hop with a two-entry buffer. A save credit returns only once the save is
written in the fault store. Column 0 feeds the completion FIFO, where the job
is retired in the fence tracker and in its engine's job count. The first build
carried every engine's completion (88 bits) and save (136 bits) on its own
bus to the west band, about 1,800 nets through the spine's west end. The
chains replace these buses and are being built (*Alee-SGE design review*,
W5).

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
the most that the port can deliver. The credit loop as built, from the top's
decision to send a beat until the freed entry's credit can be used again, is
given below. The top's share is 3 cycles and the engine's 2.

.. table:: Read-data credit loop

   =====  =====================================================================
   Cycle  Step
   =====  =====================================================================
   0      credit count above zero or a credit just returned, head popped
   1      first broadcast register
   2      second broadcast register, the beat at the partition's rdb_* port
   3      partition input register, landing buffer write
   4      rdb_credit at the partition port
   5      top credit register, the credit counts for the decision in this cycle
   =====  =====================================================================


A loop of L cycles at rate r needs r x L credits, 0.943 x 5 = 4.7 for this
loop, so LANDING_DEPTH = 6 leaves 1.3 beats of margin. The engine keeps
16 bytes per cycle on 68-byte fragments at offset 29 with a loop of up to 6
cycles, so the top's share may not grow beyond 4. The gather buffer then
decouples the raw beats from the fold. The packer writes up to 32 bytes per
cycle and the window takes 16, so a full entry leaves every second cycle, and
at STAGE_DEPTH 3 one entry fills while one drains and one feeds the window.

Fragments of 66 bytes at offset 31 and of 67 bytes at offsets 30 and 31 need
0.955 to 0.970 beats per cycle, more than the read port delivers. Back to
back, one engine reaches 15.6 and 15.8 bytes per cycle on them, bounded by the
port and not by the engine. Every other fragment of 64 bytes or more needs at
most 0.943 and is folded at 16 bytes per cycle. The engine run uses 64-, 65-
and 100-byte fragments and 68-byte fragments at offset 29 (0.941 beats per
cycle, the highest rate that the port supplies), and it measures
16.00 bytes per cycle at STAGE_DEPTH 3.

3.2 Reads in flight
-------------------

A reservation is held from the request until its beat leaves the response
FIFO. The loop is listed below in mesh_clk cycles, with the crossing
latencies measured on the RTL.

.. table:: Reservation loop

   ==============================================  ===============
   Step                                            mesh_clk cycles
   ==============================================  ===============
   request issue to fr_req_valid                   2.0 to 2.3
   fabric latency                                  100
   fr_rsp to rd_rsp_valid (3.3 eng_clk cycles)     3.1
   pop, reservation returned, next request issued  about 3
   total                                           about 108
   ==============================================  ===============


At one beat per mesh_clk cycle, about 108 reads must be in flight. The 128
reservations allow 128/108 = 1.18 beats per cycle, an 18% margin on the port
rate. READ_CAP = 120 lets one engine alone reach the full port rate
(120/108 = 1.11) and leaves 8 reservations for the others. The workload run
measures 100.0 read beats per 100 mesh_clk cycles, and the long_job_first run
99.9.

The response FIFO never overflows because a read is issued only against a
free reservation. The fabric therefore never waits for ``fr_rsp_ready``.

3.3 Write rate
--------------

A dense stream of 32 source bytes makes one beat per destination, plus at
most one more per job where the destination offset splits a beat. A job whose
destination offset needs more beats than its source offset is limited by the
write ports, not the read port. The merge chain moves one beat per eng_clk
cycle per segment (1.06 per mesh_clk cycle), more than a port takes. Its
weights split that rate evenly among the busy engines, as the read scheduler's
round robin splits the reads, so every engine's beats leave at least as fast
as its reads return for any set of enabled and busy engines. The 64-entry
write FIFO absorbs the difference and the port stays the limit.
A beat reaches ``wa_valid`` 6.7 eng_clk cycles after it leaves an engine of
column 0 and 10.8 cycles after it leaves engine 6 or 7, and a mark at the port
gives its ``wra_done`` pulse 3.1 to 3.2 cycles later.

The start-address FIFO holds 16 job starts per destination between the merge
and the port. It fills only while the port stalls with 16 jobs of the
engines started behind it, and the merged stream then waits, which loses no
beat (*Alee-SGE design review*, W2).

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


The regfiles' write masks are tied to all ones. The response and write FIFOs
rely on a regfile holding its outputs while its read enable is low. The
project's behavioural model does so, and the Liberty view does not say, so
this must be confirmed for any real memory. ``rd_rsp_data`` comes straight
from the response regfiles' outputs, about 240 ps after the clock with the
derate. The SRAMs write the word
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
``test_mode`` holds every synchronizer output released, and the reset pins
are held released as well, so the top's shift constraints hold them at 1.

The top also makes the fab reset, the raw ``eng_rst_n & mesh_rst_n`` into one
synchronizer per domain (eng_clk and mesh_clk). Each unit that takes it (the
job control, the read request and response crossings, every merge column and
each write FIFO and mark counter) has a register of its own that copies the
synchronizer's output and is placed by the unit's loads. Every copy of a
domain lags its synchronizer by one cycle in assert and release, so the units
keep their order. The fab reset resets both sides of every crossing FIFO, and
each side stays closed for 3 cycles of its own clock after it. The mesh-side
count of outstanding reads, the ``fr_req`` port register and the write port
registers are reset by mesh_rst_n alone, so that a beat presented on a write
port stays until it is taken and the count survives an eng_clk reset. A beat
kept on a write port through an eng_clk reset loses its mark and gives no done
pulse. The drain after an eng_clk reset ends when the count reaches zero with
no request offered.

The fabric handshakes are gated by ``mesh_port_rst_n``, a low-fanout
synchronizer of mesh_rst_n, and ``fr_rsp_ready`` is high whenever mesh_clk is
out of reset. In the first build the gate stands after the valid registers of
``fr_req``, ``wa`` and ``wb``, which misses the 450 ps output budget by about
390 ps after placement. The valids are being moved to flops that the
synchronized reset clears, so that each leaves a flop directly.

The effect of each domain's reset alone on the units is listed below. The
outcome at the ports is given in the interface description, section 5.

.. table:: Reset of one domain

   ==========  ==================================================================================
   Reset       Unit behaviour
   ==========  ==================================================================================
   eng_rst_n   Every eng_clk register of the top and of every engine but the ring nodes'
               handshake resets: queue, lists, fence tracker, engine jobs, completion queues and
               ENABLE and CONTROL. The fab reset flushes the request, response and write FIFOs on
               both sides. The mesh side keeps its outstanding-read count, sets its drain flag,
               drops that many responses and keeps requests closed until the count is zero.
               Fault-store contents are undefined afterwards.
   mesh_rst_n  Every mesh_clk register resets, the outstanding-read count clears and the fabric
               drops its reads. The fab reset flushes the crossing FIFOs. The job control holds
               for the flush plus 7 cycles: it sends no record, issues no read and rewinds every
               walk pointer to its dispatch head in every cycle. Records already on their way are
               delivered. Read credits return to 6, and the owner queue and the reservations
               clear during the hold. The engines see ``dsp_flush`` 4 cycles after the top,
               and each aborts the jobs named in the interface description, section 7.3. The
               queue, fence tracker, fault store and completion path keep their state.
   ring_rst_n  Every ring_clk register resets. The eng side ignores the handshake while the
               ring reset synchronized into eng_clk is asserted, so configuration and data
               traffic are untouched.
   ==========  ==================================================================================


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
global placement. Each partition has eight chains and the top 64. Partition
chain k runs through ring_clk flops, a DLLx1 lockup latch and then eng_clk
flops, 8 lockups per partition. Top chain c runs through partition c/8, chain
c mod 8, and then through its pieces of top flops of eng_clk, mesh_clk and
ring_clk, with a lockup latch between each two pieces (102 at the top on
layout L24). Each top flop goes to the chain of the nearest partition, and no chain takes more than
1.5 times an even share, which brings the mean distance from flop to partition
to 58 um against 181 um for an even split by name. At both levels the first
stage of each crossing's two-flop synchronizer is on a chain, directly ahead
of its second stage, and a piece of a chain made only of first stages is
moved to the front of its chain, so that no chain ends on one. ``scan_en`` is
distributed by a buffer tree built on 6 um tiles in the partition and 8 um
tiles at the top.

In shift every register runs on scan_clk, so the crossing exceptions that the
shift constraints keep lie inside one clock. Their hold waivers rest on the
following argument. Each waiver runs from one domain's registers to the data
pins of another domain's registers, leaving out clock, SI and SE pins.
Throughout a shift ``scan_en`` is 1, so every scan flop loads SI and never its
D pin, and a hold miss at a D pin can change no register. The argument holds
only where every such pin that a register of the source domain reaches is the
D pin of a scan flop, and not the D pin of a lockup latch or of a reset
synchronizer's flop, which have no scan input. The project's check ``make
shift-waivers`` finds these pins in a layout and fails on any other kind. In
run R25 it finds, on layout L24, 265 pins from eng_clk to mesh_clk, 101 from
mesh_clk to eng_clk, 50 from ring_clk to eng_clk and 17 from eng_clk to
ring_clk at the top, and 18 and 17 between ring_clk and eng_clk in the
partition's routed layout, all of them scan flops' D pins. Setup of the same
paths keeps the functional bound.

The functional constraints cut the setup of chain hops within one clock. That
waiver names only SI pins of scan flops, which the constraints collect by pin
name, and in function ``scan_en`` is 0, so no scan flop loads SI and a setup
miss there can change no register. Hold of the hops stays timed, because shift
runs on the same trees.

The scan ports stand in the RTL of both levels with their outputs tied low,
and the top's ``scan_in[8p+k]`` feeds partition p's ``scan_in[k]``. The chains
are built in the layout. The chain lengths below follow from the register
counts of the first syntheses and are estimates.

.. table:: Scan chains (estimate)

   =========  ======  ============================================================  ==============================
   Level      Chains  Flops per chain                                               Shift of one load
   =========  ======  ============================================================  ==============================
   partition  8       about 1,130 (9,055 flops at STAGE_DEPTH 3)
   top        64      about 1,130 in the partition plus 360 at the top on average,  at most about 17 us at 100 MHz
                      at most about 540
   =========  ======  ============================================================  ==============================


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
It then gets its job number (``seq``, 8 bits) and its engine: the enabled
engine with the fewest jobs assigned and not completed, the lowest index among
equals. A resume is a new job for numbering and assignment and may run on any
engine. The descriptor port stalls while 252 jobs are outstanding. At most
about 230 can be outstanding (128 queue entries and, per engine, four slots,
one running job, four completions waiting and two in the chain), so that stall
is a safety check. A number is held from just before its job's acceptance
until the job retires, and numbers return in any order. The ingress keeps
three free numbers ready, and each cycle the lowest number that is neither
held nor 255 refills them. Number 255 is never handed out.

7.3 Fence
---------

Fence order is acceptance order. A job is retired when its completion record
reaches the completion FIFO, which happens only after both of its end-of-job
marks have left the write ports. An engine retires its jobs in the order they
were assigned to it, so the open jobs of one engine that were accepted before
a given job are that engine's oldest open jobs. The tracker therefore works
with counts per engine, as listed below.

.. table:: Fence tracker state

   ============  =====================  ==================================================
   Item          Size                   Content
   ============  =====================  ==================================================
   older         8 bits per engine      open jobs accepted before the newest fenced job
   counts        8 bits per engine      open jobs accepted since the fenced job before,
                                        stored in a fenced first descriptor's queue word
   balance       16 bits signed, each   counts of the fenced jobs dispatched so far less
                                        the older jobs retired
   order         128 x 3 bits           engine of every fenced job not yet dispatched
   released job  8 bits                 number of the released fenced job, or 255
   ============  =====================  ==================================================

When a fenced first descriptor is queued, the open jobs of each engine that
are not yet counted as older are stored with it as its counts and become
older, and its engine enters the order FIFO. A fenced first descriptor keeps
its queue entry until it is dispatched, so the FIFO cannot overflow.

Fenced first descriptors are dispatched one at a time in acceptance order. The
dispatcher sends one only when its engine heads the order FIFO and the fenced
job dispatched before it has been released. When its record is read, its counts are added to the
balances, from which every retirement of an older job is subtracted. A
retirement can come before the counts of its fenced job, so a balance can be
negative. The job is released once no balance is positive, which is when
every job accepted before it has retired. The tracker then shows the job's
number until the job retires, and 255 otherwise. A fenced job with number S
may start its reads while the number shown is S. No fence therefore holds
the descriptor port, whatever mix of long, fenced and short jobs is open.

The scheduler takes a fenced first descriptor into its fragment slot with a
read hold, which ends at the job's release, and the slots behind it on that
engine are read only after it. Its first record is sent in its turn and the
others once walked. A mesh_clk
reset clears the slots, and the rest of the job carries no fence bit. The
dispatcher therefore keeps, per engine, the number of the last first record
sent and whether that job is fenced with records still to send, and an engine
whose walk restarts inside such a job walks nothing until the job's release.
Jobs behind a fenced job on its engine wait, and other engines go on. A
fenced job therefore issues no read before its release, and no beat of it can
stand at the head of the shared in-order response FIFO waiting for a credit
that the fence withholds. The cost is the read latency once per fenced job.

7.4 Fault
---------

The top broadcasts a faulted beat like any other, and the owner queue tells
the scheduler its engine and job number. From the cycle after the faulted beat
leaves the response FIFO, the scheduler issues no read for a fragment of that
job that it takes up and marks its record ``no_data``. The skip applies only
while the engine's walk is still inside the faulted job, and it is cleared
when the engine's next first descriptor is taken up. Fragments already taken
up, at most the one being read and two ahead, are read to their end. The
engine discards their beats and counts them from the records.

The engine stops at the faulted beat. It lets the gather buffer and the fold
window drain, so that every earlier byte is folded and written and the source
offset, the residue and both destination offsets describe the same byte. The
job then runs the combine (section 2.3), so the saved residue covers every
byte since the original start. The engine writes the context
through its save register, puts an end-of-job mark on both write streams (an
empty beat where nothing is pending), waits for the save credit and until its
intake has taken every beat of the job's records, and then queues the FAULT
completion. No read of a job therefore follows its completion, and no read
left over from a faulted job can take a fault meant for its resume. The
completion leaves the engine once ``wra_done`` and ``wrb_done`` have each
counted the job's mark. The engine starts no new job while its completion
queue (four entries) is full.

The save path is the engine's save register, the save chain (the first build
has one input register per engine at the fault store instead) and the SRAM
write. The credit returns to the engine on its own wire one cycle after the
write. A save and a load in one cycle are resolved by writing the save first
and reading the load a cycle later. A save and a load of one tag cannot meet,
because a resume follows the FAULT completion, which follows the save.

7.5 Resume
----------

Software resubmits a faulted job with the same tag and ``resume`` set. Its
fragments are the rest of the source from byte ``bytes`` of the FAULT
completion, and its destination addresses are the original ones, to which the
engine adds the saved offsets when the first record enters its slot. All three
saved offsets equal ``bytes``, ``fence_pending`` is 0, and the residue is the
inverted CRC of the FAULT completion. A resume record that arrives without
``ctx_load_valid`` is run as a fresh job. The resume must be the next job of
its tag. A job of that tag in between would overwrite the context if it
faulted.

7.6 Completion
--------------

Every job gives one completion, except one lost to an eng_clk reset.
Completions of one engine leave in job order, those of different engines in
any order. A FAULT completion leaves only after its save is written, its
intake has taken every beat of its records, and both marks have left the
ports.

7.7 Resume path
---------------

The context of a resume is read from the fault store when its first record
is dispatched. The dispatcher stops choosing while the read is in the SRAM
stages, so that the record and its context leave its record register together
and reach the engine's ports in the same cycle.

.. table:: Resume path

   =====  ====================================================================
   Cycle  Register
   =====  ====================================================================
   G      fault-store read issued (a cycle later if a save takes the port)
   G+1    SRAM output
   G+2    dispatcher's record register, record and context
   G+3    second register stage, ``dsp_*`` and ``ctx_load_*`` at the partition
   G+4    partition input registers
   G+5    descriptor slot written, residue restored
   =====  ====================================================================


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

The plan estimated the partition at 26,000 cells, with about 6,000 flops at
STAGE_DEPTH 4 and a landing buffer of three beats. The syntheses of the
partition give the figures below. They are synthesis estimates at the slow
corner.

.. table:: Partition by synthesis (estimate)

   ===========  ======  ======  ================================
   STAGE_DEPTH  Cells   Flops   Run
   ===========  ======  ======  ================================
   3            38,226  9,055   first synthesis of the partition
   4            41,221  9,945   first synthesis of the partition
   4            40,724  10,016  synthesis of the first flow run
   ===========  ======  ======  ================================


At STAGE_DEPTH 3 the partition has 38,200 cells, 12,200 (47%) above the
estimate, and 3 is the value of STAGE_DEPTH nearest the estimate. Of its
9,055 flops, the landing, gather and output buffers take 4,194. The
difference from the estimate lies in three places:

* The landing buffer holds six beats (1,542 flops) against the plan's three
  (768).
* The descriptor slots with their decoded fields, the job table of four, the
  fold window, the CRC and combine registers and the counters take about
  4,900 flops against about 2,000 counted.
* The scan flop (SDFHx1) has no enable, so every register that holds its value
  has a mux in front of it, more than 8,000 AO32 cells.

The fold and the path from record decode to the packer's command have 0 to
3 ps of slack at eng_clk in the synthesis estimate.

The partition's floorplan was sized from the synthesis of the first flow run
(STAGE_DEPTH 4) to 91.8 x 139.3 um (core 89.64 x 137.16 um) for 58%, and the
placed partition reached 57.8%. In that run it met eng_clk by 38.1 ps at the
slow corner, ring_clk by 657 ps and its port budgets by 205 ps, and the placed
netlist was equivalent to the RTL. STAGE_DEPTH 3 has about 6% fewer cells, so
the partition's height is re-sized to keep 58%, with its width and pins
unchanged.

9.2 Top
-------

The plan estimated the top's own logic at 18,000 cells and about 11,000
flops. The synthesis of the datapath units after the write-path rework and the
synthesis of the job control as committed give about 87,000 cells, listed
below by unit. They are synthesis estimates at the slow corner, and the
merge stages' register count is derived from their widths.

.. table:: Top by synthesis (estimate)

   ========================================  ============  ============
   Unit                                      Cells         Registers
   ========================================  ============  ============
   merge stages A and B                      16,828        about 5,100
   write FIFOs with side FIFOs               11,099
   start-address FIFOs and address counters  7,598
   pass-through                              2,209         1,088
   read response                             1,607
   read request                              1,581
   marks                                     1,184
   other datapath                            888
   datapath total                            42,994        12,462
   job control                               44,183        10,760
   top total                                 about 87,200  about 23,200
   ========================================  ============  ============


The top is about 4.8 times its estimate, for the following reasons:

* The datapath includes about 9,700 inverters, because the scan flop has only
  a QN output and a register read in true polarity needs an inverter beside
  it.
* The merge stages hold about 5,100 flops, two destinations of four stages
  with two entries of about 314 bits each, which the estimate did not count.
* The side FIFOs, even compressed, hold 2 x 64 side entries of 16 bits,
  2 x 16 start addresses and 2 x 8 address counters of 43 bits, with their
  read muxes.
* The job control holds the owner queue (128 x 11 bits), three fragment slots
  per engine with their beat counts and read holds, the free-list FIFO, the
  list pointers, and the completion and save buffers of every engine.

The first synthesis of the datapath, with credits on the write beats, skids
per engine and side FIFOs in flops, gave about 96,000 cells and 31,000
registers (*Alee-SGE design review*, W1 and W2). In the synthesis estimate the
job control meets eng_clk by 3 ps. The datapath misses mesh_clk by 95 ps
(``wa_ready`` after its 450 ps input delay into the port register's selects)
and eng_clk by 8 ps (the grant count of column 0).

Clock gating does not bring the top within its sign-off bar of 54,000 cells. A
synthesis trial that inferred 3,235 clock gates from the registers' enables,
with the clock multiplexers of shift mode tied to the functional clocks, gave
74,048 cells (run R23), 22% fewer than the 95,513 that the same RTL gave
without them. The built top of run R25 has 99,015 cells and 26,429 registers
(the RTL of run R26 synthesizes to 99,624 cells and 26,879 registers),
and the registers with their inverters alone take about 44,000, so a top within
the bar needs fewer registers, which changes the architecture. The design is
therefore built without clock gates.

9.3 Die, band and spine
-----------------------

The die is sized from the partitions, the west band and the spine. The first
top floorplan is listed below.

.. table:: First top floorplan

   =================  ==============  =======================================================
   Item               Size (um)       Basis
   =================  ==============  =======================================================
   die                480.6 x 303.48  1.58:1
   edge margin        2.16            each side
   west band          93.1            memories, their logic and the channel to the partitions
   partition columns  385.35          4 x 91.8 with three 6.05 um channels
   partition rows     2 x 139.32      one row north and one south of the spine
   spine              20.52           the plan's 20 um
   =================  ==============  =======================================================


The west band is laid out in columns from west to east, listed below. The read
FIFO's column and both write FIFO blocks stack in one column of
4 x 33.6 + 4 x 28 plus halos, 276.6 um, which fits the die's height.

.. table:: West band columns

   =====================  ==========  =====================================================================
   Column                 Width (um)  Contents
   =====================  ==========  =====================================================================
   memories               28.6        write FIFO A as a two-by-two block north, the read FIFO's four macros
                                      on the spine's axis, write FIFO B south, with 2.16 um halos
   logic                  25.2        port registers, side and start-address FIFOs, pointers, synchronizers
   queue and fault store  33.3        the fault store on the spine's axis, a queue bank north and south
   channel                6.05
   total                  93.1
   =====================  ==========  =====================================================================


The top's utilization, the cell area plus the SRAM area over the core less the
partitions, came to 42.6% against the 52% target in the first flow run, which
placed a stand-in for the job control. The global routes showed the spine too
small. The spine's cells filled 76% of its area, about 4,200 nets crossed its
west end against about 1,400 tracks, and with the first job control the route
overflowed by 884,587 (M2, M4 and M6 in
the spine at 204%, 195% and 161% of capacity). The completion and save chains
remove about 1,600 of those nets, and the spine is being widened to about
30 um, with the partitions' height re-sized for STAGE_DEPTH 3, which keeps
the die near 1.6:1 (*Alee-SGE design review*, W5). The sizes above are those
of the first build.

10. Floorplan
=============

The west band faces the fabric, and all wide data crosses the spine east and
west. Every macro is mirrored (MY), so that its M4 pins on its west edge face
the logic, and has a 2.16 um halo.

The partitions stand in two rows of four. Column c holds engine 2c in the
north row as placed and engine 2c+1 in the south row flipped (MX), so that
every partition's data pins face the spine. The partition's pins are listed
below.

.. table:: Partition pins

   ===============================================  ===================  ======
   Pins                                             Edge                 Layers
   ===============================================  ===================  ======
   dsp, ctx, rdb, wra, wrb, cpl and their credits   spine edge           M3, M5
   eng_clk, ring_clk, resets, test_mode, engine_id  spine edge           M3, M5
   ring and scan                                    west and east edges  M4
   ===============================================  ===================  ======


The block's pins are listed below.

.. table:: Block pins

   ======================================  ==================================  =====
   Pins                                    Edge                                Layer
   ======================================  ==================================  =====
   wa, desc, fr, cpl, wb (north to south)  west                                M6
   pt_in                                   south, over the two middle columns  M7
   pt_out                                  north, over the two middle columns  M7
   ring, scan, clocks, resets, test_mode   east, within the spine's height     M6
   ======================================  ==================================  =====


The pass-through runs over the partitions on M7, and both of its register
pairs are fixed under its pins on the spine's axis. The fabric reset
synchronizers stand at the east end of the spine by the reset pins, because
the release of a reset pin is checked within one eng_clk period, and the units
take registered copies of their outputs near their own loads (section 5.2).

Three groups of band logic are held in the band by placement regions. Each
write port's registers, address counters, address copy and pending word lie
over that port's memories, up to the descriptor queue, and the completion
FIFO lies level with the ``cpl`` pins, 15 um beyond them on either side.
Left to the placer, the completion FIFO and the address counters were drawn
into the spine and the channels toward the chains, and their own loops then
crossed the spine beside columns 1 and 2, where the top did not route
(run R27).
The broadcast and merge registers are left to the placer, because fixing them
in the spine made the overflow five times worse. The top's global route
reduces M6 and M7 by 10% and M2 to M5 by 25%. Partitions route on M1 to M5,
the top on M1 to M7.

11. Power grid
==============

The partition has M1 and M2 rails and M5 straps every 10.8 um, which meet the
rails in via stacks and are its supply pins. The top has M5, M6
and M7 straps across the die, with vias onto the partitions' M5 pins and the
macros' M4 pins. The M7 straps come every 10.8 um, and each carries a supply
pin segment of 1.08 um every 21.6 um, which stands for a crossing of the chip
grid's straps. The fourteen rows of segments are centred on the straps, 5.0 um
from each end (y = 8.3 to 290.2 um on VDD). These segments are the block's
supply pins and the IR analysis's sources. The straps themselves are no pins,
because a pin over a whole strap makes the analysis take every M7 strap as
ideal.

The static drop limit of 3% per rail is shared out between the levels,
because a partition cell sees the top's drop at its supply pin plus its own.

.. table:: IR budget

   =========  =====  ==============  =========================================================
   Level      Share  At 0.63 V (mV)  Sources and loads
   =========  =====  ==============  =========================================================
   partition  1.0%   6.3             its M5 supply pins, its own cells
   top        2.0%   12.6            M7 pin segments, top cells, 15 macros at 3 mW, eight partitions
   block      3.0%   18.9
   =========  =====  ==============  =========================================================


Each macro draws 3 mW, 4.8 mA at 0.63 V, so the band carries about 71 mA of
macro current, carried by the band's M6 and M7 straps to the nearest supply
pins.

The top's core M5 straps come every 5.4 um, because at 10.8 um the rails
between them dropped up to 28 mV in the band and the spine. The register
files are 8.36 um wide, so these straps cross their M4 pins twice at most. Over the two register file columns the top
therefore adds a VDD and VSS pair of M5 straps every 1.08 um, which crosses
each register file seven or eight times a net, and three more M6 pairs in each
10.8 um pitch of the band, which carry the current sideways to the nearest M7
straps. The core pitch puts the spine's northernmost M6 straps
in the north row's halo, where no M5 strap reaches them, and leaves 10.3 um
between the last VDD M6 strap and the core's north edge. Each strip of
6.48 um along the spine's two edges and along the core's north edge
therefore takes the M6 pair halfway between core straps where it falls
inside the strip. On layout L17 the strip along the spine's north edge was
fed from the south only, and its cells dropped 2.1% where those at the south
edge dropped 0.6% (run R21). The rest of the die keeps the core pitches.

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
600 ps of the pin. Insertion is the latest arrival with the late derate. Skew is
the spread of the sinks' arrivals, each taken midway between its early and
late arrival, because timing applies the derates itself and gives them back
on the path that two registers share. The memories' lead is made after
the tree is built: the tree gives each memory clock pin a leaf buffer of
its own, and that buffer then takes its input one level further up the
tree, which skips one buffer stage (18 to 40 ps at SS on layout L17).
Clock wires are estimated on M5. The HB1xp67 to HB4xp67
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

Partition inputs are modelled as driven by BUFx4_ASAP7_75t_R and outputs as
loaded by 4 fF, except the side-edge outputs (scan_out and ring_out). In the
east column these face the die edge, so their nets cross the partition to
the channel west of it, about 92 um of M6 at 0.18 fF/um. They are loaded by
20 fF.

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


In shift every register runs on scan_clk, and the budgets of every port
count from its mean arrival over the eng_clk, mesh_clk and ring_clk trees
together. A port register on a tree that is later or earlier than that
mean therefore needs more hold than in function, where each budget counts
from its own clock's mean. The fabric ports see this most: on layouts
L15 and L16 the mesh_clk tree reached the read response registers
68 ps after the mean, and the write port registers launched up to 50 ps
before it. Hold at the ports is therefore repaired with the shift
constraints loaded beside the functional ones, which keep their setup.

Each of these ports is registered right at the pin, except the valids of
the fabric and write ports in the first build (section 5.2). Each multiply of
the combine takes two cycles (section 2.3), and the resume path six
(section 7.7).
