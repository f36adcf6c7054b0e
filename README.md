# landerneau-lzmf

landerneau-lzmf is the duplicated-lockstep LZ77 match finder of an automotive
event-recorder storage controller. It compresses two channels of sensor logs in
4 KB blocks on their way to flash. Each channel runs a primary and a checker
engine two cycles apart and compares their outputs every cycle. A block on
which they disagree is compressed again, and after a second disagreement it is
sent stored. The block is built in IHP SG13G2 at 115 MHz as four identical
hardened `lzmf_engine` partitions under `lzmf_top`, with 18 SRAM macros, scan
and a TAP-started March C- memory test.

![lzmf_top routed, release run R38 (release 1.3, engines of 222 rows): the band with both block buffers across the north, the four engines below, the centre column between them with rows only beside the south engines' clock pins, spare clusters and the revision tie pairs highlighted](runs/pictures/r38_top_spares.png)

**Status: release 1.3 is released, from commit e3a408f, run R38.** R38 is
`make release` in a clean clone of the release candidate 33319ff, which is
commit e3a408f with `signoff/pending` emptied (`runs/r38_release.rst`). It
gives SIGNOFF PASS with `--release` at both levels (engine 30 checks, top 32)
and every own check passes. Release 1.3 lowers the power on the sustained
workload at the typical corner from 176.32 to 146.35 mW for the block and from
38.67 to 32.93 mW an engine, at 115 MHz, with every bench run at its 1.2 cycle
count and the testbench locked. Its engine outline follows its cells: 222 rows
(1,472.16 x 846.72 um) instead of 226, filled to 52.6%, and a die of
3,065.76 x 2,173.50 um (1.41:1). Sign-off reads engine setup +0.104 ns and
hold +0.046 ns, top setup +0.192 ns and hold +0.080 ns. Flat timing keeps
release 1.2's margins: skew 0.536 ns at slow (bar 0.575 ns) and smallest hold
+0.045 ns (bar +0.028 ns). The 1.3 layouts read IDCODE `0x44C5A001`
(version 4). R38's final netlists are byte for byte those of trials R37e
and R37t, and so are the engine's routed and tree databases.

Run R36 (`make release` of the earlier candidate 83da211, commit b6ef0ea;
`runs/r36_release.rst`) was release 1.3's first release run. It met the flat
margins, but its engine's sign-off failed on setup (-0.182 ns from `rst_n`) and
on a slew of 0.803 ns at `u_history.u_macro/A_BIST_WEN`, both through
`sg13g2_buf_1` buffers of its last repair round. Commit dba40a7 keeps the
engine's rounds to `sg13g2_buf_2` and larger.

Run R32 (commit 9404017, `runs/r32_release.rst`) first built the 222-row
outline: utilisation 51.9%, engine setup -0.032 ns, flat skew 0.641 ns.

Run R31 (commit 711ee52), in release 1.2's outline of 226 rows, gave SIGNOFF
PASS at both levels (engine setup +0.012 ns, hold +0.031 ns; top +0.402 and
+0.043 ns), flat skew 0.478 ns and hold +0.034 ns, and 145.63 mW and 32.95 mW
an engine, but 50.5% of engine utilisation (`runs/r31_release.rst`). Counted
by access instead of the timer's weighing of the macros' `when` terms, an
engine draws about 36.3 mW (1.2: 42.6 mW), because the write-only ports of the
heads and link macros have MEN and WEN on one net (run record R26).

Release 1.2, run R21 (`runs/r21_release.rst`, `runs/signoff/r21_*`), gave
SIGNOFF PASS at both levels, the engine with 29 checks (setup +0.061 ns, hold
+0.022 ns) and the top with 31 (setup +0.448 ns, hold +0.040 ns), and every
own check passed. It adds spare clusters at both levels (twelve an engine, six
in the top) and takes the IDCODE version from tie pairs, so that a fault found
after the base layers are made can be mended in metal; it reads `0x24C5A001`.
The metal-only method was tried on a copy of R21 (run T2, `make eco-trial
eco-signoff eco-acceptance`): 0 cells added, removed or moved, 41 nets routed
again, `[frozen]` passes, and the trial configuration gave SIGNOFF PASS with
32 checks (T2b, `runs/signoff/t2b_lzmf_top_eco.txt`). The trial's database is
not a release.

| group (mW, typical corner, workload) | engine, 1.2 (R21, 09e7f5f) | engine, 1.3 (R38, e3a408f) | top's own cells, 1.2 | top's own cells, 1.3 |
|---|---|---|---|---|
| macros | 17.133 | 17.244 | 0.370 | 0.372 |
| clock network | 8.952 | 5.287 | 11.076 | 8.004 |
| registers | 7.862 | 5.934 | 9.242 | 5.423 |
| combinational logic | 4.726 | 4.461 | 0.939 | 0.849 |
| total | 38.674 | 32.926 | 21.626 | 14.647 |
| block, four engines and the top | | | 176.320 | 146.351 |

The groups are sign-off's, split by `make power-breakdown` (run R22 on R21's
sign-off folders, 09e7f5f; run R38's, e3a408f:
`runs/power/r38_engine_breakdown.txt`, `runs/power/r38_top_breakdown.txt`).
Channel 1's primary draws 31.21 mW on its own activity against channel 0's
32.93 mW (`make power-channels` on R38's final netlists, e3a408f,
`runs/power/r38_channels.txt`), so the engine figure is the heavier channel's.

