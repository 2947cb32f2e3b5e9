.. =====================================================================
.. design_review.rst
.. Alee-SGE plan review and its outcome
.. =====================================================================

=========================
Alee-SGE design review
=========================

1. Plan review
==============

The implementation plan was reviewed from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
finding is listed below with the case that failed, its severity, the change
that followed and the run or check that covers it. Run names are those of
*Alee-SGE verification*, section 4.

.. table:: Plan review findings

   ===  ===========================================  ========  ===========================================  =========================================
   ID   Failing case                                 Severity  Fix                                          Covered by
   ===  ===========================================  ========  ===========================================  =========================================
   R1   misaligned 64-byte fragments at 100 mesh     serious   top read scheduler walks each engine's list  workload (read_beats_pct),
        cycles of latency need about 112 reads in              against 128 reservations, per-engine cap     sge_protocol model
        flight, the engines held 32 to 48, and the             (now READ_CAP 120, see C5)
        port ran at 30 to 41%
   R2   broadcast credit loop of 7 to 10 cycles      serious   loop cut to at most six cycles and covered   engine (engine_bytes_per_cycle)
        against a gather buffer of STAGE_DEPTH                 by a landing buffer outside STAGE_DEPTH
        entries, 6 to 9 bytes per cycle at 3                   (6 beats, a loop of 5 cycles as built)
   R3   four 4 KB fragments at the queue head left   serious   one descriptor list per engine, engine       long_job_first
        one engine reading for 512 cycles, the                 chosen at acceptance
        port lost 47%
   R4   completion 3 cycles after the last beat      serious   end-of-job marks through both write FIFOs,   write_backpressure
        entered the merge while 60 beats waited in             completion after both marks leave, a flush
        write FIFO B                                           aborts the jobs whose marks are inside
   R5   at offset 7 one window needs two shifts at   serious   source packer with a current and a next      engine
        a fragment boundary, 100-byte fragments                dense register gives one dense stream
        ran at 14.3 bytes per cycle
   R6   eng_rst_n alone freed the reservations and   serious   mesh-side outstanding count reset by         eng_reset, mesh_reset
        stale beats landed in the emptied FIFO,                mesh_rst_n only, drain before requests
        mesh_rst_n alone left the fabric's                     reopen, fabric drops reads on mesh_rst_n
        responses to arrive after release
   R7   fenced J2 behind faulted J1 whose resume     serious   a fence waits for every earlier job to       fence, sge_protocol model
        sits behind J2: nothing completes                      complete with any status, a resume is a      (deadlock)
                                                               new job, a fenced job reads nothing before
                                                               its release
   R8   fault, resume, second fault: one slot held   serious   a resumed job combines before it saves       fault_double, sge_context model
        R1 or F, and the final CRC was wrong with                                                           (save_without_combine)
        status OK
   R9   a ring toggle reset from 1 to 0 looked like  moderate  configuration in eng_clk registers, ring     ring_reset, ring_registers
        a request and reloaded defaults                        ignored while its synchronized reset is
                                                               asserted
   R10  shift mode timed the ring-to-eng handshake   moderate  crossings keep their exceptions in shift,    shift-mode hold at FF, hold-buffer
        between trees 250 ps apart, -110 ps of                 scan_en stays free                           area per domain
        hold at FF
   R11  2,500 to 4,300 nets west of column 2         serious   merge chains with one stream per             global route of the first top floorplan,
        against about 1,300 tracks in the spine                destination per segment, wide buses on M6    which still overflowed (W5)
                                                               over the partitions
   R12  a stacked write FIFO (112 um) fit neither    serious   write FIFOs as two-by-two blocks, band 70    first top floorplan, utilization script
        above nor below the read column, and the               to 95 um wide (93.1 um as built)
        macros took 64% of the band
   R13  1,610 macro inputs at 50 ps of hold took     serious   a clock driver per macro clocked 40 ps       FF hold after the clock tree, hold-buffer
        about 670 um2 of buffers against 505 um2               early, delay cells released, R10             area per level and domain
   R14  a 25 fF macro clock pin added to a leaf      moderate  each macro's clock driver built into the     skew script after the clock tree
        after the tree delayed its flops by 40 ps              tree as a sink
   R15  about 6,000 flops filled 68 x 105 um to 60%  moderate  partition sized from its first synthesis     first synthesis, placed utilization
        before the clock tree                                  (see S5)
   R16  the top grid used M8 and M9 and bump         moderate  grid ends at M7, supply pins are M7 strap    sign-off IR check at the top
        sources the block will not have                        segments at a regular pitch
   R17  STAGE_DEPTH set from a cell count looks      moderate  not adopted: the parameter is the            engine at the chosen value, engine unit
        like logic added for size                              specified buffering, and the engine holds    test at 3
                                                               its rate at every value in 3 to 6
   ===  ===========================================  ========  ===========================================  =========================================


