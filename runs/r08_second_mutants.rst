.. =====================================================================
.. r08_second_mutants.rst
.. Mutant draw after the sharper bench runs
.. =====================================================================

=====================================
R08: mutant draw after sharper runs
=====================================

The bench's fence, write-backpressure, mesh-reset and ring runs were
sharpened for the survivors of R05 (fenced jobs in both read slots of every
engine, job numbers past the 8-bit wrap, short jobs behind a nearly stopped
port, a one-cycle mesh reset meeting jobs in every state, faults and resumes
on every engine), and the draw was run again on commit 5fc0320.

.. table:: Mutants caught

   ==========  =====================  ==================
   Level       All modules (bar 85%)  Control (bar 70%)
   ==========  =====================  ==================
   alee_sge    25 of 30, 83.3%        20 of 20
   sge_engine  passes                 passes
   ==========  =====================  ==================

Of R05's top survivors, the fence, mark-count, job-number, context-save and
end-replay mutants are now caught (the last two by the control draw). Still
surviving at the top: the save chain's round restart in column 3, a flushed
job's CRC in the engine, the write address counter rewritten with the same
value every cycle (believed equivalent, not proved), the assignment's load
counter, and the write port A input settle counter. The top stays listed as
open.
