# landerneau-lzmf

landerneau-lzmf is the duplicated-lockstep LZ77 match finder of an automotive
event-recorder storage controller. It compresses two channels of sensor logs in
4 KB blocks on their way to flash. Each channel runs a primary and a checker
engine two cycles apart and compares their outputs every cycle. A block on
which they disagree is compressed again, and after a second disagreement it is
sent stored. The block is built in IHP SG13G2 at 115 MHz as four identical
hardened `lzmf_engine` partitions under `lzmf_top`, with 18 SRAM macros, scan
and a TAP-started March C- memory test.

![lzmf_top routed, run R18: the band with both block buffers across the north, the four engines below, their supply straps overlaid wider](runs/pictures/r18_top_route.png)

**Status: signed off, release 1.1 at commit d87075d.** Run R18 (`make release`
in a clean clone at commit d87075d) gave SIGNOFF PASS at both levels in
`signoff run --record` and `signoff run --release`: the engine with 29 and 30
checks, the top with 31 and 32 (`runs/r18_grid.rst`, `runs/signoff/r18_*`).
Every step of the run passed, the project's own checks included (floorplan,
flat timing, acceptance, four-state on RTL and final netlists, IR drop), and
`signoff/pending` holds no item. The engine's flow results in that run are
R16's, made from the same inputs at commit acd2bec; the top was built again
from its floorplan with each engine strap overlaid by top TopMetal1 4 um wider
a side, which brought the top's drop at 1.25 times from 1.79% to 1.08% against
its 1.25% share. Release 1.0 (run R17, commit 3a535b4) passed sign-off but not
the own IR check. Commits after d87075d change documents, records, the
orchestration of `make signoff` (a step after a failed flow step is not run), a
comment in the IR script, and remove the pending list's row of the own IR
check, which R18 cleared; the design, constraints and flow are as run.

**RTL freeze.** The RTL is frozen at commit bab0580. One change was made since,
with its reason in its commit message: `COMPARE_BYTES`, which no unit read, was
removed from the package (the synthesised engine is identical before and
after, and R14 was built after it).

## Targets and results

Figures name the run (records in `runs/`) and the commit that made them.
Routed timing is the sign-off command's, at the slow corner with 1.12 times
the extracted capacitance. Run R18 is `make release` at commit d87075d; its
engine is R16's, built at commit acd2bec from the same inputs.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, engine | 115 MHz (8.695 ns) | routed setup WNS +0.107 ns (sign-off PASS) | R16 to R18, acd2bec |
| hold, engine | at every corner | +0.023 ns | R16 to R18, acd2bec |
| core clock, top | 115 MHz | setup met in every mode and corner (WNS +0.274 ns) | R18, d87075d |
| hold, top | at every corner | met in every mode and corner (+0.021 ns) | R18, d87075d |
| throughput | at most 2 cycles a byte a channel | 1.993 (bench workload, slower channel) | R18 sign-off bench, d87075d |
| instances | about 84,000; 18,000 an engine, 12,000 top | synthesis: 20,057 an engine, 10,346 top, 90,574 in all | R18, d87075d |
| compare width | 2 to 4 bytes | 4 bytes, fixed | R06, 5ea9b9b |
| partition utilisation | 52% at routing | 52.3% (own measure: cells over core less macros) | R18, d87075d, `make floorplan-checks` |
| die | rectangle near 1.4:1 | 3,065.76 x 2,203.74 um, 1.39 to 1 (engine 1,472.16 x 861.84 um) | R18, d87075d |
| channels | at most 40 um | 39.84 um between columns, 39.90 um between rows | R18, d87075d |
| scan | 30 chains, longest at most 5% over the mean | 30 chains: longest 388, mean 387.3 (0.18% over), 29 lockup latches; engine 7 chains of 310 or 311 | R18, d87075d |
| insertion delay, skew | at most 5.1 ns, 0.7 ns, flat | insertion 2.731 to 3.422 ns at slow, 1.197 to 1.526 ns at fast, every mode; skew 0.558 ns (func) and 0.620 ns (scan modes) at slow, 0.261 and 0.290 ns at fast | R18, d87075d, `make flat-timing` |
| static IR drop | 2% a rail at 1.25 times the heavier load | engine 0.69 mV (0.06%) and 0.56 mV against its 0.75% share; top VDD 13.0 mV (1.08%) and VSS 12.2 mV (1.02%) against its 1.25%; 0.97% and 0.93% summed to the worst engine pins, against 2%; sign-off's IR check passes at both levels (R17 read the top at 1.79% and 1.71%) | R18, d87075d, `make ir-drop` |
| DRC, LVS, antennas | clean | DRC, LVS and antenna checks pass at both levels; a stricter antenna probe, which sign-off does not make, lists two gates over 200 (`doc/integration.rst`, Open items) | R18, d87075d |
| testbench | every run passes | 15 runs of the engine's bench and 17 of the top's pass, and on the synthesised and final netlists from random starts | R18 sign-off bench and gatesim, d87075d |
| coverage | 90% of lines and branches | passes at both levels | R18 sign-off, d87075d |
| mutants | 85% of 30, 70% of 20 in control | both levels pass (engine 26 of 30 in R14 at 8fa9024, four survivors listed in the verification plan) | R18 sign-off, d87075d |
| scan shift, TAP memory test on final netlists | pass | every chain shifts at both levels, the memory test ends done after 10,464 clk cycles with all 18 fail bits clear, and every planted break and fault is seen | R18, d87075d, `make acceptance` |
| four-state reset | no unknown control output after reset | RTL and final netlists pass, every output known after each reset, `scan_out` included | R18, d87075d, `make four-state four-state-netlist` |
| replay protocol | model-checked | both Murphi models pass (125,840 and 350,049 states) | `make model`, 7415bb9 |

