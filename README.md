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

The picture is the routed top of run R16 (layout L13, flow of commit
a362452): the west band with the fifteen macros, eight partitions in two
rows of four around the spine, and the pass-through bus on M7 over the
middle columns.

## Status

The design is **not signed off**. The partition `sge_engine` is signed
off: its whole sign-off run in the project's build folder on commit
9412d5e ends in SIGNOFF PASS with 27 checks passed (run R17, the routed
netlist of R14). The top
`alee_sge` is routed to GDS with no router violation on layout L13 (flow
of commit a362452). Its whole sign-off run on commit cc0f5dc (run R17,
record in [runs/r17_shift_resets_freeze.rst](runs/r17_shift_resets_freeze.rst))
ends in SIGNOFF OPEN with 26 checks passed and none failed: setup and hold
in both modes at every corner, DRC, LVS, routing, levels, mutants and the
timing audit pass. Three items stay open: the top's cell count (95,741
against 54,000), four slew pins on two nets (346.9 ps against 320 ps), and
the IR check, which puts each partition's current into one point of one
strap and is listed as a fault of the check. The project's own checks
still miss flat shift hold at the fabric request outputs (-25.2 ps at FF)
and the static drop at the top's own cells (2.25% against 2%). Every miss
is listed in `signoff/pending`. The RTL is frozen at commit 47eb052.
Figures name their runs (records in [runs/](runs/runs.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| eng_clk 1.06 GHz at SS with OCV, partition | sign-off setup +36.7 ps (SIGNOFF PASS) | R17 |
| eng_clk and mesh_clk at SS, top | setup and hold met in both modes at SS, TT and FF in sign-off (setup +7.5 ps, hold +16.9 ps); placed timing before the tree -319.2 ps (eng_clk) and -341.7 ps (mesh_clk) | R17, L13 |
| ring_clk 250 MHz | met in function at every corner; in shift every domain runs on scan_clk, which meets setup and hold, with the reset pins held released | R17, L13 |
| Hold at FF, both modes | partition +7.7 ps; top +16.9 ps in both modes | R17 |
| Flat timing across the hierarchy | func met: SS +3.4 / +37.5 ps, FF +194.6 / +13.7 ps (setup / hold); shift setup +227.2 ps at SS; shift hold -7.7 ps at SS and -25.2 ps at FF at the fabric request outputs (not met) | R17, L13, own check |
| Read beats per 100 mesh cycles, sustained | 100.0 (goal 100) | bench test=workload |
| Engine bytes per eng_clk cycle, STAGE_DEPTH 3 | 16.00 (goal 16) | bench test=engine |
| Cells per partition (estimate 26,000) | 42,241 placed at STAGE_DEPTH 3 | R14 |
| Top's own cells (estimate 18,000; sign-off bar 54,000) | 95,741 (not met) | R17 |
| Utilization 58% partition, 52% top | 59.2% and 54.0% routed (50 to 54% allowed on the final layout) | R15, R16, own check |
| Rectangle about 1.6:1, channels at most 12 um | 498.42 x 295.92 um (1.68:1), channels 11.88 um, spine 36.72 um | R16 |
| Routing M1-M5 partition, M1-M7 top | both routed with no violation; DRC and LVS pass at both levels | R16, R17 |
| Skew 80 ps, insertion 350 ps, partition | eng_clk 9.4 ps, 182.5 ps; ring_clk 1.9 ps, 111.3 ps | R17, own check |
| Skew 100 ps, insertion 600 ps, top | eng_clk 48.5 ps, 578.7 ps; mesh_clk 27.2, 480.2; ring_clk 6.6, 432.6 (skew from midway arrivals; sign-off's own figure, latest late less earliest early, is 128.8 ps and has no limit) | R17, L13, own check |
| Hold buffers under 8% / 10% of cell area | partition 1.70%; top 7.79% (eng_clk 6.14%, mesh_clk 1.44%, ports 0.15%, ring_clk 0.03%) | R15, R16, own check |
| SLVT at most 35% of cells | partition 1.5%, top 13.0% | R15, R16, own check |
| Static IR drop, 1.0% partition, 2.0% top | partition 0.70%; top 5.63% VDD, 5.40% VSS at the points where the check puts each partition's current (a fault of the check); the top's own cells 2.25% and 2.24% (not met) | R16, R17, own check ir_cells |
| Scan: every register on a chain, shift through every chain | 8 partition chains and 64 top chains shift after exactly their length | R16, own check |
| No control output unknown after reset | partition and top, RTL and routed netlists | R16, own check |
| Mutants 85% / 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | R17 |

## Closed and open

Closed: the specification, interface and plan review; the Murphi models of
the fault, resume and fence protocol and of the engine's context pipeline;
the full RTL of both levels, frozen at commit 47eb052; the reference model
and the self-checking bench, whose twelve runs pass, with coverage above
99% of lines and 98% of branches at both levels and both mutant draws
passing; constraints of both modes at both levels; the partition to GDS
and signed off; the top to GDS with a clean route, setup and hold met in
both modes at every corner, equivalence, DRC, LVS, the crossing check and
the timing audit passing; clock insertion and skew within the plan at
both levels; hand-off views of both levels (`make handoff`).

RTL freeze: the RTL under `rtl/` is frozen at commit 47eb052, its last
change, and CI adds the coverage check at both levels from then on. A
later RTL change needs a reason from a report, a review or a failing test.
A smaller top (the size item below) is such a change, and needs its own
architecture review.

Open, each listed in `signoff/pending`:

- the top's size, 95,741 cells against 54,000: 25,910 registers, most of
  them in the merge stages, side FIFOs, chains and pass-through, at about
  3.7 cells each. The write-path rework and the compressed side FIFO are
  built, and a smaller top needs a change of the architecture;
- the top's static IR drop. The sign-off check puts each partition's whole
  current into one point of one of its pin straps, and reads 5.63% there.
  This is listed as a fault of the check (a 'tool:' row), and the project's
  own check `make ir-cells`, which reads the same analysis with the
  partitions left out, stands in for the top's own cells. Those reach
  2.25% in the channels at the height of those points, against 2%;
- four slew pins on two nets at SS, the worst 346.9 ps against 320 ps. One
  is the chain output u_engine_6/scan_out[3]: the partition ends each chain
  on a hold delay cell sized for its 4 fF port load, and in the east column
  that output faces the die edge, so its net crosses the partition. Its
  cure is a stronger chain output in the partition. The other is a spine
  net that the routed repair left;
- flat hold in shift mode at the fabric request outputs (-25.2 ps at FF),
  whose budgets the flat check counts from the mean arrival of both levels'
  registers;
- placed timing before the tree is -319.2 ps on eng_clk and -341.7 ps on
  mesh_clk, against an aim of about 5% of the period; the repairs after the
  tree close it;
- two top mutants survive, and neither is reached by the bench: the address
  counter load of write FIFO A, and the second entry of column 1's save
  chain stage, which only a state that the save credits rule out can
  change (see the verification plan, section 6);
- 66- and 67-byte fragments at source offsets 30 and 31 need more read
  beats per cycle than the fabric port gives, so one engine reaches 15.6
  to 15.8 bytes per cycle on them (design review S2).

The layout tool's own noise cures are turned off at the top (see
[tools/README.rst](tools/README.rst)), because sign-off times by tables
without crosstalk or noise; noise on the top's long nets is therefore not
judged.

The project's own checks (`make checks`, and `make flat-timing` and `make
ir-cells` at the top; each fails on its faulty case with `make checks-bad`) are listed with
their figures in the table above.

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
