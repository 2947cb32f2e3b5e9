.. =====================================================================
.. r06_top_spine.rst
.. Top global routes of the first spine and the first job control
.. =====================================================================

==========================================
R06: the first spine and the first control
==========================================

The top was placed and globally routed on several floorplans of the 20.5 um
spine, first with a stand-in for the job control and then with the first
real one, to find what overflows. Overflow was judged by layer from the
router's guides, over the spine, the west band and the partitions.

.. table:: Global route of the placed top

   =========================================  ==========  ================  ==============
   Variant                                    Overflow    Spine M2/M4/M6    Repair buffers
   =========================================  ==========  ================  ==============
   first floorplan, stand-in control          365,411     161/182/166%      3,748
   M6 and M7 cut 10% instead of 25%           402,807     162/179/141%      5,284
   broadcast and merge registers fixed in     2,106,855   553/220/184%      15,704
   the spine rows
   first real job control, 95,802 cells       884,587     204/195/161%      14,702
   =========================================  ==========  ================  ==============

Cause. The spine holds 4,720 um2 of cells in about 6,240 um2 of rows (76%).
The registers the plan puts there, merge stages (5,118 flops), pass-through
(1,088) and broadcasts (about 550), fill about 42% of the row length before
their logic, and fixing them there left no room for their multiplexers and
repair buffers. A vertical cut at the spine's west end crosses about 4,200
nets against about 1,400 horizontal tracks; about 1,800 of them are the
completion and save buses, which ran point to point from every engine to the
west band, where the plan has them on chains.

The placed top with the first job control missed eng_clk by 1,062.7 ps (TNS
-1,569,523 ps over 6,900 of 64,590 endpoints); its worst paths were inside
that control (completion port ready into the completion FIFO, a queue bank
select into the fragment address, a 43-bit increment). After the clock tree
setup was -2,447 ps and hold repair stopped at 18,421 buffers with 9,380
endpoints failing.

Fixes that followed: the job control was replaced by one that meets eng_clk
by synthesis estimate; the completion and save paths go on chains along the
spine; the spine is widened (design review W5 and W6).