| release | commit | run | IDCODE | sign-off |
|---|---|---|---|---|
| 1.0 | 3a535b4 | R17 | `0x14C5A001` | SIGNOFF PASS at both levels; the own IR check missed (top 1.79% against 1.25%) |
| 1.1 | d87075d | R18 | `0x14C5A001` | SIGNOFF PASS at both levels in `--record` and `--release`, every own check passes |
| 1.2 | 09e7f5f | R21 | `0x24C5A001` | SIGNOFF PASS at both levels in `--record` (engine 29 checks, top 31), every own check passes, release 1.1's skew and hold margins kept (a first run, R20 at 7b6939d, read 0.664 ns of skew) |
| 1.3, first run | 39d93ef | R26 | `0x44C5A001` | engine SIGNOFF PASS (29 checks); top SIGNOFF FAIL on `electrical` (6 loads, 8 slews over); floorplan-checks, flat-timing and ir-drop fail; power 145.60 mW (goal 150) and 32.95 mW an engine (goal 33) |
| 1.3, not released | 6475e5b | R29 | `0x44C5A001` | SIGNOFF PASS at both levels in `--record` (engine 29 checks, top 31); power 145.48 mW (goal 150) and 32.95 mW an engine (goal 33); floorplan-checks fails on the engine's utilisation (50.5%); flat hold +0.047 ns keeps 1.2's margin, flat skew 0.642 ns does not (1.2: 0.575 ns) |
| 1.3, not released | 711ee52 | R31 | `0x44C5A001` | SIGNOFF PASS at both levels in `--record` (engine 29 checks, top 31); power 145.63 mW (goal 150) and 32.95 mW an engine (goal 33); flat skew 0.478 ns and hold +0.034 ns keep 1.2's margins; floorplan-checks fails on the engine's utilisation (50.5%) |
| 1.3, not released | 9404017 | R32 | `0x44C5A001` | engines of 222 rows; engine SIGNOFF FAIL on `slack` alone (setup -0.032 ns; engine trial R32y at e109492: SIGNOFF PASS, +0.048 ns); top SIGNOFF FAIL on `levels` alone (30 checks pass, setup +0.210 ns, hold +0.080 ns); power 145.78 mW (goal 150) and 32.79 mW an engine (goal 33); floorplan-checks passes (engine 51.9%); flat hold +0.050 ns keeps 1.2's margin, flat skew 0.641 ns does not |
| 1.3, not released | 83da211 (b6ef0ea) | R36 | `0x44C5A001` | first `make release` of 1.3; engine SIGNOFF FAIL on `slack` (setup -0.182 ns from `rst_n`) and `electrical` (a slew of 0.803 ns at a history macro pin), both from its last round's `sg13g2_buf_1` buffers (engine trial R37e at dba40a7: every check passes, setup +0.104 ns, hold +0.046 ns); top SIGNOFF FAIL on `levels` alone (30 checks pass, setup +0.039 ns, hold +0.080 ns); power 146.36 mW (goal 150) and 32.90 mW an engine (goal 33); floorplan-checks passes (engine 52.4%); flat skew 0.527 ns and hold +0.049 ns keep 1.2's margins |
| 1.3 | 33319ff (e3a408f) | R38 | `0x44C5A001` | SIGNOFF PASS at both levels in `--record` (engine 29 checks, top 31) and `--release` (engine 30, top 32), every own check passes; power 146.35 mW (goal 150) and 32.93 mW an engine (goal 33); engine 52.6% in 222 rows; engine setup +0.104 ns (bar +0.05 ns), hold +0.046 ns; flat skew 0.536 ns and hold +0.045 ns keep 1.2's margins |

