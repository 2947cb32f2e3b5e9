# Alee-SGE

Alee-SGE is the scatter-gather CRC32C and dual-cast engine of a server
processor's data-movement accelerator. Decoded 256-bit descriptors queue at
the top in two 64x256 SRAMs and run on eight identical engine partitions.
Each engine gathers misaligned source fragments into one dense stream, folds
CRC32C over it at 16 bytes per cycle, and writes the stream to two
destinations with independent byte offsets. A page fault stops a job at a
beat boundary and saves its CRC residue and offsets; a resume combines the
saved residue with the CRC of the rest. The block runs eng_clk at 1.06 GHz,
the fabric ports on mesh_clk at 1.0 GHz and a register ring on ring_clk at
250 MHz, in ASAP7, with fifteen SRAM macros at the top.

![Routed top level](doc/images/alee_sge_routed.png)

The picture is the routed top of run R28 (layout L28, commit 4c3c9e4),
drawn by `make picture LEVEL=alee_sge PICTURE_STAGE=6_final`: the west band
with the fifteen macros, eight partitions in two rows of four around the
spine, and the pass-through bus on M7 over the middle columns. The routed
partition (layout P25) is shown in
[doc/images/sge_engine_routed.png](doc/images/sge_engine_routed.png).

## Status

The design is **not signed off**: the top's whole sign-off run on layout
L28 ends in SIGNOFF OPEN, with 27 checks passed and two open, both listed in
`signoff/pending` (the top's size, and the IR figure that the check reads
at the partitions, a fault of the check). The project's own checks of the
top pass, the IR check of the top's own cells among them. The partition
`sge_engine` is signed off on the same RTL and bench: its whole run on
layout P25 ends in SIGNOFF PASS with 27 checks passed (run R28). Run R28
(record in [runs/r28_busy_engine_weights.rst](runs/r28_busy_engine_weights.rst))
weighs the east stream of each merge and completion chain column by the
busy engines east of it, so that the read port holds one beat per mesh_clk
cycle whichever engines are enabled or idle, centres the rows of supply pin
segments on the top's M7 straps, and took the top to GDS on L27's floorplan
(layout L28). The RTL is frozen at commit 6f537df. Figures marked R28 come
from commit 4c3c9e4 (RTL of 6f537df, supply pins of 5a80ff0); earlier runs
name theirs in their records ([runs/](runs/runs.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| eng_clk 1.06 GHz at SS with OCV, partition | sign-off setup +35.7 ps (SIGNOFF PASS) | R28 (P25) |
| eng_clk and mesh_clk at SS, top | setup and hold met in both modes at SS, TT and FF in sign-off: worst setup +26.2 ps at SS, worst hold +11.1 ps at FF | R28, L28 |
| ring_clk 250 MHz | met in function at every corner; in shift every domain runs on scan_clk, which meets setup and hold, with the reset pins held released | R28, L28 |
| Hold at FF, both modes | partition +6.6 ps; top +11.1 ps | R28 (P25), R28 |
| Flat timing across the hierarchy | met in both modes: func SS +27.1 / +22.5 ps, FF +228.1 / +11.5 ps; shift SS +314.0 / +22.5 ps, FF +619.8 / +13.0 ps (setup / hold) | R28, L28, own check |
| Read beats per 100 mesh cycles, sustained | 100.0 (goal 100, bench test=workload); 100.0 with one long job open (long_job_open, at least 95), and 100.0 with the long job and two fenced jobs waiting for it on engines 0 to 2 and a stream on engines 3 to 7 (long_job_open's third window, at least 99); 100.0 with ENABLE at 0xDF, 0xE7 and 0x1F (read_rate_subsets, at least 99) | bench, R28 |
| Engine bytes per eng_clk cycle, STAGE_DEPTH 3 | 16.00 (goal 16) | bench test=engine |
| Cells per partition (estimate 26,000) | 41,159 placed at STAGE_DEPTH 3 | R26 |
| Top's own cells (estimate 18,000; sign-off bar 54,000) | 100,272 on L28, 100,489 synthesized (not met); 74,048 in a synthesis trial with clock gates on the RTL before the repair of R25 | R28, R23 |
| Utilization 58% partition, 52% top | partition 59.5% (P25); top 51.5% (cells 20,731 um2 and macros 7,513 um2 over the core less the partitions), within the 50 to 54% allowed | R28 (P25), R28, own check |
| Rectangle about 1.6:1, channels at most 12 um | 498.42 x 301.32 um (1.65:1), channels 11.88 um, spine 39.96 um, rows 3.24 um from the north and south edges | R26 |
| Routing M1-M5 partition, M1-M7 top | both routed with no violation; DRC and LVS pass in sign-off | R28 (P25), R28 |
| Skew 80 ps, insertion 350 ps, partition | eng_clk 8.4 ps, 171.0 ps; ring_clk 4.2 ps, 122.6 ps | R28 (P25), own check |
| Skew 100 ps, insertion 600 ps, top | eng_clk 51.2 ps, 515.7 ps; mesh_clk 42.7, 474.2; ring_clk 13.5, 410.6 (skew from midway arrivals, memory clock pins included) | R28, L28, own check |
| Hold buffers under 8% / 10% of cell area | partition 2.19%; top 6.68% | R28 (P25), R28, own check |
| SLVT at most 35% of cells | partition 1.1%, top 10.1% | R28 (P25), R28, own check |
| Static IR drop at SS, 0.63 V: 1.0% partition, 2.0% (12.6 mV) top | partition 0.72% (R28, P25); top 6.16% VDD, 6.27% VSS at the points where the check puts each partition's current (a fault of the check); the top's own cells VDD 1.80% (11.4 mV) and VSS 1.83% (11.5 mV), with the M7 pin segments as sources | R28, own check ir_cells |
| Scan: every register on a chain, shift through every chain | 8 partition chains and 64 top chains shift after exactly their length | R28, own check |
| Shift-mode hold waivers inside scan_clk end only at scan flops' D pins | every waived pin a scan flop's D at both levels | R28, own check shift_waivers |
| No control output unknown after reset | partition and top, RTL and routed netlists | R28, own check |
| Mutants 85% / 70% | partition 28 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | R28 |

## Closed and open

Closed: the specification, interface and plan review; the Murphi models of
the fault, resume and fence protocol and of the engine's context pipeline;
the full RTL of both levels, frozen at commit 6f537df after the chain
weights of R28; the reference model and the self-checking bench, whose
twelve runs (six of them with a second case chained behind) pass, with the
coverage check passing at both levels and both mutant draws passing at both
levels; constraints of both modes at both levels; the partition to GDS and
signed off; the top to GDS on layout L28 with a clean route, setup and hold
met in both modes at every corner, slew, load and port buffer checks met,
equivalence, the rtl check, DRC, LVS, the crossing check and the timing
audit passing, clock insertion and skew within the plan, and the static
drop of the top's own cells within its 2.0% share; the hand-off views of
both levels (`make handoff`), written from layouts L28 and P25.

RTL freeze: the RTL under `rtl/` is frozen at commit 6f537df, the chain
weights of run R28, which mended the read rate that fell with engines left
out or idle, as the bench case read_rate_subsets shows. A later RTL change
needs a reason from a report, a review or a failing test. A smaller top
(the size item below) is such a change, and needs its own architecture
review.

No ECO or metal script became unneeded in runs R26 to R28. The routing
hook's capacity boxes were changed in place in run R26 (commit ac54779);
the version of layouts L22 and L24 runs at commit 51e6400.

Open, each listed in `signoff/pending` unless marked otherwise:

- the top's size, 100,272 cells on L28 against 54,000 (100,489 synthesized,
  27,047 registers), most of the registers in the merge stages, side
  FIFOs, chains and pass-through, at about 3.7 cells each. Three attempts
  missed the bar: the write-path rework and the compressed side FIFO, which
  are built, and clock gates inferred in a synthesis trial, which reached
  74,048 cells (R23). A smaller top needs fewer registers, which is a
  change of the architecture;
- the top's static IR drop in sign-off, VDD 6.16% and VSS 6.27% at SS on
  L28. The check puts each partition's whole current into one point of one
  of its pin straps, and reads that figure there. This is listed as a fault
  of the check (a 'tool:' row, tried again in run R28 with the check's
  version 1.6d), and the project's own check `make ir-cells`, which reads
  the same analysis with the partitions' own pins left out, stands in for
  the top's own cells: VDD 1.80% (11.4 mV) and VSS 1.83% (11.5 mV) against
  12.6 mV. Since that analysis lumps each partition's current at one
  point, the own check is an estimate of the top's share;
- three top mutants survive (see the verification plan, section 6): the
  address counter load of write FIFO A and the second entry of column 1's
  save chain stage, which no bench run reaches, and the fifth cycle of the
  merge input settle counter, a margin for a reset copy that sees the
  assertion one edge late, which no simulation without delays can show (not
  a pending row);
- the top's utilization, 51.5% on L28, is within the 50 to 54% that the
  floorplan check allows and 0.5 points under the 52% target (not a
  pending row);
- the scheduler's copy of each engine's hold is taken from the CONTROL
  writes leaving the top's node, so it agrees with the engine's register
  only while the ring master sends a write again until it is acknowledged,
  as the interface description requires (not a pending row);
- 66- and 67-byte fragments at source offsets 30 and 31 need more read
  beats per cycle than the fabric port gives, so one engine reaches 15.6
  to 15.8 bytes per cycle on them (design review S2).

The layout tool's own noise cures are turned off at the top (see
[tools/README.rst](tools/README.rst)), because sign-off times by tables
without crosstalk or noise; noise on the top's long nets is therefore not
judged.

The project's own checks (`make checks`, and `make flat-timing` and `make
ir-cells` at the top; each fails on its faulty case with `make
checks-bad`) are listed with their figures in the table above. The check
`make shift-waivers` stands as the proof of the hold waivers that the
shift constraints keep between domains, which lie inside scan_clk: every
pin that they waive and that the source domain reaches is a scan flop's D
pin, which a shift never loads (*Alee-SGE block specification*, section
6). The flat check takes each port budget from the register that the top's
own routed stage puts at the mean clock arrival, at each corner, and the
exceptions from the project's constraints. The IR check of the top's own
cells reads the sign-off analysis, which runs at SS, against 2% of the
0.63 V rail, and fails on a power pin above that rail.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both levels, the
partition's flow through global placement with its placed checks, the
equivalence proof of that netlist against the RTL, sign-off's early checks of
both levels, and the floorplan and scan check. `make signoff` takes both
levels to GDS, runs the sign-off command on each and then the project's own
checks on the routed stages; `make model` runs the Murphi models; `make
bench` runs one bench run in the simulator. `make handoff LEVEL=alee_sge`
(or `LEVEL=sge_engine`) collects a routed level's GDS, LEF, Liberty views
of three corners, netlist, SPEF and the SDC of both modes into
`build/handoff/LEVEL`, as the integration notes describe in section 5.

Tools the project needs: the machine's `signoff` command (sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, KLayout, Python 3, and rumur for the models. The
synthesis, layout, simulation and equivalence tools and the steps each one
runs are listed in [tools/README.rst](tools/README.rst).

Build products go to `build/`, which CI creates; for long runs make it a link
to a folder under /var/cache.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification
  with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, protocols, registers
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes
- [doc/verification.rst](doc/verification.rst): bench, model and runs
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/runs.rst](runs/runs.rst): the run table and records
