.. =====================================================================
.. interface.rst
.. Alee-SGE ports, formats, protocols and registers
.. =====================================================================

==============================
Alee-SGE interface description
==============================

Alee-SGE is verified at its ports. This document gives every port of the
block (``alee_sge``) and of the engine partition (``sge_engine``), the
descriptor, completion, context and ring formats, the protocol on each
interface, and the outcome wherever two requests meet on one address or
resource. Where the order of two events is free, that is stated.

1. Conventions
==============

1.1 Handshakes
--------------

Every ``valid``/``ready`` pair follows one rule. A transfer happens on a
rising clock edge at which both are high, unless the domain's reset is
asserted at that edge or has been asserted since the previous edge of its
clock. Once ``valid`` is asserted, it stays asserted and the payload stays
stable until the transfer. ``ready`` may change at any time and may depend on
nothing but registers.

The write beats from the partitions use the same pair, with ``ready`` driven
by a register of the top. The partition uses ``ready`` within two gate levels
(the select of its output register and of its buffer's next state), so the
top's merge stage can keep ``ready`` high and take one beat per cycle.

The other interfaces between the top and the partitions use credits. The sender
holds a credit count that starts at the receiver's buffer depth. A transfer is
a one-cycle ``valid`` pulse with its payload, and costs one credit. The
receiver returns one credit by a one-cycle pulse on the matching ``credit``
signal when it frees an entry.

1.2 Byte order
--------------

A 256-bit beat holds 32 bytes. Byte ``k`` of a beat sits in bits
``8k+7:8k`` and belongs to byte address ``{addr, k[4:0]}``. A job's byte
stream is the concatenation of its fragments in descriptor order, and CRC32C
folds it byte 0 first, each byte least significant bit first.

1.3 Clocks and resets
---------------------

The table below lists the clock of each clock domain and its reset. The
functional clocks may have any phase and any period down to the one listed,
and the rates of the *Alee-SGE block specification*, section 3, hold at the
listed periods.

.. table:: Clock domains

   ============  ===========  =============  ==============================
   Clock         Period (ps)  Reset          Domain
   ============  ===========  =============  ==============================
   eng_clk       943.4        eng_rst_n      engines, queue, scheduler,
                                             fault store, FIFO eng sides
   mesh_clk      1000         mesh_rst_n     fabric ports, FIFO mesh sides,
                                             pass-through
   ring_clk      4000         ring_rst_n     register ring
   scan_clk      10000        none           shift only (``test_mode`` = 1)
   ============  ===========  =============  ==============================

Resets are active low, asserted asynchronously and released through a
synchronizer in each level that uses them. Every other register takes a
synchronous reset from its domain's synchronizer.

2. Block ports
==============

All block ports are listed below by interface. Directions are seen from the
block.

.. table:: Block ports

   ======================  ===  =====  =========  ====================================
   Port                    Dir  Width  Clock      Function
   ======================  ===  =====  =========  ====================================
   eng_clk                 in   1                 engine clock, 1.06 GHz
   mesh_clk                in   1                 fabric clock, 1.0 GHz
   ring_clk                in   1                 ring clock, 250 MHz
   scan_clk                in   1                 shift clock, 100 MHz
   eng_rst_n               in   1      async      eng_clk domain reset
   mesh_rst_n              in   1      async      mesh_clk domain reset
   ring_rst_n              in   1      async      ring_clk domain reset
   test_mode               in   1      static     1 selects scan_clk at every root
   scan_en                 in   1      scan_clk   shift enable
   scan_in                 in   64     scan_clk   chain inputs
   scan_out                out  64     scan_clk   chain outputs
   desc_valid              in   1      eng_clk    descriptor offered
   desc_ready              out  1      eng_clk    descriptor accepted
   desc_data               in   256    eng_clk    descriptor (section 3.1)
   cpl_valid               out  1      eng_clk    completion offered
   cpl_ready               in   1      eng_clk    completion taken
   cpl_data                out  80     eng_clk    completion (section 3.2)
   fr_req_valid            out  1      mesh_clk   read request offered
   fr_req_ready            in   1      mesh_clk   read request taken
   fr_req_addr             out  43     mesh_clk   beat address, byte address bits 47:5
   fr_rsp_valid            in   1      mesh_clk   read response offered
   fr_rsp_ready            out  1      mesh_clk   read response taken
   fr_rsp_data             in   256    mesh_clk   read data
   fr_rsp_fault            in   1      mesh_clk   page fault on this beat
   wa_valid, wb_valid      out  1      mesh_clk   write beat offered
   wa_ready, wb_ready      in   1      mesh_clk   write beat taken
   wa_addr, wb_addr        out  43     mesh_clk   beat address, byte address bits 47:5
   wa_data, wb_data        out  256    mesh_clk   write data
   wa_strb, wb_strb        out  32     mesh_clk   byte strobes
   pt_in_data              in   512    mesh_clk   pass-through data in (south)
   pt_in_ctrl              in   32     mesh_clk   pass-through control in (south)
   pt_out_data             out  512    mesh_clk   pass-through data out (north)
   pt_out_ctrl             out  32     mesh_clk   pass-through control out (north)
   ring_in_valid           in   1      ring_clk   ring word in
   ring_in_data            in   32     ring_clk   ring word (section 6)
   ring_out_valid          out  1      ring_clk   ring word out
   ring_out_data           out  32     ring_clk   ring word
   ======================  ===  =====  =========  ====================================

2.1 Descriptor port
-------------------

A job is a chain of one or more descriptors with one tag. Its descriptors
enter in order, the first with ``first`` set and the last with ``last`` set.
Idle cycles may come between them, but descriptors of other jobs may not. The
job is assigned to an engine when its first descriptor is accepted.
``desc_ready`` is driven by a register and is low while eng_clk is in reset,
while the queue is full, while no engine is enabled for a first descriptor,
and while the outstanding jobs are at the safety limit (*Alee-SGE block
specification*, section 7.2). Because the ready is registered, one
first descriptor offered right after a job's last one can be accepted while
ENABLE is 0; it waits in the input buffer until an engine is enabled.

2.2 Completion port
-------------------

Each job gives exactly one completion, except a job lost to an eng_clk reset,
which gives none. A completion leaves only after every beat of the job has
been taken on both write ports. Completions of jobs that ran on one engine
leave in the order of those jobs. Completions of jobs on different engines
leave in any order.

2.3 Fabric read port
--------------------

Each request asks for one 32-byte beat. A job's reads are issued fragment by
fragment in descriptor order, each fragment's beats in ascending address
order, and a beat shared by two fragments is read once for each. Responses
return in request order, one per request. A response with ``fr_rsp_fault`` set
reports a page fault, and its data is ignored. The block never has more than
128 requests outstanding, and ``fr_rsp_ready`` is high whenever mesh_clk is
out of reset and a response is outstanding, so the fabric never waits for
space.

2.4 Write ports
---------------

Write port A carries destination A and port B destination B. A beat writes
the bytes whose strobes are set. Beats of one job to one destination leave in
ascending address order, each address once. The order between beats of
different jobs is free. A job that ends with status FAULT or ABORT may put one
beat with all strobes low on each port. The fabric must accept such a beat and
write nothing.

2.5 Pass-through
----------------

``pt_out_data`` and ``pt_out_ctrl`` equal ``pt_in_data`` and ``pt_in_ctrl``
exactly two mesh_clk cycles earlier. Both stages of ``pt_out_ctrl`` reset to
zero on mesh_rst_n; the data stages are not reset.

3. Formats
==========

3.1 Descriptor
--------------

The descriptor fields are listed below. Fields marked *first* are read from
a job's first descriptor only.

.. table:: Descriptor (desc_data)

   =========  =========  ==================================================
   Bits       Field      Meaning
   =========  =========  ==================================================
   47:0       src_addr   source byte address of this fragment
   63:48      length     fragment length in bytes, 1 to 65,535
   111:64     dst_a      *first*: destination A byte address of the job
   159:112    dst_b      *first*: destination B byte address of the job
   167:160    tag        *first*: job tag, also the fault-store index
   168        first      first descriptor of a job
   169        last       last descriptor of a job
   170        fence      *first*: the job writes nothing until every job
                         accepted before it has completed
   171        resume     *first*: the job resumes a faulted job of this tag
   255:172    reserved   must be zero
   =========  =========  ==================================================

A descriptor with length 0 is not allowed. Software must not have two jobs
with one tag outstanding at a time.

3.2 Completion
--------------

The completion fields are listed below.

.. table:: Completion (cpl_data)

   =====  ======  ===========================================================
   Bits   Field   Meaning
   =====  ======  ===========================================================
   7:0    tag     the job's tag
   9:8    status  0 OK, 1 FAULT, 2 ABORT
   15:10  zero
   47:16  crc     OK: CRC32C of the whole job; FAULT: CRC32C of the bytes
                  consumed so far; ABORT: zero
   79:48  bytes   OK: job length; FAULT: bytes consumed from the job's
                  original start; ABORT: zero
   =====  ======  ===========================================================

Lengths and offsets count from the original start of a job, across every
resume.

3.3 Fault context
-----------------

A faulted job's context is written to the fault store at its tag. The 128-bit
context has the fields below.

.. table:: Fault context

   =======  =============  ====================================================
   Bits     Field          Meaning
   =======  =============  ====================================================
   31:0     residue        CRC register over every byte consumed since the
                           job's original start (initial value 0xFFFFFFFF,
                           no final inversion)
   61:32    src_offset     bytes consumed from the source
   91:62    dst_a_offset   bytes written to destination A
   121:92   dst_b_offset   bytes written to destination B
   122      fence_pending  fence still pending at the fault
   127:123  zero
   =======  =============  ====================================================

