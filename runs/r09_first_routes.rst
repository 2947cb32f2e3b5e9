.. =====================================================================
.. r09_first_routes.rst
.. First routed partition, GDS and sign-off; first top route
.. =====================================================================

==================================================
R09: first routed partition and first top route
==================================================

The flow gained its routing, fill and GDS stages, and the partition's views
are now written from its routed database with extracted parasitics, one
corner a session. The partition went to GDS and through a whole sign-off
run; the top went through detailed routing once (commits 3441833 and
c082014).

The first whole run of the partition (commit 3441833 before the last flow
fixes) passed 22 checks, among them bench, coverage, mutants, equivalence,
gate simulation, LVS, grid, routing, DRC, clocks (skew and insertion),
placement and power, and failed these:

.. table:: Partition sign-off misses, first whole run

   ===========  ==============================================================
   Check        Figure and cause
   ===========  ==============================================================
   slack        setup func SS -294.8 ps over 805 endpoints; hold shift FF -2.1 ps
   structure    13 unread inputs, the context word's spare bits among them
   crossings    ring acknowledge synchronizer stage 1 fed a lockup latch
   electrical   scan_in[0] met logic with no buffer
   ir           VSS drop 1.0014% against 1%
   ===========  ==============================================================

An earlier run on the same day failed DRC rule M4.W.2 on the grid: M3
straps under the M5 straps needed M4 runs along their whole length. The
grid now joins the M2 rails to the M5 straps in via stacks, and that run's
DRC passed. The same run showed nets named like cells (the scan enable
tree), which stopped the netlist readers of several checks; the nets were
renamed.

The setup miss came from repairing with the scan enable free: its shift
budget of 3 ns counted as a functional path, and repair spent its effort
there (-3,338 ps). The flow now repairs setup with the enable held and then
hold alone with it free. The synchronizer fault came from the chain order;
the stitching now keeps a first stage and its second stage adjacent. Both
fixes are in the flow, not yet through a whole run.

The top routed globally at 2,849 overflow after the same enable problem
inserted 30,604 buffers, and in the run before it, with the earlier repair,
detailed routing finished with 43 shorts, which stop the extraction. The
top has no GDS and no whole sign-off run yet.

A second whole run of the partition, with both flow fixes (commit c082014),
passed 25 checks. Slack, crossings, IR drop and the chain input buffers now
pass; two checks stay open.

.. table:: Partition sign-off, second whole run

   ====================  ===================================================
   Item                  Figure
   ====================  ===================================================
   setup slack, worst    +63.6 ps
   hold slack, worst     +2.8 ps
   power                 19.8 mW
   cell area             6,567.9 um2
   electrical            229 scan enable pins at 0.343 ns slew (limit 0.32)
   structure             13 unread inputs not yet listed with reasons
   ====================  ===================================================

The slew miss is on the scan enable tree: with the enable held by case
analysis in the repair steps, its leaf nets got no slew repair. The flow now
runs slew repair in the window where the enable is free.

A third whole run, with leaves of the enable tree every 6 um and slew repair
while the enable is free (commit 25acbcc's flow), cleared the slew misses.
It failed gate simulation, because the assertions that the top's timing
changes brought in fired on random start states before the first reset. The
assertions are now checked from the first reset on, and gate simulation
alone passes on commit 47eb052. The unread inputs stay open.