2. Second review
================

A second review of the plan worked five cases through it. Their outcome is
listed below. The rules are in the *Alee-SGE block specification* and the
interface description, and every case has a bench run and a broken copy of a
model that shows the failure it guards against. Every case now runs on the
RTL as built, and all twelve runs of the bench pass from seeds 1 to 3. The
workload run measures 100.0 read beats per 100 mesh_clk cycles and the engine
run 16.00 bytes per eng_clk cycle at STAGE_DEPTH 3.

.. table:: Second review cases

   ==  ===========================================  =======  ==========================================  ======================================
   ID  Case                                         Outcome  Rule                                        Covered by
   ==  ===========================================  =======  ==========================================  ======================================
   C1  a fenced job of 64 beats fills its engine's  fixed    a fenced job issues no read before its      fence, model copy fence_reads_early
       buffers, its next beat blocks the shared              release, the scheduler stops at its first
       response FIFO, the long job ahead of it               descriptor
       never completes
   C2  neither software nor the scheduler knew      fixed    the FAULT completion carries bytes, the     fault_single, fault_double, model copy
       where a resumed job starts                            resume starts there with the original       resume_from_start
                                                             destinations and the saved offsets added
   C3  a fault released fences before the faulted   fixed    every job ends with marks on both streams,  write_backpressure, model copy
       job's earlier beats left the ports                    FAULT leaves after both, fences release     release_at_fault
                                                             when the completion is taken
   C4  fences followed dispatch order, so a fenced  fixed    fence order is acceptance order, kept by    fence, model copy fence_at_dispatch
       job overtook a job queued behind a long one           the fence tracker (W7)
   C5  68-byte fragments at offset 29 need 0.94     fixed    landing buffer of 6 for a credit loop of    engine
       beats per cycle, the plan gave 0.75                   5 cycles, READ_CAP 120, 68-byte
                                                             fragments in the engine run (limit in S2)
   ==  ===========================================  =======  ==========================================  ======================================


3. Findings of the specification
================================

Deriving the sizes and rates for the specification turned up the findings
below. The first syntheses and the first layout of both levels have settled
them as listed.

.. table:: Findings of the specification

   ==  ============================================  ========  ===========================================  =======================================
   ID  Failing case                                  Severity  Outcome                                      Covered by
   ==  ============================================  ========  ===========================================  =======================================
   S1  the top's registers, counted from its units,  serious   confirmed: about 87,000 cells and 23,200     first syntheses of the top's units,
       come to about 36,000 flops against 11,000,              registers by synthesis against 18,000        global route of the first top
       with 16,300 in the merge chains that must               cells, after W1 and W2 took the datapath     floorplan
       sit in a 20 um spine                                    from 96,000 to 43,000 cells, spine too
                                                               small (W5)
   S2  66-byte fragments at offset 31 and 67-byte    moderate  accepted as a limit of the read port,        none: the engine run uses 68 bytes at
       fragments at offsets 30 and 31 need 0.955 to            15.6 and 15.8 bytes per cycle on them        offset 29, and no run has the 66-byte
       0.970 beats per cycle, more than the port's                                                          case yet
       0.943
   S3  the read column and both write FIFO blocks    moderate  superseded: the die is 303.5 um high, so     first top floorplan
       stacked need 246.4 um plus halos in a                   the read column and both write blocks
       245 um die                                              stack in one 276.6 um column, band
                                                               93.1 um wide
   S4  at its cell estimate the top reaches about    moderate  the top came out larger (S1), and the first  utilization script on the first top
       38% utilization against 52%                             flow run reached 42.6% with a stand-in       floorplan
                                                               job control and an overfull spine, open
                                                               until the wider spine is placed
   S5  with a 6-beat landing buffer the partition    moderate  superseded: 38,200 cells at STAGE_DEPTH 3,   first synthesis of the partition, first
       at STAGE_DEPTH 4 needs about 73 x 119 um                91.8 x 139.3 um sized at 4 and placed at     flow run's placement
       at 58%                                                  57.8%, height re-sized for 3
   ==  ============================================  ========  ===========================================  =======================================