Because a fenced job issues no read before its fence is released, a fault
always finds the fence released and ``fence_pending`` is written as 0. The
three offsets are equal in this design, because the engine writes every byte
that it folds before it stops.

4. Job behaviour
================

4.1 Normal operation
--------------------

The job's source byte stream is its fragments in descriptor order. Byte
``i`` of the stream is written to ``dst_a + i`` and to ``dst_b + i``. The
completion carries CRC32C (reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final inversion) of the stream. A job of 128 descriptors or more
is allowed; the queue drains as the engine works.

4.2 Page fault
--------------

When a beat of a job returns with ``fr_rsp_fault``, the engine stops at that
beat. The bytes of every earlier beat of the job are folded and written; the
faulted beat and every later beat of the job are discarded. The top issues no
read for a fragment of the job that its read scheduler had not yet taken up
when the faulted beat left the response FIFO. The scheduler takes up at most
two fragments of an engine ahead of the one it reads, and those are still read
to their end and discarded. The completion waits until every one of those
beats has returned, so no read of the job is issued after its completion. The engine writes the context to
the fault store at the job's tag, puts an end-of-job mark on both write
streams, and the completion with status FAULT leaves once both marks have
passed the write ports. ``bytes`` in that completion is where software resumes.

4.3 Resume
----------

