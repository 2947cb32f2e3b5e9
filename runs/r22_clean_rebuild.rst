.. =====================================================================
.. r22_clean_rebuild.rst
.. Both levels rebuilt from a clean checkout
.. =====================================================================

===================================================
R22: both levels rebuilt from a clean checkout
===================================================

This run takes commit 091cf24 from a fresh clone with an empty build folder
through ``make signoff THREADS=6``: both levels to GDS, the partition's
views, the sign-off command on each level and the project's own checks on
the routed stages. The flow is that of layout L20 (R21), and the commit adds
only the thread count of the two sign-off runs.

1. Rebuild
----------

The rebuilt netlists are the same files as those of the R21 build folder:

.. table:: Netlists of the rebuild against R21 (first hex digits of SHA-256)

   ======================  ====================  ====================
   File                    R21 folder            Clean rebuild
   ======================  ====================  ====================
   top, synthesized        9766f0c9f12e96bef295  9766f0c9f12e96bef295
   top, final              dd29ece2ef9d285984a7  dd29ece2ef9d285984a7
   partition, final        ffbd27c529ec790dde01  ffbd27c529ec790dde01
   ======================  ====================  ====================


The partition's routed picture (``make picture LEVEL=sge_engine
PICTURE_STAGE=6_final PICTURE_WIDTH=500``) is
`doc/images/sge_engine_routed.png <../doc/images/sge_engine_routed.png>`_.

2. First attempt
----------------

The first attempt ran a whole top run in the R21 build folder beside the
clean rebuild. With two top runs at once the machine slowed until a plain
file read stalled for half an hour, and both sign-off runs were lost when
their session was restarted. The run in the R21 folder had by then repeated
the rtl check with its pending row in place, which now reads OPEN with the
same 1,570 registers, and the IR check with the same 5.16% and 4.90%. The
clean rebuild had finished the partition's whole run. The top's run of the
clean rebuild was then made again alone, with ``--record``, and the top's
own checks were run from the same make targets as ``make signoff`` runs
them.

3. Partition
------------

The partition's whole run in the rebuild ended in:

::

   PASS  rtl          6 of 6 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 940 s
   SIGNOFF PASS sge_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of R18, since the layout is the same: setup +74.5 ps
at SS, hold +9.0 ps at FF, IR drop 0.58%, 42,591 placed cells, and mutants
30 of 30 and 20 of 20.

4. Top
------

The top's whole run in the rebuild (``-j 8``, 7,805 s) ended in:

::

   OPEN  size         1 of 2 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  slack        39 of 39 items passed, 1107 s
   OPEN  rtl          5 of 6 items passed, 1616 s
   OPEN  ir           0 of 2 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 3834 s
   PASS  sdc          25 of 25 items passed, 7805 s
   SIGNOFF OPEN alee_sge (not signed off): 26 passed; open: size, rtl, ir; not applicable: frozen, antenna, rebuilt, faults

This is the first whole run of L20 in which nothing fails. The three open
items are those of signoff/pending. The rtl check leaves the same 1,570
registers without a partner as in R21. The sign-off equiv check of this run
proves every register's next state in the final netlist equal to the
synthesized netlist, and the rtl check proved that same synthesized netlist
(through the final netlist of L17) equal to the RTL in R20 and R21, so the
miss is the check's. The equivalence checker proves the rebuilt final
netlist equal to the RTL with scan_en at 0 (``make equiv LEVEL=alee_sge
EQUIV_STAGE=6_final``, verdict EQUIVALENT). The IR check reads VDD 5.16% at
u_engine_1 and VSS 4.90% at u_engine_7, as in R21. Mutants: 29 of 30 caught
(one proved equivalent) and 19 of 20 in control logic.

The project's own checks, run from the make targets that ``make signoff``
runs, all pass. The check ir_cells first ran before the sign-off run had
written its IR analysis and failed on the missing file, as it must. Run
again after the analysis, it passed.

5. Closing figures
------------------

Sign-off slack of both levels by mode and corner is listed below. TNS is 0
in every mode and corner at both levels.

.. table:: Sign-off WNS by level, mode and corner, in ps (setup / hold)

   ==========  ======  ================  ================  ================
   Level       Mode    SS                TT                FF
   ==========  ======  ================  ================  ================
   sge_engine  func    +74.5 / +19.7     +164.4 / +14.7    +196.4 / +9.4
   sge_engine  shift   +339.5 / +19.2    +527.6 / +14.0    +603.6 / +9.0
   alee_sge    func    +9.4 / +15.0      +143.8 / +10.6    +211.3 / +5.9
   alee_sge    shift   +257.5 / +19.6    +476.5 / +13.7    +594.2 / +7.8
   ==========  ======  ================  ================  ================


The flat timing across the hierarchy (own check, both levels' netlists and
parasitics) is listed below. The partition has no level below it, so its
sign-off timing is already flat.

.. table:: Flat WNS of the top, in ps (setup / hold, TNS 0)

   ======  ================  ================
   Mode    SS                FF
   ======  ================  ================
   func    +16.1 / +14.9     +211.5 / +3.6
   shift   +253.7 / +19.2    +589.7 / +5.1
   ======  ================  ================


The remaining figures of both levels are listed below. They hold for both
modes, since both modes time the same layout.

.. table:: Layout figures by level

   ===================  ===================================  ===================================
   Figure               sge_engine                           alee_sge
   ===================  ===================================  ===================================
   verdict              SIGNOFF PASS, 28 passed              SIGNOFF OPEN, 26 passed, open:
                                                             size, rtl, ir
   DRC                  pass                                 pass
   LVS                  pass                                 pass
   antenna              0 violations in the router's check   0 violations in the router's check
                        (the sign-off check is not           (the sign-off check is not
                        applicable to the kit)               applicable to the kit)
   IR drop VDD / VSS    0.58% / 0.58% (limit 1%)             5.16% / 4.90% (sign-off, tool row);
                                                             own cells 1.87% / 1.54% (limit 2%)
   hold buffers         1.75% (eng_clk 1.35, ports 0.39,     8.30% (eng_clk 6.22, mesh_clk 1.88,
                        ring_clk 0.01)                       ports 0.15, ring_clk 0.03,
                                                             unloaded 0.02)
   SLVT share           1.7%                                 10.4%
   skew, insertion      eng_clk 7.8, 177.0 ps;               eng_clk 70.0, 578.4 ps;
                        ring_clk 5.7, 100.4 ps               mesh_clk 57.8, 521.8 ps;
                                                             ring_clk 13.5, 426.6 ps
   utilization          59.4%                                53.5%
   die                  91.8 x 127.44 um (11,699 um2)        498.42 x 295.92 um (147,492 um2)
   ===================  ===================================  ===================================


Nothing failed in this run apart from the first attempt above. Noise and
crosstalk on the top's long nets are not judged, as in earlier runs.
