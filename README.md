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

The picture is the routed top of run R14 (layout L5, flow of commit
a7a86e7): the west band with the fifteen macros, eight partitions in two
rows of four around the spine, and the pass-through bus on M7 over the
middle columns.

## Status

The design is **not signed off**. The partition `sge_engine` is signed
off: its whole sign-off run on the flow of commit 4b32ca1 ends in SIGNOFF
PASS with 28 checks passed (run R14). The top `alee_sge` is routed to GDS
with no router violation, and its whole sign-off run (run R14, layout L5)
passes 20 checks, DRC, LVS and routing among them, and fails size,
electrical, slack, IR drop, levels, and four checks whose timing audit
did not finish within its time. Every miss is listed in
`signoff/pending`. Figures come from
commits 4b32ca1 to a7a86e7 and name their runs (records in
[runs/](runs/runs.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| eng_clk 1.06 GHz at SS with OCV, partition | sign-off setup +36.7 ps (SIGNOFF PASS) | R14 |
| eng_clk and mesh_clk at SS, top | sign-off setup -239.2 ps (reset pins of the west partitions), 272 of 32,065 ends; after the tree, ideal clocks: +47.2 / +9.6 ps | R14, R13 |
| ring_clk 250 MHz | partition met; top setup shift -322.0 ps on ring_rst_n into a partition | R14 |
| Hold at FF, both modes | partition +8.0 ps func, +7.7 ps shift; top -13.8 ps func on pass-through inputs | R14 |
| Flat timing across the hierarchy | setup -386.9 ps func SS, hold -117.3 ps shift SS (not met) | R14, own check |
| Read beats per 100 mesh cycles, sustained | 100.0 (goal 100) | bench test=workload |
| Engine bytes per eng_clk cycle, STAGE_DEPTH 3 | 16.00 (goal 16) | bench test=engine |
| Cells per partition (estimate 26,000) | 42,241 placed at STAGE_DEPTH 3 | R14 |
| Top's own cells (estimate 18,000; sign-off bar 54,000) | 95,741 (not met) | R14 |
| Utilization 58% partition, 52% top | 59.2% and 52.9% routed | R14, own check |
| Rectangle about 1.6:1, channels at most 12 um | 498.42 x 293.76 um (1.70:1), channels 11.88 um, spine 34.56 um | R14 |
| Routing M1-M5 partition, M1-M7 top | both routed with no violation; LVS passes at both levels | R14 |
| Skew 80 ps, insertion 350 ps, partition | 35.5 ps, 182.5 ps | R14, own check |
| Skew 100 ps, insertion 600 ps, top | eng_clk 149.7 ps, 645.8 ps (not met); mesh_clk 87.1, 435.6; ring_clk 65.2, 378.0 | R14, own check |
| Hold buffers under 8% / 10% of cell area | partition 1.70%; top 3.40% (eng_clk 2.46%, mesh_clk 0.76%, ports 0.14%, ring_clk 0.03%) | R14, own check |
| SLVT at most 35% of cells | partition 1.5%, top 12.0% | R14, own check |
| Static IR drop, 1.0% partition, 2.0% top | partition 0.70%; top 6.06% VDD, 8.61% VSS (not met) | R14 |
| Scan: every register on a chain, shift through every chain | 8 partition chains and 64 top chains shift after exactly their length | R14, own check |
| Mutants 85% / 70% | partition 29 of 30 and 19 of 20; top 27 of 30 (90%) and 19 of 20 | R14 |

## Closed and open

Closed: the specification, interface and plan review; the Murphi models of
the fault, resume and fence protocol and of the engine's context pipeline;
the full RTL of both levels; the reference model and the self-checking
bench, whose twelve runs pass, with coverage above 99% of lines and 98% of
branches at both levels and both mutant draws passing; constraints of both
modes at both levels; the partition to GDS and signed off; the top to GDS
with a clean route, equivalence, LVS and the crossing check passing.

Open, each listed in `signoff/pending`:

- the top's size, 95,741 cells against 54,000 (the compressed side FIFO of
  the specification's sizing section is not built);
- the top's slew on the chain inputs and slack on the raw reset and chain
  input nets that cross the die to the west partitions (run R14; layout L7
  of that run halves the setup miss and clears hold, and is the next
  step);
- the top's static IR drop at the write FIFO memories;
- the top's eng_clk tree (645.8 ps, 149.7 ps spread) and flat timing across
  both levels;
- RTL freeze, the top's hand-off views and the top's four-state reset
  simulation on its routed netlist;
- 66- and 67-byte fragments at source offsets 30 and 31 need more read
  beats per cycle than the fabric port gives, so one engine reaches 15.6
  to 15.8 bytes per cycle on them (design review S2).

The project's own checks (`make checks`, and `make flat-timing` at the
top; each fails on its faulty case with `make checks-bad`) are listed with
their figures in the table above.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, the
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
