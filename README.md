# landerneau-lzmf

landerneau-lzmf is the duplicated-lockstep LZ77 match finder of an automotive
event-recorder storage controller. It compresses two channels of sensor logs in
4 KB blocks on their way to flash. Each channel runs a primary and a checker
engine two cycles apart and compares their outputs every cycle. A block on
which they disagree is compressed again, and after a second disagreement it is
sent stored. The block is built in IHP SG13G2 at 115 MHz as four identical
hardened `lzmf_engine` partitions under `lzmf_top`, with 18 SRAM macros, scan
and a TAP-started March C- memory test.

![lzmf_top of release 1.4, release run R39: release 1.3's routed top with the spare clusters highlighted, the cluster that the metal-only change uses apart from the unused ones, and the nets of the change (the fault output to its pin on the north edge, and the six event nets)](runs/pictures/r39_top_spares.png)

![The change on R39's top, 0.5 um a pixel, x 1,000 to 1,800 um and y 1,780 um to the north edge: the used cluster tap_regs (magenta), the unused ones (green), and the change's nets in red, the six event nets from the staggers and compares, and fault up to its pin](runs/pictures/r39_top_change.png)

## Status

**Release 1.4 is made from commit 8eba7e7, run R39** (`runs/r39_release.rst`).
R39 is `make release` in a clean clone of that commit: it rebuilds release
1.3 from its unchanged scripts, finds the rebuilt top equal to the digest of
1.3's release run R38 (`eco/base_digest.txt`), makes the metal-only change on
it, and gives SIGNOFF PASS with `--release` at the engine and at the changed
top, with every own check passing on the changed top and `signoff/pending`
empty. Design review rows F1 to F4 are closed by R39 and its probes.

Release 1.4 adds one output, `fault`, for the chip's safety manager (the
specification, section Fault output), and reads IDCODE version 5
(`0x54C5A001`). The change is made in metal on 1.3's routed top: 0 cells
added, removed or moved, 67 nets routed again, the spare cluster `tap_regs`
(eight gates, the port buffer and a scan flop) wired in, the flop stitched
into scan chain 12 on an ungated `clk` leaf, and the pin `fault` placed on the
north edge beside the register port. `eco/fault.patch` is its RTL, bench and
constraints, and `eco/fault_changes.tcl` its change list. Release 1.3 (commit
e3a408f, run R38) is the base. Release 1.2's metal-only trial stays at release
1.2's commit 09e7f5f.

Open and listed, with R38's figures, which R39 does not change: the
driver-aware antenna probe's two gates on `B_ADDR[1]` inside each engine's
`u_history` (summed ratio 228.6, also on R39's changed top; not a sign-off
item), the fast-corner port window's earlier side of 0.085 ns
(`in1_data[29]`), and the staggers' clock power, 0.472 mW over R31's. The
release history, the power of each release and the RTL changes since the
freeze are in the integration notes, section Release history.

## Targets and results

Every figure below is from release run R39 (commit 8eba7e7). Routed timing is
the sign-off command's, at the slow corner with 1.12 times the extracted
capacitance. R39's engine and base top are R38's byte for byte, so the worst
paths are R38's.