Software resumes a faulted job with a new job of the same tag whose first
descriptor has ``resume`` set. Its fragments are the rest of the original
source, starting at byte ``bytes`` of the fault completion. ``dst_a`` and
``dst_b`` are the original job's destination addresses; the engine adds the
saved offsets. The engine folds the remaining ``L`` bytes from a zero register
and combines at the end::

    register = residue * x^(8L) mod P  xor  fold(remaining)
    crc      = register xor 0xFFFFFFFF

A resumed job that faults again combines before it saves, so the saved
residue always covers every byte consumed since the original start. A resume
is a new job for ordering. Its context is loaded when its first descriptor is
dispatched. The resume must be the next job of its tag: a job of that tag in
between would overwrite the context if it faulted. The content of the context for a tag that never faulted, or that
faulted before an eng_clk reset, is undefined. After an ABORT, software runs
the job again from its original start without ``resume``, because the tag's
context may then describe a fault that no completion reported.

4.4 Fence
---------

Jobs are ordered by the acceptance of their first descriptors on the
descriptor port. A job with ``fence`` set issues no read, and so writes
nothing, until every job accepted before it has completed (with any status).
The jobs behind a fenced job on the same engine wait behind it; other engines
go on. An earlier job counts as completed once its completion record has reached
the completion buffer at the top, which is after its last beat has been taken
on both write ports; the completion itself may still wait on ``cpl_ready``
when the fence is released.

