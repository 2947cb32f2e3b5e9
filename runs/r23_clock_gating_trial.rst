.. =====================================================================
.. r23_clock_gating_trial.rst
.. Top synthesis with inferred clock gates
.. =====================================================================

============================================
R23: top synthesis with inferred clock gates
============================================

The top's cell count, 95,513 against the sign-off bar of 54,000, had been
attacked twice: the write-path rework (R01, 96,005 to 42,994 datapath
cells) and the compressed side FIFO. This run is the third attempt. It
asks how far clock gating alone could take the top, since the scan flop
(SDFHx1) has no enable pin and every register that holds its value keeps a
multiplexer in front of it. The run is a synthesis trial on the frozen
RTL of commit 4e6c560. No layout was built from it, and nothing of it is
committed beside this record and the log lines in tools/README.rst.

1. Set-up
---------

Synthesis inferred clock gates from the registers' enables, with ICGx1 as
the gate and the other settings of the flow unchanged (registers kept by
name and polarity). Two changes were needed before any gate was inferred,
both made on copies outside the repository:

* The crossing exceptions of the functional constraints name register
  lists that synthesis cannot resolve, so that every enable seemed to lie
  on an exception path. The trial named the clocks instead
  (``-from [get_clocks eng_clk] -to [get_clocks mesh_clk]`` and so on).
* Synthesis infers no gate behind a clock multiplexer, and every top
  register is clocked through the wrapper that selects scan_clk in shift.
  A trial block of 32 registers showed this alone: five gates without the
  multiplexer, none with it. The trial tied the multiplexer's output to
  the functional clock.

The trial therefore has no shift mode, and its figures are a bound on what
gating could save, not a design that could be laid out.

2. Result
---------

Synthesis put in 3,235 clock gates for 17,268 register bits. It kept the
multiplexer of 1,936 bits whose enable was late or untimed and of 257 bits
in sets too small to gate. The cell counts, without buffers and ties as
sign-off counts them, are listed below.

.. table:: Top by synthesis, without and with clock gates (estimate)

   =======================  ==============  ======================
   Cells                    R22 (no gates)  R23 trial (with gates)
   =======================  ==============  ======================
   all, as sign-off counts  95,513          74,048
   registers                25,910          25,910
   inverters (INVx1)        24,372          17,472
   AO32 (hold muxes)        17,890          9,219
   clock gates              0               3,235
   =======================  ==============  ======================


Gating removes 21,465 cells, 22%, and leaves the top 20,048 cells above the
bar. The registers alone are 25,910, and each keeps about 0.7 of an
inverter, because the scan flop has only a QN output. The bar of 54,000
therefore leaves about 10,000 cells for all the top's logic once the
registers and their inverters are counted, where the job control alone
has about 33,000 cells besides its registers (*Alee-SGE block
specification*, section 9.2). A top within the bar needs fewer than about
half of today's registers, which is a change of the architecture (owner
queue, fragment slots, merge stages and side FIFOs) with its own review.

3. Decision
-----------

The size item stays open with its best figure, 95,513 cells on layout
L20, and its cause. Three well-founded attempts have missed it, so the
hand-off and release go on from the best routed database (L20, R22), and
README says that the top is not signed off. Clock gating is not taken into
the frozen design: it saves a fifth of the cells without closing the bar,
and it would put 3,235 gates into trees whose skew and hold are met by
70 ps and 5.9 ps today.

The engine partition was not part of the trial, since its size passes
sign-off.