| target | specification | measured in R39 | source |
|---|---|---|---|
| core clock, engine | 115 MHz (8.695 ns), setup at least +0.05 ns | setup WNS +0.104 ns (`u_chain_walk.best_length[0]` into `window_pos[6]`) | `runs/signoff/r39_lzmf_engine_release.txt` |
| hold, engine | at every corner | +0.046 ns (`heads_captured[10]` into `u_link1` `B_DIN[17]`, fast corner) | `runs/signoff/r39_lzmf_engine_release.txt` |
| core clock, top | 115 MHz | setup WNS +0.191 ns | `runs/signoff/r39_lzmf_top_eco_release.txt` |
| hold, top | at every corner | +0.080 ns (fast corner) | `runs/signoff/r39_lzmf_top_eco_release.txt` |
| `fault` output | 45% of the `clk` period in every mode | setup +3.682 ns, hold +0.288 ns (fast corner), flat | `runs/flat/r39_watch.txt` |
| slew, capacitance, fanout | within the limits | electrical check passes at both levels | `runs/signoff/r39_*_release.txt` |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, flat; skew at most 0.575 ns and smallest hold at least +0.028 ns | insertion 2.766 to 3.376 ns at slow and 1.209 to 1.496 ns at fast, every mode; skew 0.536 ns at slow and 0.246 ns at fast; smallest flat hold +0.045 ns; flat setup +0.104 ns | `runs/flat/r39_watch.txt` (`make eco-flat-timing`) |
| metal-only change | base layers of release 1.3 | `eco-start` finds R39's rebuilt top equal to R38's digest; cells added 0, removed 0, moved 0, nets rerouted 67; `[frozen]` base layers and outline pass; every 1.3 pin in place, `fault` Metal4 at x = 1499.04 um | `runs/r39_release.rst` |
| throughput | at most 2 cycles a byte a channel | 1.993 cycles a byte (48,977 cycles on the workload) | `runs/signoff/r39_*_release.txt` |
| instances | about 84,000; 18,000 an engine, 12,000 top | synthesis: 19,720 an engine, 8,945 top (79,859 placed and logic cells at all levels, sign-off's count) | `runs/signoff/r39_*_release.txt` |
| power, block | at most 150 mW | 146.17 mW on the workload at the typical corner | `runs/signoff/r39_lzmf_top_eco_release.txt` |
| power, engine | at most 33 mW, heavier channel | 32.88 mW at sign-off for `u_ch0_primary` | `runs/signoff/r39_lzmf_engine_release.txt` |
| partition utilisation | 51.0 to 53.0% in the 1.3 outline | 52.6% in 222 rows | `runs/r39_release.rst` (`make eco-floorplan-checks`) |
| die | rectangle near 1.4:1 | 3,065.76 x 2,173.50 um, 1.41:1 (engine 1,472.16 x 846.72 um) | `runs/r39_release.rst` |
| channels | at most 40 um | 39.84 and 39.90 um | `runs/r39_release.rst` |
| scan | 30 chains, longest at most 5% over the mean | 30 chains of 389 or 390 (0.21% over), chain 12 with the fault flop at 390, 29 lockup latches; engine 7 chains of 312 or 313; every chain shifts on the final netlists and every planted break is seen | `runs/r39_release.rst` (`make eco-floorplan-checks eco-acceptance`) |
| memory test | TAP-started March C- of all 18 macros passes on the final netlists | done within 10,464 clk cycles, all 18 fail bits clear, the SVF's 4 compares match | `runs/r39_release.rst` (`make eco-acceptance`) |
| revision | IDCODE version movable in metal | version 5 (`0x54C5A001`), one tie pair's bit moved; the bench's IDCODE reads and the SVF's compares pass | `runs/r39_release.rst` |
| static IR drop | 2% a rail at 1.25 times the heavier load; engine share 0.75%, top 1.25% | engine 0.041% (VDD) and 0.053% (VSS); top 0.905% and 0.835%; 0.774% and 0.765% summed to the worst engine pins | `runs/signoff/r39_summary.txt` (`make eco-ir-drop`) |
| DRC, LVS, antennas | clean | pass at both levels | `runs/signoff/r39_*_release.txt` |
| testbench | every run passes, on RTL and netlists | bench 15 of 15 (engine) and 17 of 17 (top), gate-level 24 of 24 at both levels, with the patched bench's checks of `fault` | `runs/signoff/r39_*_release.txt` |
| coverage | 90% of lines and branches | passes at both levels | `runs/signoff/r39_*_release.txt` |
| mutants | 85% of 30, 70% of 20 in control | passes at both levels | `runs/signoff/r39_*_release.txt` |
| four-state reset | no unknown control output after reset | RTL and final netlists pass, `fault` among the control outputs | `runs/signoff/r39_summary.txt` (`make eco-four-state eco-four-state-netlist`) |
| compare width | 2 to 4 bytes | not measured in R39 (4 bytes, fixed in the RTL) | specification, section Pipeline |
| replay protocol | model-checked | not measured in R39 | verification plan, section Murphi models |

Every miss stands in `signoff/pending` with its figure. The sign-off excerpts
of the runs are in `runs/signoff/`, and the table of runs is `runs/runs.rst`.

## Using the repository

The test command is `make test`, which `.ci/run` calls.

| command | what it does |
|---|---|
| `make test` | what CI runs: case and model checks, `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, the engine flow through global placement with its constraint and floorplan checks, `signoff --early` at both levels, and `make eco-ci` (lock, design and bench of release 1.4's patched copy) |
| `make signoff` | rebuilds every level of release 1.3 from a clean checkout to GDS (engine, its views, then the top), compares the rebuilt top with `eco/base_digest.txt`, makes release 1.4's change on a copy, runs `signoff run` in full with `--record` at the engine and at the changed top in the copy, and the project's own checks on the changed top; steps run side by side where their inputs allow (`SIGNOFF_JOBS`, 3), each step's output comes when it ends, and `build/signoff.summary` gives each step's result and time; a step after a failed flow step is not run and counts as failed |
| `make release` | the same, with `signoff run --release` at the engine and the changed top (folders `build/eco/src/build/signoff/*.release`) |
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
| `make spare-probe` | wires one spare flop's output to a load in a scratch copy of a routed level and must see the chain check fail on it, then leaves it open and must see it skipped (`SPARE_PROBE_LEVEL`, `SPARE_PROBE_ODB`) |
| `make clock-groups-probe` | late `clk` arrival at the slow corner of each group that the top's clock tree script balances, on the routed top or with the placement estimate, optionally against another run's; a probe for tuning the tree, not a check (flat timing gives the figures that count) |
| `make antenna-probe` | the kit's antenna deck with only recognised diodes counted as protection, edited at run time; lists what it finds and does not judge (a probe that sign-off does not make) |
| `make antenna-probe-driver` | the kit's antenna deck edited at run time so that a driver protects a gate only from the metal on which it joins the net; lists what it finds and does not judge (a probe that sign-off does not make) |
| `make base-digest` | `eco/base_digest.txt` from a routed top (`BASE_ODB`, `BASE_GDS`) |
| `make eco-start` | the rebuilt 1.3 top compared with `eco/base_digest.txt` |
| `make eco-copy` | copy of the project with `eco/fault.patch` applied, and its resynthesis |
| `make eco-top` | the change on the rebuilt 1.3 top, in the copy |
| `make eco-signoff-engine` | sign-off of the engine in the copy, whose package the patch changes |
| `make eco-signoff-top` | sign-off of the changed top (`signoff/lzmf_top_eco.toml` in the copy) |
| `make eco-checks` | the project's own checks on the changed top, one by one (floorplan against the digest's pins, flat timing with the fault path and clock leaf watched, acceptance, four-state, IR drop, views) |
| `make eco-release-engine`, `make eco-release-top` | `signoff run --release` in the copy |
| `make eco-start-probe`, `make eco-clock-probe` | the digest comparison on a scratch start with one cell moved, and the change planned on a scan link behind a clock gate; each must fail (design review F2, F1) |
| `make eco-picture` | the changed top with the used spares and the change's nets highlighted, whole and around the change |
| `make eco-ci` | the ECO configuration's lock, design and bench checks on the patched copy |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the replay protocol (needs Debian's `rumur`) |

How each of the project's own checks is seen to fail is in the verification
plan, section Scripts of our own.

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