4.5 Requests that meet
----------------------

The outcome where two requests meet on one resource is listed below.

.. table:: Contention outcomes

   ===================================  ==============================================
   Case                                 Outcome
   ===================================  ==============================================
   two jobs, one engine                 run in assignment order, one after the other
   descriptor enqueue and dispatch or   the queue bank is granted to dispatch, then
   scheduler read on one queue bank     to the scheduler, then to the enqueue; the
                                        loser waits a cycle
   fault-store save and load in one     the save is written first; the load reads a
   cycle                                cycle later
   save and load of one tag             cannot meet: a resume is sent only after the
                                        FAULT completion, which follows the save
   write beats of several engines       the merge takes them in weighted round robin;
   to one port                          per-job address order is kept
   completions of several engines       leave in any order; one engine's keep its
                                        job order
   two first descriptors, fence         ordered by acceptance on the descriptor port
   ===================================  ==============================================

5. Resets of one domain
=======================

Each domain's reset alone has the effect below. No port accepts a transfer
while the logic behind it is in reset.

.. table:: Effect of one domain's reset

   ===========  =========================================================================
   Reset        Effect
   ===========  =========================================================================
   eng_rst_n    Every eng_clk register but the ring nodes' handshake resets, in the top
                and in every engine: queued descriptors, jobs and configuration are lost
                and give no completion. The read response, request and write FIFOs flush
                on both sides. A beat already presented on a write port stays until it is
                taken. The mesh side keeps its count of outstanding reads and drops that
                many responses before it issues a new request. An engine's ring node
                passes every request on unanswered, as a busy node does, from the
                assertion until two to three ring_clk cycles after the pin rises. The
                top's node does so from two to three ring_clk cycles after the assertion
                until two to three ring_clk cycles after its eng_clk logic leaves reset,
                which is two to three eng_clk cycles after the pin rises. The master must
                send such a request again. A request that a node took earlier and has not
                yet performed waits, and is performed and answered once the node's
                eng_clk logic leaves reset. An answer that leaves a node while the reset
                is asserted is for a request performed before the assertion. A write
                acknowledged that way has been cleared by the reset.
   mesh_rst_n   Every mesh_clk register resets: port outputs go idle, the outstanding
                read count clears, and the fabric drops its outstanding reads. The
                crossing FIFOs flush on both sides. The eng side flushes its write path
                and aborts every job that had a record in its engine, or a completion
                waiting for its marks: each gives one completion with status ABORT
                after the flush. An aborted job may have written any of its bytes
                before the reset, each once with its right value, and after the reset
                it writes nothing but its empty end beats. Descriptors still in the
                queue are read again from their start and run normally.
   ring_rst_n   Every ring_clk register resets. The eng side ignores the ring while the
                synchronized ring reset is asserted. Data traffic and configuration are
                untouched. The ring master sends no word until three ring_clk cycles
                after ring_rst_n rises.
   ===========  =========================================================================

6. Register ring
================

6.1 Ring words
--------------

The ring carries 32-bit words at one word per ring_clk cycle. It runs from
``ring_in`` through the top's node, then engines 0 to 7, to ``ring_out``.
Every node adds one register stage.

.. table:: Ring word

   =======  ======  ============================================================
   Bits     Field   Meaning
   =======  ======  ============================================================
   31:30    op      0 read request, 1 write request, 2 read response,
                    3 write acknowledge
   29:26    node    0 the top, 1 to 8 engine 0 to 7
   25:20    reg     register address
   19:16    zero
   15:0     data    write data, read data, or the register's value after the
                    write
   =======  ======  ============================================================