4. Changes after the first synthesis and layout
===============================================

The first syntheses of both levels, the first layout and the bench on the
RTL led to the changes below. Each was reviewed like the plan, with a concrete
failing case. Run names are again those of *Alee-SGE verification*.

.. table:: Architecture changes

   ==  ===========================================  ========  =========================================  ======================================
   ID  Failing case                                 Severity  Fix                                        Covered by
   ==  ===========================================  ========  =========================================  ======================================
   W1  credits on the write beats needed a skid of  serious   valid/ready with ready from a register of  write_backpressure, workload, datapath
       3 beats per engine and destination at the              the merge stage, used within two gate      synthesis (96,000 to 43,000 cells
       top, 16 x 3 x 314 bits = 15,000 flops in               levels in the partition, one two-entry     with W2)
       the spine                                              buffer per stage
   W2  side FIFOs of 64 x 58 bits in flops with     serious   16-bit side entry, start-address FIFO of   workload, write_backpressure,
       64:1 read muxes held 7,400 flops                       16 x 43 bits, per-engine address counters  mesh_reset, eng_reset
                                                              on the mesh side (section 4.1)
   W3  a fault in a fragment with two more taken    serious   the completion also waits until the        fault_single, fault_double,
       up: the FAULT completion left while their              intake has taken every beat of the job's   fault_spread
       reads were still issued, a read came after             records
       the completion and one took the fault
       armed for the resume
   W4  records held until the last read of their    serious   a record is sent once its descriptor is    long_job_first, engine
       fragment: a 4 KB fragment filled the                   walked, three fragment slots per engine
       response FIFO with beats the engine could
       not take without the record, deadlock
   W5  the 20.5 um spine at 76% cell fill, about    serious   completion and save chains of one stage    global route by region, utilization
       4,200 nets across its west end against                 per column (1,600 fewer nets), spine       script, both pending
       about 1,400 tracks, global route overflow              widened to about 30 um, both being built
       884,587
   W6  the first job control missed eng_clk by      serious   replaced by a job control that meets       synthesis estimate, every bench run
       571 ps in synthesis at 51,016 cells                    eng_clk by 3 ps at 44,183 cells
   W7  job numbers freed only in acceptance order:  serious   numbers free at retirement, per-engine     long_job_open (third phase), fence,
       one long job with two fenced jobs behind it            counts of the jobs ahead stored with each  fence_mesh_reset
       used up the numbers after about 254 jobs,              fenced job, fenced jobs dispatched one at
       and the descriptor port stayed closed until            a time in acceptance order
       the long job ended, read port at 53%                   (specification, section 7.3)
   ==  ===========================================  ========  =========================================  ======================================


*W1.* With credits, a partition could send a beat whenever it held a credit,
so the top had to hold every beat in flight over the credit loop of 3 cycles
for each of 16 engine streams. With ``ready`` driven by a register of the
merge stage, the partition keeps its beat until the stage takes it, and the
stage's two-entry buffer is the only buffering. A stage whose grant rests on
one input still takes one beat per cycle from it.

