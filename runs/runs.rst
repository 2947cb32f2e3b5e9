.. =====================================================================
.. runs.rst
.. Table of the runs of Alee-SGE
.. =====================================================================

=============
Alee-SGE runs
=============

Every run that decided something is listed below, with its record. Timing is
at the slow corner with 5% OCV and the specification's uncertainties. WNS and
TNS are eng_clk's unless marked (sh for shift mode). Hold is the hold-buffer
count where a clock tree was built, or the worst hold slack where sign-off
ran, and overflow is the global route's total.

.. table:: Runs

   ====  ==================================  ==========  ===========  ==========  =============  =============  ==========  =======
   Run   What                                Level       Stage        WNS (ps)    TNS (ps)       Hold buffers   Overflow    Cells
   ====  ==================================  ==========  ===========  ==========  =============  =============  ==========  =======
   R01   top datapath units, first           alee_sge    synthesis    -95 mesh    n/a            n/a            n/a         96,005
   R01   the same after the write-path       alee_sge    synthesis    -95 mesh    n/a            n/a            n/a         42,994
         rework
   R02   engine at STAGE_DEPTH 3             sge_engine  synthesis    0           n/a            n/a            n/a         38,226
   R02   engine at STAGE_DEPTH 4             sge_engine  synthesis    +3          n/a            n/a            n/a         41,221
   R03   first layout, depth 4               sge_engine  placement    +38.1       0              n/a            n/a         40,724
   R03   first layout, stand-in control      alee_sge    clock tree   -250.7      -1,733         15,676         396,480     47,036
   R04   first bench runs on the whole RTL   alee_sge    RTL          n/a         n/a            n/a            n/a         n/a
   R05   first mutant draw                   both        RTL          n/a         n/a            n/a            n/a         n/a
   R06   first real job control              alee_sge    clock tree   -1,062.7    -1,569,523     18,421         884,587     95,802
   R07   partition at STAGE_DEPTH 3          sge_engine  placement    +32.1       0              n/a            n/a         40,844
   R07   wide spine with the chains          alee_sge    global rte   -577.6      -196,925       n/a            2,892       126,808
   R08   second mutant draw                  both        RTL          n/a         n/a            n/a            n/a         n/a
   R09   first routed partition              sge_engine  GDS          +63.6       0              +2.8 (FF)      0           42,481
   R09   first top route                     alee_sge    det. route   n/a         n/a            n/a            2,849       n/a
   R10   RTL timing fixes at the top         alee_sge    placement    -314.3      -37,079        n/a            238         126,678
   R11   partition sign-off passes           sge_engine  GDS          +41.7       0              +1.5 (FF)      0           41,622
   R12   top RTL timing trials, not adopted  alee_sge    placement    -378.2      -52,179        n/a            n/a         132,489
   R13   first clean top route, sign-off     alee_sge    GDS          -24.8       n/a            3.91% area     633         n/a
   R14   partition sign-off, second flow     sge_engine  GDS          +36.7       0              +7.7 (FF)      n/a         42,241
   R14   top layout L5, whole sign-off       alee_sge    GDS          -239.2      n/a            3.40% area     n/a         n/a
   R15   partition in the top's folder       sge_engine  GDS          +36.7       0              +7.7 (FF)      n/a         42,241
   R15   top layout L9, functional met       alee_sge    GDS          -14.1 sh    n/a            4.93% area     n/a         n/a
   R15   top layout L11, whole sign-off      alee_sge    GDS          -104.3 sh   -352           6.84% area     n/a         n/a
   R16   partition in the project's folder   sge_engine  GDS          +36.7       0              +7.7 (FF)      n/a         42,241
   R16   top layout L12, M5 grid, spine      alee_sge    GDS          -0.6        -0.6           7.78% area     0           n/a
   R16   top layout L13, whole sign-off      alee_sge    GDS          -130.9 sh   -595           7.79% area     0           n/a
   R17   partition whole run, current bench  sge_engine  GDS          +36.7       0              +7.7 (FF)      n/a         42,241
   R17   L13, shift resets held, whole run   alee_sge    GDS          +7.5        0              7.79% area     0           n/a
   R18   partition rebuilt, chain outputs    sge_engine  GDS          +74.5       0              +9.0 (FF)      n/a         42,591
   R18   L14, top rebuilt                    alee_sge    GDS          +9.0        0              n/a            0           n/a
   R18   L15, test mode slew, whole run      alee_sge    GDS          +13.3       0              6.74% area     0           n/a
   R19   partition in the same folder        sge_engine  GDS          +74.5       0              +9.0 (FF)      n/a         42,591
   R19   L16 placed, setup repair there      alee_sge    placement    +38.3       0              n/a            n/a         n/a
   R19   L16, shift hold repair, whole run   alee_sge    GDS          +17.4       0              8.56% area     2 edges     n/a
   R20   partition in the same folder        sge_engine  GDS          +74.5       0              +9.0 (FF)      n/a         42,591
   R20   L17, memory clock lead, whole run   alee_sge    GDS          +20.3       0              8.22% area     0           n/a
   R21   L17, whole run, project's folder    alee_sge    GDS          +20.3       0              8.22% area     0           n/a
   R21   L18, pin segments, spine M6 pairs   alee_sge    GDS          +14.4       0              6.50% area     25 edges    n/a
   R21   L18, test inputs cut every 60 um    alee_sge    global rte   n/a         n/a            n/a            807 edges   n/a
   R21   L19, one M6 pair at the spine       alee_sge    GDS          +44.4       0              8.03% area     22 edges    n/a
   R21   L20, edge strips, whole run         alee_sge    GDS          +9.4        0              8.30% area     26 edges    n/a
   R22   clean rebuild, partition            sge_engine  GDS          +74.5       0              +9.0 (FF)      n/a         42,591
   R22   clean rebuild, L20, whole run       alee_sge    GDS          +9.4        0              8.30% area     26 edges    n/a
   R23   clock gates inferred, trial         alee_sge    synthesis    -26         n/a            n/a            n/a         74,048
   R24   shift waiver check, R22 layouts     both        GDS          n/a         n/a            n/a            n/a         n/a
   R25   RTL repair, partition P25 whole     sge_engine  GDS          +35.7       0              +6.6 (FF)      n/a         41,159
   R25   L21, mended RTL, flow of L20        alee_sge    det. route   n/a         n/a            n/a            72 edges    n/a
   R25   L22, region adjustments, stopped    alee_sge    GDS          n/a         n/a            n/a            47 edges    n/a
   R25   L23, port buffer ECO with BUFx2     alee_sge    GDS          -9.4 flat   -143.8         7.29% area     47 edges    n/a
   R25   L24, port buffers BUFx6f, whole     alee_sge    GDS          +18.0       0              7.29% area     47 edges    n/a
   R26   fence tracker, partition P25 whole  sge_engine  GDS          +35.7       0              +6.6 (FF)      n/a         41,159
   R26   spine 39.96, first tracker RTL      alee_sge    det. route   n/a         n/a            11,207         12,323      n/a
   R26   spine 39.96, fixed RTL              alee_sge    global rte   -159        n/a            12,221         21,624      n/a
   R26   spine 43.2                          alee_sge    global rte   n/a         n/a            n/a            17,450      n/a
   R26   spine 36.72, margins 3.24           alee_sge    global rte   n/a         n/a            n/a            26,573      n/a
   R26   same, boxes off the spine           alee_sge    det. route   -25.9 grt   n/a            9,197          1 edge      n/a
   R26   L25, spine 39.96, margins 3.24      alee_sge    det. route   -143.4      -3,208         9,256          2 edges     n/a
   R26   L25 with boxes over both rows       alee_sge    global rte   n/a         n/a            n/a            21,789      n/a
   R26   spine 43.2, margins 3.24            alee_sge    global rte   n/a         n/a            n/a            14,979      n/a
   R26   L24's floorplan and boxes           alee_sge    global rte   n/a         n/a            n/a            25,694      n/a
   R26   L25, boxes into the spine at 15%    alee_sge    global rte   n/a         n/a            n/a            17,305      n/a
   R27   pass-through over all columns       alee_sge    global rte   -111.8 grt  n/a            n/a            2 edges     n/a
   R27   channels at 25% density             alee_sge    placement    n/a         n/a            n/a            n/a         n/a
   R27   completion region, 90% demand       alee_sge    clock tree   -104 mesh   n/a            n/a            1080 edges  n/a
   R27   L26, completion FIFO region         alee_sge    det. route   +15.6       0              n/a            0 edges     n/a
   R27   L27, address counters too, whole    alee_sge    GDS          +35.2       0              +9.1 (FF)      0 edges     99,397
   R28   busy-engine weights, bench          alee_sge    RTL          n/a         n/a            n/a            n/a         n/a
   R28   L28, centred supply pins, whole     alee_sge    GDS          +26.2       0              +11.1 (FF)     0 edges     100,272
   R28   partition P25, new bench, whole     sge_engine  GDS          +35.7       0              +6.6 (FF)      n/a         41,159
   ====  ==================================  ==========  ===========  ==========  =============  =============  ==========  =======

The records are *R01: first synthesis of the top's crossings and writes*
through *R28: chain weights by busy engines and centred supply pins*, one file each
beside this table.
