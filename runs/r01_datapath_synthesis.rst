.. =====================================================================
.. r01_datapath_synthesis.rst
.. First synthesis of the top's crossings and write path
.. =====================================================================

=======================================================
R01: first synthesis of the top's crossings and writes
=======================================================

The top's clock, reset, crossing, write-path and pass-through units were
synthesized at the slow corner (RVT, the job control and engines cut at their
ports) as soon as their unit benches passed.

.. table:: Cells by unit, first synthesis

   ======================================  =======  =========
   Unit                                    Cells    Registers
   ======================================  =======  =========
   input skids, 16 of 3 beats              40,800   15,000
   merge stages, 8                         24,000
   write FIFOs with flop side FIFOs, 2     32,600   7,400
   read response, request, pass-through    7,000
   total                                   96,005   31,096
   ======================================  =======  =========

Cause. The write beats left the partitions on a credit interface, so every
engine and destination had a three-beat skid of 311-bit beats at the top, and
the side FIFOs kept the full beat address of all 64 entries behind a 64:1
read mux. Neither was in the plan's estimate of 11,000 top flops.

Fix. The write beats use valid/ready with the ready driven from the merge
stage's register, as the plan's port list has it, so each merge stage's
two-entry buffer is the only buffering; the side FIFO keeps 16 bits per entry
and the beat addresses come from a start-address FIFO and per-engine counters
on the mesh side (design review, W1 and W2).

.. table:: Before and after

   ==============================  ========  =========
   Run                             Cells     Registers
   ==============================  ========  =========
   first synthesis                 96,005    31,096
   after the rework                42,994    12,462
   ==============================  ========  =========

The estimate still missed mesh_clk by 95 ps at the write ports' ready input,
and about 9,700 of the cells are inverters beside the QN-only scan flops.