Every miss stands in `signoff/pending` with its figure, and the sign-off
excerpts of the runs are in `runs/signoff/`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: case and model checks, `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, the engine flow through global placement with its constraint and floorplan checks, and `signoff --early` at both levels |
| `make signoff` | rebuilds every level from a clean checkout to GDS (engine, its views, then the top), runs `signoff run` in full at both levels with `--record`, and the project's own checks; steps run side by side where their inputs allow (`SIGNOFF_JOBS`, 3), each step's output comes when it ends, and `build/signoff.summary` gives each step's result and time; a step after a failed flow step is not run and counts as failed |
| `make release` | the same, with `signoff run --release` at both levels (folders `build/signoff/*.release`) |
| `make engine-final`, `make top-final` | the flow of one level to GDS; `flow/flow.mk` lists every stage (`-place`, `-cts`, `-grt`, `-route`, `-eco`) |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF in OpenSTA, every mode at the slow and fast corners with sign-off's capacitance factors, with insertion delay and skew of `clk` across the engines and the top, and the port timing table |
| `make acceptance` | on the final netlists (Verilator): shift through every chain at both levels, the TAP-started memory test of all 18 macros, the same test played from the handed-off SVF, and each chain and each macro seen to fail on a planted break or fault |
| `make views` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the memory test's SVF) in `build/handoff`, with a manifest |
| `make four-state`, `make four-state-netlist` | four-state reset simulation of the top in Icarus, on the RTL and on the final netlists |
| `make ir-drop` | static drop at 1.25 times the heavier of the workload and the memory test, both levels, with a drop map of each rail |
| `make floorplan-checks` | utilisation, macros, keep-outs, pins, channels and chains of the routed levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the replay protocol (needs Debian's `rumur`) |

Each own check can be shown to fail: `make four-state FOUR_STATE_HOLD_OFF=rst_n`
(and the same for `four-state-netlist`), `make scan-shift mbist-gate mbist-svf
GATE_FAULT=1` (`scan-breaks` and `mbist-faults` plant their faults
themselves), `make ir-drop IR_SCALE=40`, and `make flat-timing
FLAT_ENGINE_NETLIST=<the flow's 6_final.v>` (which lacks the antenna diodes
that the SPEF names).

Generated files: `designs/*.json` are written by `scripts/make_designs.py`,
`tests/cases/*` by `tests/cases/make_cases.py`, and `runs/signoff.csv` by
`signoff run --record`; none is edited by hand.

## Tools

The project needs the installed tools below, used where they lie:
`signoff` (the project's sign-off command: only SIGNOFF PASS at every level is
signed off), OpenROAD-flow-scripts with OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and Debian's
`rumur` for `make model`. The kit is IHP SG13G2 from `$PDK_ROOT`.

## Documents

`doc/` holds the specification, the interface, the floorplan and clocking, the
integration notes, the verification plan and the design review. `runs/` keeps
the table of runs and a record of each run that decided something.