*W3.* The bench saw the failure in the fault_double run. The fault ended the
job's windows at once, and the FAULT completion left while the scheduler was
still reading the two fragments it had taken up ahead. The fabric model then
faulted only the first read of an armed beat, so one such late read took the
fault meant for the resume, and the resume read the page without a fault. The
engine now also waits for the job's last record and for every beat of its
records at the intake, so no read of a job follows its completion. The
fabric model has since been changed to fault an armed beat until it is
disarmed, and the bench now fails on any read of a job after its OK or FAULT
completion. The fault_single and fault_double runs fail on a copy of the
engine whose FAULT completion does not wait for the intake.

*W4.* A fragment of 4 KB takes 129 beats, more than READ_CAP. While its
record was held back until its last read, the engine could not take its
beats, which may arrive before their record. The landing buffer filled, the
response FIFO head waited for a landing credit, and the last read waited for
a reservation that only the FIFO head could free. The long_job_first run,
whose first job has four 4 KB fragments, covers it.

*W5.* The first top floorplan put the merge, pass-through, broadcast and
completion and save registers with their logic into a 20.5 um spine. Fixing
the registers in the spine made the overflow five times worse (2.1 million),
so the placer keeps them. The chains carry one completion stream and one save
stream per spine segment in place of eight completion buses of 88 bits and
eight save buses of 136 bits. The widened spine and the chains are being
built, and their global route decides this finding.

*W6.* The failing paths of the first job control ran from the SRAM bank
select into the address computation, through a 43-bit increment, from the
free bitmap into the fetch counts, and from ``cpl_ready`` into the
completion FIFO. The replacement registers its choices a cycle ahead, keeps
free entries in a FIFO, takes up one fragment and sends one record per engine
every two cycles, assigns a new job at most every other cycle, and drives the
completion port from the FIFO head.

4.1 Compressed side FIFO, worked case
-------------------------------------

Engines 2 and 3 (column 1) write to port A. Engine 2's job J1 has the beat
addresses 0x100 to 0x102, and engine 3's job J2 has 0x200 and 0x201. The merge
interleaves them, and the port stalls with ``wa_ready`` low. The beats pass
the write FIFO input and leave the port as listed below.

.. table:: Side FIFO worked case

   ===============  ======  =====  ==================  =================  ============
   Beat             Engine  Start  Start-address FIFO  Counter used       Port address
   ===============  ======  =====  ==================  =================  ============
   J1 beat 0        2       yes    0x100 pushed        loaded with 0x100  0x100
   J2 beat 0        3       yes    0x200 pushed        loaded with 0x200  0x200
   J1 beat 1        2       no                         engine 2, 0x101    0x101
   J2 beat 1, last  3       no                         engine 3, 0x201    0x201
   J1 beat 2, last  2       no                         engine 2, 0x102    0x102
   ===============  ======  =====  ==================  =================  ============


The start addresses leave in the order of their start beats, because both
FIFOs are written and read in the same order, so each start beat finds its
own address at the head. Each engine's counter then gives the rest of its
job, whatever beats of other engines come between.

While the port stalls, short jobs keep arriving. With 16 start beats inside
the write FIFO the start-address FIFO is full, and the write FIFO drops its
ready although 48 of its entries are free. The merge stages hold their beats
and the engines keep theirs on a low ``ready``, so no beat is lost and no
address is overwritten. When the port resumes, one start beat leaves per
mesh_clk cycle, and the freed entry is seen at the input after the read
pointer's synchronization, a loop of a few cycles that the 16 entries cover,
so jobs of one beat still move at one per cycle.

A mesh_clk reset alone then flushes the write path. The fab reset empties
both FIFOs on both sides, and each side stays closed for 3 cycles. The start
state of every engine is reset with the flush, so the first beat of each
engine afterwards is a start beat and brings its own address, and no counter
is used before its first load. Each aborted job ends with an empty mark beat,
which is its engine's first beat after the flush and therefore a start beat
with all strobes low. The mesh_reset run covers the
flush, and every run checks each byte's address.
