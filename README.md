# landerneau-lzmf

landerneau-lzmf is the duplicated-lockstep LZ77 match finder of an automotive
event-recorder storage controller. It compresses two channels of sensor logs in
4 KB blocks on their way to flash. Each channel runs a primary and a checker
engine two cycles apart and compares their outputs every cycle. A block on
which they disagree is compressed again, and after a second disagreement it is
sent stored. The block is built in IHP SG13G2 at 115 MHz as four identical
hardened `lzmf_engine` partitions under `lzmf_top`, with 18 SRAM macros, scan
and a TAP-started March C- memory test.

![lzmf_engine routed, run R12](runs/pictures/r12_engine_route.png)

**Status: not signed off.** Run R12 is the first full pass: both levels are
routed to GDS and a whole `signoff run` has finished at each level (excerpts in
`runs/signoff/`). The engine's run is open on its setup slack (-0.178 ns), two
SRAM pin slews and the mutant bar. The top's run fails on routing, DRC, LVS,
antennas, timing, slew and capacitance, IR drop, crossings and unread inputs:
its detailed routing was cut short at the congested ends of the horizontal
channel, and it had no repair after routing in this pass
(`runs/r12_top.rst`). Crossings and unread inputs pass on the same database
with the configuration entries added after the run. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit bab0580. From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

## Targets and results

Figures name the run (records in `runs/`) and the commit that made them.
Routed timing is the sign-off command's, at the slow corner with 1.12 times
the extracted capacitance.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, engine | 115 MHz (8.695 ns) | routed setup WNS -0.178 ns (19 endpoints, TNS -1.70 ns) | R12, bab0580 |
| hold, engine | at every corner | +0.023 ns | R12, bab0580 |
| core clock and hold, top | 115 MHz | routed, no repair after routing: func setup -3.140 ns, hold -1.226 ns | R12, f91902f |
| throughput | at most 2 cycles a byte a channel | 1.993 (bench workload, slower channel) | signoff bench, 77b99d4 |
| instances | about 84,000; 18,000 an engine, 12,000 top | synthesis: 20,057 an engine, 10,346 top, 90,574 in all | R12, bab0580 and f91902f |
| `COMPARE_BYTES` | 2 to 4 | 4 | R06, 5ea9b9b |
| partition utilisation | 52% at routing | 50.7% (own measure: cells over core less macros) | R12, bab0580 |
| die | rectangle near 1.4:1 | 3,065.76 x 2,218.86 um, 1.38 to 1 | R12, f91902f |
| channels | at most 40 um | 40 um between columns and rows | R12, f91902f |
| scan | 30 chains, longest at most 5% over the mean | 30 chains: 9 of 388 flops and 21 of 387 (0.18% over the mean), 29 lockup latches; engine 7 chains of 310 or 311 | R12, f91902f |
| insertion delay, skew | at most 5.1 ns, 0.7 ns, flat | insertion 2.878 to 4.073 ns; skew 1.137 ns (the top alone 1.037 ns, each engine 0.30 to 0.32 ns) | R12, f91902f, `make flat-timing` |
| static IR drop | 2% a rail at 1.25 times the heavier load | engine 0.70 mV (0.06%); top VDD 21.9 mV (1.83%) and VSS 42.1 mV (3.51%) against its 1.25% share; 1.66% summed to the worst engine's pins | R12, f91902f, `make ir-drop` |
| DRC, LVS, antennas | clean | engine: DRC, LVS and antenna checks pass; top: 256 router violations, 15 LVS shorts, one antenna net, DRC 52 well-spacing, 32 off-grid tap shapes and 9 metal spacing errors | R12, bab0580 and f91902f |
| testbench | every run passes | 12 of 12 runs pass, and on the synthesised and final netlists from random starts | signoff bench and gatesim, 8f33d24 |
| coverage | 90% of lines and branches | passes at both levels | signoff coverage, 77b99d4 |
| mutants | 85% of 30, 70% of 20 in control | top: pass; engine: 24 of 30 (80%), control draw passes | signoff mutants, 77b99d4 |
| scan shift, TAP memory test on final netlists | pass | every chain shifts at its chain file's length at both levels; the memory test ends done with all 18 fail bits clear | R12, f91902f, `make scan-shift mbist-gate` |
| four-state reset | no unknown control output after reset | passes on the RTL | `make four-state`, 9a68ad7 |
| replay protocol | model-checked | both Murphi models pass (125,840 and 350,049 states) | `make model`, 7415bb9 |

Every miss stands in `signoff/pending` with its figure, and the whole sign-off
runs of run R12 are in `runs/signoff/`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: case and model checks, `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, the engine flow through global placement with its constraint and floorplan checks, and `signoff --early` at both levels |
| `make signoff` | rebuilds every level from a clean checkout to GDS (engine, its views, then the top), runs `signoff run` in full at both levels and then the project's own checks; it takes hours and prints a line for each step |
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
