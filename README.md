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

![Placed top level](doc/images/alee_sge_placed.png)

The picture is the placed top of run R07: the west band with the fifteen
macros, eight partitions in two rows of four, and the spine between them.

## Status

The design is **not signed off**. The partition `sge_engine` is signed
off: its whole sign-off run on commit f3987f3 ends in SIGNOFF PASS with 27
checks passed (run R11). The top has been detailed-routed once, with 43
shorts that stop extraction, so it has no GDS and no sign-off run yet.
Figures below come from commits 3441833 to f3987f3; each names its run
(records in [runs/](runs/runs.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| eng_clk 1.06 GHz at SS with OCV, partition | sign-off setup slack +41.7 ps (SIGNOFF PASS) | R11 |
| eng_clk 1.06 GHz at SS with OCV, top | WNS -314.3 ps, TNS -37,079 ps at placement (not met) | R10 |
| mesh_clk 1.0 GHz, top | WNS -483.0 ps, TNS -57,690 ps at placement (not met) | R10 |
| ring_clk 250 MHz | partition met in sign-off; top met at placement (+1,070.3 ps) with a stitching that main does not keep | R09, R10 |
| Hold at FF, both modes | partition +8.7 ps func, +1.5 ps shift in sign-off; top not routed clean | R11 |
| Read beats per 100 mesh cycles, sustained | 100.0 (goal 100) | bench test=workload |
| Engine bytes per eng_clk cycle, STAGE_DEPTH 3 | 16.00 (goal 16) | bench test=engine |
| Cells per partition (estimate 26,000) | 40,844 placed (39,217 logic, 1,627 taps) at STAGE_DEPTH 3 | R07 |
| Top's own cells (estimate 18,000) | 95,660 synthesized (25,910 registers), 126,678 placed | R10 |
| Utilization 58% partition, 52% top | 58.8% partition routed (sign-off), 51.8% top placed | R11, R10 |
| Rectangle about 1.6:1, channels at most 12 um | 498.42 x 293.76 um (1.70:1), channels 11.88 um, spine 34.56 um | R07 |
| Routing M1-M5 partition, M1-M7 top | partition routed to M5, 0 DRC, LVS clean; top not routed clean | R11 |
| Skew 80 ps, insertion 350 ps, partition | 35.2 ps, 179.8 ps (own check); sign-off clocks pass | R09 |
| Skew 100 ps, insertion 600 ps, top | 685 ps, 1,946 ps on eng_clk after a first tree (not met) | own check |
| Hold buffers under 8% / 10% of cell area | partition 1.26%; top 13.63% after a first tree (not met) | own check |
| SLVT at most 35% of cells | 3.0% partition, 10.1% top | own check |
| Static IR drop, partition's share 1.0% | 0.72% | R11 |
| Global route of the top without overflow | 238 overflow (not met) | R10 |
| Mutants 85% / 70% | partition 29 of 30 and 19 of 20; top 27 of 30 (90%) and 19 of 20 | sign-off mutants check, twelve bench runs |

## Closed and open

Closed: the specification, interface and plan review; the Murphi models of
the fault, resume and fence protocol and of the engine's context pipeline; the
full RTL of both levels; the reference model and the self-checking bench,
whose twelve runs pass; constraints of both modes at both levels, which pass
sign-off's early checks; the flow through placement at both levels with scan
stitched, and the partition's placed netlist proved equal to its RTL.

Open, each listed in `signoff/pending` where sign-off checks it:

- the spine is too small for its registers and buses (design review W5);
- the top's timing at placement, eng_clk -314 ps and mesh_clk -483 ps (run R10), and its hold repair;
- the top's detailed route (43 shorts), GDS and whole sign-off run, and flat
  timing across both levels, which waits for it;
- the top's clock tree (eng_clk insertion 1,946 ps, skew 685 ps) and its
  hold-buffer area (13.63% against 10%), from the project's own checks after
  the top's tree on placed partition views.

The project's own checks (`make checks`; each fails on its faulty case with
`make checks-bad`) pass on the partition: hold buffers 1.26% of cell area,
SLVT 3.0%, eng_clk insertion 179.8 ps and skew 35.2 ps, utilization 58.9%
routed, all eight chains shift, and no control output is unknown after reset.
- 66- and 67-byte fragments at source offsets 30 and 31 need more read beats
  per cycle than the fabric port gives, so one engine reaches 15.6 to 15.8
  bytes per cycle on them (design review S2).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, the
partition's flow through global placement with its placed checks, the
equivalence proof of that netlist against the RTL, sign-off's early checks of
both levels, and the floorplan and scan check. `make signoff` runs the whole
flow and the sign-off command of both levels; `make model` runs the Murphi
models; `make bench` runs one bench run in the simulator.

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
