.. =====================================================================
.. r05_first_mutants.rst
.. First mutant draw of both levels
.. =====================================================================

===================================
R05: first mutant draw, both levels
===================================

Sign-off's mutant check drew 30 mutants over all modules and 20 more in
control logic at each level, on the RTL of commit 32b8101, which still had
the first job control.

.. table:: Mutants caught

   ==========  =====================  ==================  ===========
   Level       All modules (bar 85%)  Control (bar 70%)   Time
   ==========  =====================  ==================  ===========
   alee_sge    22 of 30, 73.3%        passed              751 s
   sge_engine  25 of 30, 83.3%        passed              192 s
   ==========  =====================  ==================  ===========

Survivors at the top pointed at behaviour no run reached: a fenced job whose
earlier job on the same engine is still reading, engine 5's marks on port B,
job numbers past 256, a flush whose end meets traffic, and a mesh-side open
flag of the read crossing. Survivors in the partition were a flush that meets
a finished job, the first stage of the eng_clk reset synchronizer, a lane
bound of the packer's merge, bit 30 of the completion's byte count, and the
order of done pulses on port B. Each gets a sharper test; the design and the
draw are not changed.