Each release builds from its own commit.

**RTL freeze.** The RTL is frozen at commit bab0580. Two changes were made
since, each with its reason in its commit message: `COMPARE_BYTES`, which no
unit read, was removed from the package (the synthesised engine is identical
before and after, and R14 was built after it), and for release 1.2 the TAP
takes its version bits from `lzmf_revision`'s tie pairs (commit bb4d879), the
hand-off need of a metal-programmable revision. Release 1.3 changed the RTL
for power (commits df55e3f, e7eb029, d3ceae7 and 39d93ef, each with the
breakdown's figures as its reason): memory enables from flops, clock gates,
held compare windows and IDCODE version 4. Every bench run keeps its 1.2
cycle count.

**Extra bench.** `tests/bench/lzmf_extra_tb.sv` holds three runs for mutants
that the locked bench leaves alive in the 1.3 RTL. Both sign-off
configurations list it as an extra bench, so it counts for the recorded
sign-off (`make signoff`, `--record`) but not at a release (`--release`),
where the locked bench alone binds (verification plan, section Extra bench).

**Metal-only trial.** The metal-only trial (T1, T2, T2b) is release 1.2's,
on copies of R20 and R21. `eco/trial.patch` applies to release 1.2's package
and was not rebased or run on 1.3.

## Targets and results

Figures name the run (records in `runs/`) and the commit that made them.
Routed timing is the sign-off command's, at the slow corner with 1.12 times
the extracted capacitance. Run R21 is `make signoff` in a clean clone at commit
09e7f5f, release 1.2. The rows marked 1.3 give release run R38 (`make release`
in a clean clone of the release candidate 33319ff, commit e3a408f with
`signoff/pending` emptied), release 1.3.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, engine | 115 MHz (8.695 ns) | routed setup WNS +0.061 ns (sign-off PASS) | R21, 09e7f5f |
| hold, engine | at every corner | +0.022 ns | R21, 09e7f5f |
| core clock, top | 115 MHz | setup met in every mode and corner (WNS +0.448 ns) | R21, 09e7f5f |
| hold, top | at every corner | met in every mode and corner (+0.040 ns) | R21, 09e7f5f |
| throughput | at most 2 cycles a byte a channel | 1.993 (bench workload, slower channel) | R21 sign-off bench, 09e7f5f |
| instances | about 84,000; 18,000 an engine, 12,000 top | synthesis: 20,057 an engine, 10,357 top, 90,585 in all | R21, 09e7f5f |
| power, block (1.3) | at most 150 mW (release 1.3 aim) | 146.35 mW on the workload at the typical corner (1.2: 176.32 mW); goal passes | R38, e3a408f |
| power, engine (1.3) | at most 33 mW (release 1.3 aim) | 32.93 mW (32.926) at sign-off for `u_ch0_primary`, the heavier channel (`make power-channels`: 32.925 against `u_ch1_primary`'s 31.213 mW on their own activity); about 36.3 mW counted by access (1.2: 42.6 mW, R26); goal passes | R38, e3a408f, `make power-channels`; by access R26, 39d93ef |
| timing (1.3) | 115 MHz, hold at every corner; engine setup at least +0.05 ns (release 1.3) | engine setup +0.104 ns (`u_chain_walk.best_length[0]` into `window_pos[6]`; R31 +0.012 ns), hold +0.046 ns (R31 +0.031 ns); top setup +0.192 ns, hold +0.080 ns; electrical checks pass at both levels | R38, e3a408f |
| utilisation, flat timing (1.3) | 51.0 to 53.0% at routing in the 1.3 outline; skew 0.575 ns and hold +0.028 ns (1.2's margins) | engine 52.6% in 222 rows (363,297 um2 of cells over 690,515 um2; R31 50.5% in 226), passes; flat skew 0.536 ns at slow, 0.240 ns at fast; smallest flat hold +0.045 ns at fast; flat setup +0.104 ns; each engine's own skew 0.309 to 0.316 ns | R38, e3a408f, `make floorplan-checks flat-timing` |
| scan, memory test (1.3) | as above | 30 chains, longest 390, mean 389.2 (0.21% over), 29 lockup latches; engine 7 chains of 312 or 313; every chain shifts, the memory test ends done with all 18 fail bits clear, SVF matched, `0x44C5A001` | R38, e3a408f, `make floorplan-checks acceptance` |
| compare width | 2 to 4 bytes | 4 bytes, fixed | R06, 5ea9b9b |
| partition utilisation | 52% at routing | 52.4% with the spares (own measure: cells over core less macros; within a point of 52%) | R21, 09e7f5f, `make floorplan-checks` |
| die | rectangle near 1.4:1 | 3,065.76 x 2,203.74 um, 1.39 to 1 (engine 1,472.16 x 861.84 um) | R21, 09e7f5f |
| die (1.3) | rectangle near 1.4:1 | 3,065.76 x 2,173.50 um, 1.41 to 1 (engine 1,472.16 x 846.72 um, 222 rows); die-area goals pass at both levels | R38, e3a408f |
| channels | at most 40 um | 39.84 um between columns, 39.90 um between rows | R21, 09e7f5f |
| scan | 30 chains, longest at most 5% over the mean | 30 chains: longest 388, mean 387.3 (0.18% over), 29 lockup latches; engine 7 chains of 310 or 311; spare flops (24 an engine, 12 in the top) on none | R21, 09e7f5f |
| insertion delay, skew | at most 5.1 ns, 0.7 ns, flat | insertion 2.779 to 3.426 ns at slow, 1.207 to 1.507 ns at fast, every mode; skew 0.575 ns at slow and 0.270 ns at fast in every mode (release 1.1: 0.620 ns in the scan modes); smallest hold +0.028 ns at fast (1.1: +0.005 ns) | R21, 09e7f5f, `make flat-timing` |
| static IR drop | 2% a rail at 1.25 times the heavier load | engine 0.62 mV (0.05%) and 0.49 mV against its 0.75% share; top VDD 12.7 mV (1.060%) and VSS 11.9 mV (0.996%) against its 1.25%; 0.94% and 0.89% summed to the worst engine pins, against 2%; sign-off's IR check passes at both levels | R21, 09e7f5f, `make ir-drop` |
| static IR drop (1.3) | as above | engine 0.49 mV (0.041%) and 0.64 mV (0.053%); top VDD 10.86 mV (0.905%), VSS 10.03 mV (0.836%); 0.775% and 0.766% summed to the worst engine pins | R38, e3a408f, `make ir-drop` |
| DRC, LVS, antennas | clean | DRC, LVS and antenna checks pass at both levels | R21, 09e7f5f |
| spare cells | a late logic fix in metal | twelve clusters an engine (2,939 um2), six in the top (1,470 um2), each two NAND2, two NOR2, two inverters, two buffers, a MUX2, an AO21, an XOR2 and two scan flops with reset | R21, 09e7f5f |
| revision | version bits movable in metal | IDCODE bits 31:28 from four tie pairs beside the TAP, version 2 (`0x24C5A001`) read by the bench, the gate-level memory test and the SVF | R21, 09e7f5f |
| metal-only trial | not required | IDCODE version 3 and `INJECT_TOKEN` bit 3 resetting to 1 on spares and a tie pair: 0 cells added or moved, 41 nets rerouted, `[frozen]` passes, bench and acceptance read `0x34C5A001`; the trial's sign-off under `[frozen]` gives SIGNOFF PASS with 32 checks | T2 and T2b on R21 |
| testbench | every run passes | 15 runs of the engine's bench and 17 of the top's pass, and on the synthesised and final netlists from random starts | R21 sign-off bench and gatesim, 09e7f5f |
| coverage | 90% of lines and branches | passes at both levels | R21 sign-off, 09e7f5f |
| mutants | 85% of 30, 70% of 20 in control | both levels pass (engine 26 of 30 in R14 at 8fa9024, four survivors listed in the verification plan) | R21 sign-off, 09e7f5f |
| scan shift, TAP memory test on final netlists | pass | every chain shifts at both levels, the memory test ends done after 10,464 clk cycles with all 18 fail bits clear, and every planted break and fault is seen | R21, 09e7f5f, `make acceptance` |
| four-state reset | no unknown control output after reset | RTL and final netlists pass, every output known after each reset, `scan_out` included | R21, 09e7f5f, `make four-state four-state-netlist` |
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
| `make power-breakdown` | power of each level's sign-off run split into macros, clock network, registers and combinational logic, by unit and by register bank, with each macro's share checked against its access counts and Liberty energies (`POWER_ENGINE_SIGNOFF`, `POWER_TOP_SIGNOFF` name the runs) |
| `make power-channels` | power of `u_ch0_primary` and `u_ch1_primary` on their own activity: the locked bench's workload run at gate level on the final netlists, each primary's dump on the engine's final database and typical parasitics, in `build/power_channels/summary.txt` |
| `make repair-picture` | the routed top's band with the hold stage's buffers and the last repair stage's drive buffers highlighted (`build/flow/pictures/lzmf_top_repair.png`) |
| `make floorplan-checks` | utilisation, macros, keep-outs, pins, channels and chains of the routed levels |
| `make spare-probe` | renames one spare flop of the routed engine in a scratch copy and must see the chain check fail on it |
| `make clock-groups-probe` | late `clk` arrival at the slow corner of each group that the top's clock tree script balances, on the routed top or with the placement estimate, optionally against another run's; a probe for tuning the tree, not a check (flat timing gives the figures that count) |
| `make antenna-probe` | the kit's antenna deck with only recognised diodes counted as protection, edited at run time; lists what it finds and does not judge (a probe that sign-off does not make) |
| `make antenna-probe-driver` | the kit's antenna deck edited at run time so that a driver protects a gate only from the metal on which it joins the net; lists what it finds and does not judge (a probe that sign-off does not make) |
| `make eco-trial`, `make eco-signoff`, `make eco-acceptance` | the metal-only trial on a copy: `eco/trial.patch` applied, the top resynthesised, `eco/trial_changes.tcl` mapped onto spares and tie pairs of the routed top as flow variant `eco`, the copy's sign-off with `[frozen]` from the release's database, and its gate-level benches; the trial is not a release |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the replay protocol (needs Debian's `rumur`) |

Each own check can be shown to fail: `make spare-probe`, `make four-state FOUR_STATE_HOLD_OFF=rst_n`
(and the same for `four-state-netlist`), `make scan-shift mbist-gate mbist-svf
GATE_FAULT=1` (`scan-breaks` and `mbist-faults` plant their faults
themselves), `make ir-drop IR_SCALE=40` (and, for the memory-test annotation, the engine's scope on the top's
database: `scripts/ir/memory_test_power.tcl` run so on R26's data fails with 47,468 pins
unannotated), and `make flat-timing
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
