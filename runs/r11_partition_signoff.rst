.. =====================================================================
.. r11_partition_signoff.rst
.. Partition whole sign-off run with SIGNOFF PASS
.. =====================================================================

==========================================
R11: partition sign-off passes
==========================================

The partition was rebuilt from a clean build folder on commit f3987f3 and
taken through synthesis, layout, GDS and one whole sign-off run of
`sge_engine`. The only change since R09's third run is in the sign-off
configuration: the thirteen inputs that the partition does not read are
listed with their reasons. They are the descriptor record's fence flag
(bit 25, acted on by the top's dispatcher alone) and its zero bits 31:26,
and the context word's saved fence state (bit 122, read by the top's fence
tracker on a resume) and its zero bits 127:123.

The run ended in ``SIGNOFF PASS sge_engine: 27 passed``; frozen, macros,
antenna, rebuilt, levels, faults and record had nothing to judge. The
figures written to the run record file equal those of the run on commit
25acbcc, so the flow repeats exactly from a clean folder.

.. table:: Partition sign-off figures

   ============================  ==================  ==================
   Item                          func                shift
   ============================  ==================  ==================
   setup slack SS / TT / FF      +41.7 / +145.1 /    +327.1 / +493.9 /
                                 +188.9 ps           +584.7 ps
   hold slack SS / TT / FF       +24.9 / +17.7 /     +19.4 / +8.3 /
                                 +8.7 ps             +1.5 ps
   eng_clk mean arrival SS / FF  164.4 / 105.7 ps
   ============================  ==================  ==================

Other figures of the same run are listed below.

.. table:: Partition figures

   =========================  ==============================
   Item                       Value
   =========================  ==============================
   placed cells               41,622 (9,130 registers)
   cell area                  6,553.2 um2
   utilization                58.8%
   die                        91.8 x 127.44 um
   wire length                257,364 um on M2 to M5
   router violations, DRC     0, 0
   power (workload)           19.59 mW, 4.94 mW of it clock
   static IR drop             0.72% (partition share 1.0%)
   lines, branches covered    99.2%, 98.7%
   mutants, control draw      96.7%, 95.0%
   =========================  ==============================

The last lines of the run's summary are reproduced below.

::

   PASS  rtl          6 of 6 items passed, 420 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  gatesim      22 of 22 items passed, 531 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  clocks       13 of 13 items passed, 810 s
   SIGNOFF PASS sge_engine: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Shift-mode hold at FF has the least margin (+1.5 ps). The sign-off note
that one set of RC rules serves both corners stands, so the fast-corner
wire figures are not separately extracted.