A node takes a request addressed to it, performs it in eng_clk through a
handshake, and sends the response (op 2 or 3, with the same node and reg) on
in place of the request. Every other word passes unchanged. The ring master
may have one request outstanding at a time. A word that reaches a busy node
passes unchanged. A request to a node that does not exist passes to
``ring_out`` unchanged. A request to a register that does not exist reads 0,
and a write to it is ignored and acknowledged with 0.

6.2 Registers
-------------

The registers of each node are listed below. Writable fields live in eng_clk
registers, reset by eng_rst_n only. Bits outside a register's field are
ignored on a write and read as 0.

.. table:: Ring registers

   ======  ====  ==============  ===  =======  ==============================================
   Node    Reg   Name            Acc  Reset    Function
   ======  ====  ==============  ===  =======  ==============================================
   0       0x00  ENABLE          rw   0x00FF   bit e: new jobs may be assigned to engine e
   0       0x01  QUEUE_FREE      ro   128      free descriptor queue entries
   0       0x02  JOBS_ACCEPTED   ro   0        first descriptors accepted, modulo 2^16,
                                               counted one cycle after acceptance
   1-8     0x00  ENGINE_ID       ro   id       the engine's ``engine_id``
   1-8     0x01  CONTROL         rw   0        bit 0 hold: no new read is issued for the
                                               engine's jobs (see below)
   1-8     0x02  JOBS_DONE       ro   0        completions sent, modulo 2^16
   1-8     0x03  FAULTS          ro   0        FAULT completions sent, modulo 2^16
   ======  ====  ==============  ===  =======  ==============================================

A job is assigned to the enabled engine with the fewest jobs assigned and not
completed, the lowest index first among equals. Jobs assigned to a held engine
wait until the hold is cleared, and other engines go on. The hold takes effect
when the write passes node 0, before its acknowledge, and reads issued for the
engine before then are still taken, so a job whose reads had begun goes on as
far as those reads take it, to its end where every read was issued. A
CONTROL write that comes back unanswered must be sent again until it is
acknowledged, because node 0 has already taken its hold.

7. Partition ports
==================

The engine partition ``sge_engine`` is instantiated eight times as
``u_engine_0`` to ``u_engine_7``. Every partition output leaves a register,
and every input enters one within two gate levels. Its ports are listed below,
with directions seen from the partition.

.. table:: Partition ports

   ================  ===  =====  ========  =================================================
   Port              Dir  Width  Clock     Function
   ================  ===  =====  ========  =================================================
   eng_clk           in   1                engine clock (scan_clk in shift)
   ring_clk          in   1                ring clock (scan_clk in shift)
   eng_rst_n         in   1      async     eng_clk domain reset
   ring_rst_n        in   1      async     ring_clk domain reset
   test_mode         in   1      static    holds the synchronizers released
   scan_en           in   1      scan      shift enable
   scan_in           in   8      scan      chain inputs
   scan_out          out  8      scan      chain outputs
   engine_id         in   3      static    strap
   dsp_valid         in   1      eng_clk   descriptor record (credit, 4 slots)
   dsp_data          in   144    eng_clk   descriptor record (section 7.1)
   dsp_flush         in   1      eng_clk   level: the write path is flushing
   dsp_credit        out  1      eng_clk   one descriptor slot freed
   ctx_load_valid    in   1      eng_clk   context, with a resume's first dsp_valid
   ctx_load_data     in   128    eng_clk   context (section 3.3)
   rdb_valid         in   1      eng_clk   read beat for this engine (credit, 6 entries)
   rdb_data          in   256    eng_clk   read data
   rdb_fault         in   1      eng_clk   the beat faulted
   rdb_credit        out  1      eng_clk   one landing entry freed
   wra_valid         out  1      eng_clk   write beat, destination A (valid/ready)
   wra_addr          out  43     eng_clk   beat address
   wra_data          out  256    eng_clk   data
   wra_first         out  5      eng_clk   first valid byte lane
   wra_final         out  5      eng_clk   last valid byte lane
   wra_empty         out  1      eng_clk   no byte valid
   wra_last          out  1      eng_clk   end-of-job mark
   wra_ready         in   1      eng_clk   the top takes the beat (from a top register)
   wra_done          in   1      eng_clk   one end-of-job mark of this engine left port A
   wrb_*             -    -      eng_clk   as wra_*, for destination B and port B
   ctx_save_valid    out  1      eng_clk   context save (credit, 1)
   ctx_save_tag      out  8      eng_clk   tag
   ctx_save_data     out  128    eng_clk   context (section 3.3)
   ctx_save_credit   in   1      eng_clk   the save is written
   cpl_valid         out  1      eng_clk   completion request (credit, 2)
   cpl_data          out  88     eng_clk   completion record (section 7.2)
   cpl_credit        in   1      eng_clk   one credit returned
   ring_in_valid     in   1      ring_clk  ring word in
   ring_in_data      in   32     ring_clk
   ring_out_valid    out  1      ring_clk  ring word out
   ring_out_data     out  32     ring_clk
   ================  ===  =====  ========  =================================================

