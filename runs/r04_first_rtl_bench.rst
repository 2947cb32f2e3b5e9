.. =====================================================================
.. r04_first_rtl_bench.rst
.. First runs of the bench on the whole RTL
.. =====================================================================

=======================================
R04: first bench runs on the whole RTL
=======================================

The first complete RTL (engine, datapath and the first job control) ran the
eleven bench runs in Verilator. Eight passed at once, with 100.0 read beats per
100 mesh cycles in ``test=workload``.

.. table:: Failures and their causes

   ===================  ==========================================  ==========================================
   Run                  Seen                                        Cause and fix
   ===================  ==========================================  ==========================================
   test=long_job_first  no progress for 20,000 cycles, no read      a record left only after the last read of
                        beat accepted in the window                 its fragment, so 129 beats of a 4 KB
                                                                    fragment filled the response FIFO while
                                                                    the engine had no record to take them;
                                                                    records now leave once their descriptor
                                                                    has a slot (review W4)
   test=fence           no progress for 20,000 cycles               the same deadlock behind a long fragment
   test=ring_registers  descriptor accepted with ENABLE at 0        desc_ready now stays low for a new job
                                                                    while no engine is enabled
   test=fault_double    with sign-off's start values: the resume    reads of a faulted job's taken-up
                        completed OK where the model faulted        fragments went on after its completion;
                                                                    one took the fault armed for the resume.
                                                                    The completion now waits until the intake
                                                                    has taken every beat of the job (W3)
   ===================  ==========================================  ==========================================

After the fixes every run passes from seeds 1 to 10 in Verilator and 0 to 3
in the four-state simulator, and the whole bench takes about 1.7 s.

.. table:: Bench figures

   ========================  ======  ==========================
   Figure                    Value   Run
   ========================  ======  ==========================
   read_beats_pct            100.0   test=workload
   long_job_read_beats_pct   99.9    test=long_job_first
   engine_bytes_per_cycle    16.00   test=engine, STAGE_DEPTH 3
   ========================  ======  ==========================
