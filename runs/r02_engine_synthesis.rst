.. =====================================================================
.. r02_engine_synthesis.rst
.. First synthesis of the engine partition and STAGE_DEPTH
.. =====================================================================

=================================================
R02: first synthesis of the engine and its depth
=================================================

The engine partition was synthesized at the slow corner at every STAGE_DEPTH
the specification accepts, to set the depth that brings it nearest its
estimate of 26,000 cells.

.. table:: Partition size by STAGE_DEPTH

   ===========  ======  =========  ==========  ======================
   STAGE_DEPTH  Cells   Registers  Area (um2)  Slack by estimate (ps)
   ===========  ======  =========  ==========  ======================
   3            38,226  9,055      5,452       0
   4            41,221  9,945      5,944       +3
   ===========  ======  =========  ==========  ======================

STAGE_DEPTH is set to 3. The partition stays about 47% over its estimate:
the six-beat landing buffer, the four descriptor slots and the job table hold
about 3,600 flops that the estimate did not count, and over 8,000 cells are
enable multiplexers in front of flops. The engine bench of the block folds
16.00 bytes per eng_clk cycle at depth 3 on back-to-back 64-, 65-, 100- and
68-byte fragments (bench run ``test=engine`` at commit 761f60e).

The worst paths by estimate were the 16-byte fold and the record decode into
the pack command, each with no margin; both stay on the list for the layout.