7.1 Descriptor record
---------------------

The top sends each descriptor to its engine as the record below, after the
read scheduler has walked it.

.. table:: Descriptor record (dsp_data)

   =======  =========  =====================================================
   Bits     Field      Meaning
   =======  =========  =====================================================
   4:0      src_off    src_addr bits 4:0
   20:5     length     fragment length in bytes
   21       first      first descriptor of a job
   22       last       last descriptor of a job
   23       resume     *first*: ctx_load_valid comes in the same cycle
   24       no_data    no read was issued for this fragment (the job faulted
                       earlier); the engine expects no beat for it
   25       fence      *first*: the job was fenced
   31:26    zero
   39:32    tag        *first*
   47:40    seq        *first*: the job's acceptance number, returned in
                       the completion record
   95:48    dst_a      *first*
   143:96   dst_b      *first*
   =======  =========  =====================================================

A fragment of ``length`` bytes at offset ``src_off`` takes
``(src_off + length + 31) / 32`` beats. Its first beat is valid from lane
``src_off``, its last beat up to lane ``(src_off + length - 1) mod 32``. Read
beats reach the engine in the order of its descriptor records, and may reach
it before their record.

7.2 Completion record
---------------------

The engine sends one completion record per job, once both of its end-of-job
marks have left the write ports (counted by ``wra_done`` and ``wrb_done``).

.. table:: Completion record (cpl_data)

   ======  ======  ============================================
   Bits    Field   Meaning
   ======  ======  ============================================
   79:0    cpl     the block's completion (section 3.2)
   87:80   seq     the job's acceptance number from its record
   ======  ======  ============================================

7.3 Flush
---------

``dsp_flush`` is high while the top's read and write paths restart after a
mesh_clk reset alone. While it is high the engine empties its landing, gather
and output buffers, drives ``wra_valid`` and ``wrb_valid`` low, and returns no read
credit. Descriptor, completion and save credits are not affected.

Every job that is in progress, has a record in a descriptor slot, or has a
record arriving while ``dsp_flush`` is high is aborted. An aborted job
discards its beats. Records that were in the engine at the flush or arrive
while ``dsp_flush`` is high expect no more beats, and the beats of records that
arrive after the flush are still taken and returned as credits. Once its last
record has been seen, the job ends with an empty beat with the mark on both
streams and a completion with status ABORT. At each flush, every completion
still waiting for its marks is released with status ABORT, and every aborted
job that has no completion yet puts its empty end beat with the mark on both
streams after that flush, again if it had put one before.

The top sends no record and no beat while it flushes, and none until the
third cycle after it drops ``dsp_flush``. It then rewinds its read scheduler to
the first record not yet sent to each engine, so the reads of every record
sent later are issued again.

