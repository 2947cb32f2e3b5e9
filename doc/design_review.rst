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
        entries, 6 to 9 bytes per cycle at 3                   (now 6 beats, see C5)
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
   R11  2,500 to 4,300 nets west of column 2         serious   merge chains with one stream per             global route of the first top floorplan
        against about 1,300 tracks in the spine                destination per segment, wide buses on M6
                                                               over the partitions
   R12  a stacked write FIFO (112 um) fit neither    serious   write FIFOs as two-by-two blocks, band 70    first top floorplan, utilization script
        above nor below the read column, and the               to 95 um wide (now about 90 um, see S3)
        macros took 64% of the band
   R13  1,610 macro inputs at 50 ps of hold took     serious   a clock driver per macro clocked 40 ps       FF hold after the clock tree, hold-buffer
        about 670 um2 of buffers against 505 um2               early, delay cells released, R10             area per level and domain
   R14  a 25 fF macro clock pin added to a leaf      moderate  each macro's clock driver built into the     skew script after the clock tree
        after the tree delayed its flops by 40 ps              tree as a sink
   R15  about 6,000 flops filled 68 x 105 um to 60%  moderate  partition sized at about 73 x 110 um         first synthesis, placed utilization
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
model that shows the failure it guards against. The runs on the RTL are
pending while the RTL is being written.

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
   C4  fences followed dispatch order, so a fenced  fixed    fence order is acceptance order, with job   fence, model copy fence_at_dispatch
       job overtook a job queued behind a long one           numbers and a retired map
   C5  68-byte fragments at offset 29 need 0.94     fixed    landing buffer of 6 for a loop of up to     engine
       beats per cycle, the plan gave 0.75                   six cycles, READ_CAP 120, 68-byte
                                                             fragments in the engine run (limit in S2)
   ==  ===========================================  =======  ==========================================  ======================================


3. Findings of the specification
================================

Deriving the sizes and rates for the specification turned up the findings
below. Except for S3, which the specification's band layout fixes, they stay
open until the first synthesis and floorplan of the top.

.. table:: Open findings

   ==  ============================================  ========  =========================================  ===================================
   ID  Failing case                                  Severity  Outcome                                    Covered by
   ==  ============================================  ========  =========================================  ===================================
   S1  the top's registers, counted from its units,  serious   still open: spine about 50 um and die      first top synthesis, top floorplan
       come to about 36,000 flops against 11,000,              about 405 x 275 um, or less merge
       with 16,300 in the merge chains that must               buffering
       sit in a 20 um spine
   S2  66-byte fragments at offset 31 and 67-byte    moderate  still open: one engine reaches 15.6 and    a directed engine case at 66 bytes,
       fragments at offsets 30 and 31 need 0.955 to            15.8 bytes per cycle on them, bounded by   offset 31
       0.970 beats per cycle, more than the port's             the port
       0.943
   S3  the read column and both write FIFO blocks    moderate  fixed in the specification: the band is    first top floorplan
       stacked need 246.4 um plus halos in a                   laid out in columns, about 90 um wide
       245 um die
   S4  at its cell estimate the top reaches about    moderate  still open, decided with S1                utilization script
       38% utilization against 52%
   S5  with a 6-beat landing buffer the partition    moderate  still open: 73 x 110 um holds STAGE_DEPTH  first synthesis, placed utilization
       at STAGE_DEPTH 4 needs about 73 x 119 um                3, the height follows the first synthesis
       at 58%
   ==  ============================================  ========  =========================================  ===================================
