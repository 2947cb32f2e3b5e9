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

The picture is the routed top of run R15 (layout L11, flow of commit
c849232): the west band with the fifteen macros, eight partitions in two
rows of four around the spine, and the pass-through bus on M7 over the
middle columns.

## Status

The design is **not signed off**. The partition `sge_engine` is signed
off: its whole sign-off run ends in SIGNOFF PASS with 28 checks passed
(run R15, the same routed netlist as R14, in the build folder that the top
takes its views from). The top `alee_sge` is routed to GDS with no router
violation on layout L11 (flow of commit c849232), and meets functional
setup and hold at SS and FF. Its whole sign-off run (run R15, record in
[runs/r15_top_routed_repair.rst](runs/r15_top_routed_repair.rst)) ends in
SIGNOFF FAIL with 24 checks passed, DRC, LVS, routing and the timing audit
among them. It misses the top's cell count, the static IR drop, nine slew
pins and two reset release paths in shift mode, and fails levels (the
partition's run, on the same GDS, named a build folder outside the project)
and record (the figures moved with the new layout). Every miss is listed in
`signoff/pending`. Figures name their runs (records in
[runs/](runs/runs.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| eng_clk 1.06 GHz at SS with OCV, partition | sign-off setup +36.7 ps (SIGNOFF PASS) | R15 |
| eng_clk and mesh_clk at SS, top | functional setup and hold met at SS, TT and FF in sign-off | R15, L11 |
| ring_clk 250 MHz | functional mode met; shift mode misses on the reset release of ring_rst_n into u_engine_1 (-104.3 ps) and mesh_rst_n into its port synchronizer (-75.8 ps), where scan_clk's 300 ps uncertainty comes off the 900 ps bound | R15, L11 |
| Hold at FF, both modes | partition +8.0 ps func, +7.7 ps shift; top met in both modes | R15 |
| Flat timing across the hierarchy | func met: SS +10.8 / +9.3 ps, FF +196.4 / +5.4 ps (setup / hold); shift SS setup -219.0 ps (reset release), shift FF output hold -31.7 ps | R15, L11, own check |
| Read beats per 100 mesh cycles, sustained | 100.0 (goal 100) | bench test=workload |
| Engine bytes per eng_clk cycle, STAGE_DEPTH 3 | 16.00 (goal 16) | bench test=engine |
| Cells per partition (estimate 26,000) | 42,241 placed at STAGE_DEPTH 3 | R15 |
| Top's own cells (estimate 18,000; sign-off bar 54,000) | 95,943 (not met) | R15 |
| Utilization 58% partition, 52% top | 59.2% and 54.3% routed (top not met) | R15, own check |
| Rectangle about 1.6:1, channels at most 12 um | 498.42 x 293.76 um (1.70:1), channels 11.88 um, spine 34.56 um | R15 |
| Routing M1-M5 partition, M1-M7 top | both routed with no violation; LVS passes at both levels | R15 |
| Skew 80 ps, insertion 350 ps, partition | 35.5 ps, 182.5 ps | R15, own check |
| Skew 100 ps, insertion 600 ps, top | eng_clk 142.6 ps, 568.8 ps (not met); mesh_clk 90.6, 469.8; ring_clk 71.0, 417.7 | R15, L11, own check |
| Hold buffers under 8% / 10% of cell area | partition 1.70%; top 6.84% (eng_clk 5.69%, mesh_clk 0.90%, ports 0.14%, ring_clk 0.03%) | R15, own check |
| SLVT at most 35% of cells | partition 1.5%, top 11.2% | R15, own check |
| Static IR drop, 1.0% partition, 2.0% top | partition 0.70%; top 3.08% VDD, 3.95% VSS (not met; 6.06% and 8.61% before the band grid) | R15 |
| Scan: every register on a chain, shift through every chain | 8 partition chains and 64 top chains shift after exactly their length | R15, own check |
| No control output unknown after reset | partition and top, RTL and routed netlists | R15, own check |
| Mutants 85% / 70% | partition 29 of 30 and 19 of 20; top 27 of 30 (90%) and 19 of 20 | R15 |

## Closed and open

Closed: the specification, interface and plan review; the Murphi models of
the fault, resume and fence protocol and of the engine's context pipeline;
the full RTL of both levels; the reference model and the self-checking
bench, whose twelve runs pass, with coverage above 99% of lines and 98% of
branches at both levels and both mutant draws passing; constraints of both
modes at both levels; the partition to GDS and signed off; the top to GDS
with a clean route, functional timing met at every corner, equivalence, LVS,
the crossing check and the timing audit passing; hand-off views of both
levels (`make handoff`).

Open, each listed in `signoff/pending`:

- the top's size, 95,943 cells against 54,000: 25,910 registers, most of
  them in the merge stages, side FIFOs, chains and pass-through, at about
  3.7 cells each. The compressed side FIFO is built, and a smaller top
  needs a change of the architecture with its own review, so RTL freeze is
  not declared;
- the top's static IR drop, now in the band rows beside the register
  files and the spine rows under the north partitions;
- nine slew pins at SS and the two reset release paths in shift mode;
- the top's eng_clk tree (568.8 ps, 142.6 ps spread), its utilization
  (54.3%) and flat timing in shift mode;
- 66- and 67-byte fragments at source offsets 30 and 31 need more read
  beats per cycle than the fabric port gives, so one engine reaches 15.6
  to 15.8 bytes per cycle on them (design review S2).

The layout tool's own noise cures are turned off at the top (see
[tools/README.rst](tools/README.rst)), because sign-off times by tables
without crosstalk or noise; noise on the top's long nets is therefore not
judged.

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
