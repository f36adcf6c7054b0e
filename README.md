# landerneau-lzmf

landerneau-lzmf is the duplicated-lockstep LZ77 match finder of an automotive
event-recorder storage controller. It compresses two channels of sensor logs in
4 KB blocks on their way to flash. Each channel runs a primary and a checker
engine two cycles apart and compares their outputs every cycle. A block on
which they disagree is compressed again, and after a second disagreement it is
sent stored. The block is built in IHP SG13G2 at 115 MHz as four identical
hardened `lzmf_engine` partitions under `lzmf_top`, with 18 SRAM macros, scan
and a TAP-started March C- memory test.

![lzmf_top of run R46: the four engines, the band with both block buffers, and the top's spare clusters (green)](runs/pictures/r46_top.png)

![The band of release 1.6's top, 1 um a pixel, x 400 um to the east edge and y 1,780 um to the north edge: the output nets of the 30 scan chains' last flops, each with an asynchronous reset, in red; unused spares in green](runs/pictures/r44_top_band.png)

## Status

**Release 1.6 (commit ba4780f, run R44, `runs/r44_release.rst`) is the
latest release.** Its engine breaks the antenna limit when the metal and gates
inside the SRAMs are counted (`make antenna-check`, run R45a): two gates inside
`u_history`'s SRAM at 228.6 on its `B_ADDR[1]` net, against 200.

**The flow of this commit is laid out and signed off at the engine, not yet at
the top, and is not released.** It puts an antenna diode at every SRAM and
engine input pin and every gate that an engine drives, SRAM clock pins in the
clock tree stage (floorplan and clocking, section Antenna diodes); it locks
the clock tree's cells once the tree is built, moves no cell in the diode
stages, and keeps the hold stage's margin in the top's last stage (section
Timing repair); and the top's ring has its TopMetal2 bars 5 um apart (sections
Power grid and Wide TopMetal2 lines). In run R48 (`runs/r48_clock_hold.rst`)
the engine gives SIGNOFF PASS with `--record` and passes the antenna check on
its GDS (engine built with commit 0044c80's flow, whose diode placement this
commit corrects for rows that share a height); the top's flow stopped at its
first routed diode stage on four pairs of overlapping diodes, which this
commit mends, so no top sign-off, flat timing or check of the top's layout
has been run on this flow.

The top's figures in the table below are therefore run R47's (commit 49de37a),
whose flow let the diode stages move every placed cell after the clock tree
and the hold repair. R47 gives SIGNOFF PASS with `--record` at both levels and
passes every own check but one: flat timing misses the design review's
margins (skew 0.587 ns at slow against 0.575 ns, smallest hold +0.016 ns
against +0.028 ns), which `make flat-timing` now fails on
(`make flat-margins-probe`) and `signoff/pending` lists.

The RTL, constraints and bench are release 1.6's: `reg_ack` comes five
`reg_clk` edges after a request (specification, section Registers), every top
scan chain ends on a flop with an asynchronous reset, and every pin stays
where release 1.4 has it. The IDCODE version stays 6 (`0x64C5A001`), because
the package that holds it is also compiled into the engine.
`scripts/rdc/allowed.toml` allows three reset-domain crossings of the register
port with reasons that rest on a flop's aperture at a reset's assertion
(`reg_rdata` and `busy`) or on a synchronizer (`u_core_up_sync`). The release
history, the power of each release and the RTL changes since the freeze are in
the integration notes, section Release history.

## Targets and results

The figures below are from run R47 (commit 49de37a, `make signoff` from an
empty build folder, the flow before this commit's clock and hold change),
except the engine's setup, hold and power, which are from run R48 (this
commit's flow), the reset-domain crossings, which CI's `make rdc` checks, and
the last two rows, which no run measures. Routed timing is the sign-off command's, at the slow corner
with 1.12 times the extracted capacitance.

| target | specification | measured | source |
|---|---|---|---|
| core clock, engine | 115 MHz (8.695 ns), setup at least +0.05 ns | setup WNS +0.156 ns | `runs/signoff/r48_lzmf_engine.txt` |
| hold, engine | at every corner | +0.047 ns (fast corner) | `runs/signoff/r48_lzmf_engine.txt` |
| core clock, top | 115 MHz | setup WNS +0.322 ns | `runs/signoff/r47_lzmf_top.txt` |
| hold, top | at every corner | +0.060 ns (fast corner) | `runs/signoff/r47_lzmf_top.txt` |
| register port inputs | 45% of the `reg_clk` period, hold checked | timed at 18 ns on `reg_clk` (45% of the `clk` period in `shift` and `capture`); the slack check passes in every mode and corner | `runs/signoff/r47_lzmf_top.txt` |
| `fault` output | 45% of the `clk` period in every mode | setup +3.624 ns, hold +0.264 ns (fast corner), flat | `runs/flat/r47_watch.txt` |
| slew, capacitance, fanout | within the limits | electrical check passes at both levels | `runs/signoff/r47_*.txt` |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, flat; design review margins: skew at most 0.575 ns and smallest hold at least +0.028 ns | insertion 2.902 to 3.573 ns at slow and 1.252 to 1.557 ns at fast, every mode; skew 0.587 ns at slow and 0.273 ns at fast; smallest flat hold +0.016 ns; flat setup +0.083 ns. MISS of both margins | `runs/flat/r47_watch.txt` |
| pins | release 1.4's footprint | every pin of release 1.3 in place, `fault` on Metal4 at x = 1499.04 um | `runs/r47_topmetal2.rst` (`make floorplan-checks`) |
| throughput | at most 2 cycles a byte a channel | 1.993 cycles a byte (48,977 cycles on the workload) | `runs/signoff/r47_*.txt` |
| instances | about 84,000; 18,000 an engine, 12,000 top | synthesis: 19,720 an engine, 9,121 top | `runs/signoff/r47_*.txt` |
| power, block | at most 150 mW | 145.58 mW on the workload at the typical corner | `runs/signoff/r47_lzmf_top.txt` |
| power, engine | at most 33 mW, heavier channel | 32.88 mW at sign-off for `u_ch0_primary` | `runs/signoff/r48_lzmf_engine.txt` |
| partition utilisation | 51.0 to 53.0% in the 1.3 outline | 52.6% in 222 rows | `runs/r47_topmetal2.rst` (`make floorplan-checks`) |
| die | rectangle near 1.4:1 | 3,065.76 x 2,173.50 um, 1.41:1 (engine 1,472.16 x 846.72 um) | `runs/r47_topmetal2.rst` |
| channels | at most 40 um | 39.84 and 39.90 um | `runs/r47_topmetal2.rst` |
| scan | 30 chains, longest at most 5% over the mean | 30 chains of 390 or 391 (0.23% over), 29 lockup latches; engine 7 chains of 312 or 313; every chain shifts on the final netlists and every planted break is seen; every top chain ends on a flop with an asynchronous reset | `runs/r47_topmetal2.rst` (`make floorplan-checks acceptance`) |
| memory test | TAP-started March C- of all 18 macros passes on the final netlists | all 18 fail bits clear, the SVF's 4 compares match | `runs/r47_topmetal2.rst` (`make acceptance`) |
| revision | IDCODE version movable in metal | version 6 (`0x64C5A001`) from the tie pairs, as release 1.5; the bench's IDCODE reads pass | `runs/signoff/r47_lzmf_top.txt` |
| static IR drop | 2% a rail at 1.25 times the heavier load; engine share 0.75%, top 1.25% | engine 0.041% (VDD) and 0.053% (VSS); top 0.874% and 0.833%; 0.796% and 0.780% summed to the worst engine pins | `runs/signoff/r47_summary.txt` (`make ir-drop`) |
| DRC, LVS, antennas | clean | sign-off's DRC (the kit's deck and the own TopMetal2 deck, no marker), LVS and antenna checks pass at both levels | `runs/signoff/r47_*.txt` |
| antennas on the GDS, macros included | no gate over the limit of 200 (up to 220 may stand) | engine 0 gates, top 0 gates listed (engines and macros included) | `runs/antenna/r47_*.txt` (`make antenna-check`) |
| testbench | every run passes, on RTL and netlists | bench 15 of 15 (engine) and 17 of 17 (top), gate-level 24 of 24 at both levels | `runs/signoff/r47_*.txt` |
| coverage | 90% of lines and branches | passes at both levels | `runs/signoff/r47_*.txt` |
| mutants | 85% of 30, 70% of 20 in control | passes at both levels | `runs/signoff/r47_*.txt` |
| four-state reset | no unknown control output after reset | passes on the RTL and on the final netlists | `runs/signoff/r47_summary.txt` (`make four-state four-state-netlist`) |
| reset-domain crossings | none unlisted | 411 crossings, each allowed with its reason | `make rdc` (CI) |
| compare width | 2 to 4 bytes | not measured (4 bytes, fixed in the RTL) | specification, section Pipeline |
| replay protocol | model-checked | not measured in R47 | verification plan, section Murphi models |

`signoff/pending` lists one open item, the flat-timing margins of the row
"insertion delay, skew", measured on R47; every other target of the table is
met. The top of this commit's flow has not been measured. The sign-off excerpts of the runs are in
`runs/signoff/`, and the table of runs is `runs/runs.rst`.

## Using the repository

The test command is `make test`, which `.ci/run` calls.

| command | what it does |
|---|---|
| `make test` | what CI runs: case and model checks, the flat-margins probe, the reset-domain crossing check of the top's RTL (`make rdc`), `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, the engine flow through global placement with its constraint and floorplan checks, and `signoff --early` at both levels |
| `make signoff` | rebuilds every level from a clean checkout to GDS (engine, its views, then the top), runs `signoff run` in full with `--record` at both levels, and the project's own checks; steps run side by side where their inputs allow (`SIGNOFF_JOBS`, 3), each step's output comes when it ends, and `build/signoff.summary` gives each step's result and time; a step after a failed flow step is not run and counts as failed |
| `make release` | the same, with `signoff run --release` at both levels (folders `build/signoff/*.release`) |
| `make engine-final`, `make top-final` | the flow of one level to GDS; `flow/flow.mk` lists every stage (`-place`, `-cts`, `-grt`, `-route`, `-eco`) |
| `make flat-timing` | flat timing of both levels' final netlists and SPEF in OpenSTA, every mode at the slow and fast corners with sign-off's capacitance factors, with insertion delay and skew of `clk` across the engines and the top, and the port timing table; fails on the requirements' limits and on the design review's margins (skew at most 0.575 ns at slow, hold at least +0.028 ns, `scripts/flat_timing/margins.py`) |
| `make flat-margins-probe` | in CI: the margins' judge must fail on run R47's flat-timing figures (`runs/flat/r47_watch.txt`, six misses), pass on release 1.6's (`runs/flat/r44_watch.txt`) and fail when a session's line is missing |
| `make acceptance` | on the final netlists (Verilator): shift through every chain at both levels, the TAP-started memory test of all 18 macros, the same test played from the handed-off SVF, and each chain and each macro seen to fail on a planted break or fault |
| `make views` | the hand-off views of both levels from their final databases (GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains and the memory test's SVF) in `build/handoff`, with a manifest |
| `make four-state`, `make four-state-netlist` | four-state reset simulation of the top in Icarus, on the RTL and on the final netlists |
| `make rdc` | reset-domain crossings of the top's RTL in functional mode, each listed crossing held to `scripts/rdc/allowed.toml` and its reason |
| `make ir-drop` | static drop at 1.25 times the heavier of the workload and the memory test, both levels, with a drop map of each rail |
| `make power-breakdown` | power of each level's sign-off run split into macros, clock network, registers and combinational logic, by unit and by register bank, with each macro's share checked against its access counts and Liberty energies (`POWER_ENGINE_SIGNOFF`, `POWER_TOP_SIGNOFF` name the runs) |
| `make power-channels` | power of `u_ch0_primary` and `u_ch1_primary` on their own activity: the locked bench's workload run at gate level on the final netlists, each primary's dump on the engine's final database and typical parasitics, in `build/power_channels/summary.txt` |
| `make ring-picture` | the routed top's south ring bars and its first supply tap of each rail, TopMetal1, TopVia2 and TopMetal2 only (`build/flow/pictures/lzmf_top_ring.png`) |
| `make repair-picture` | the routed top's band with the hold stage's buffers and the last repair stage's drive buffers highlighted (`build/flow/pictures/lzmf_top_repair.png`) |
| `make floorplan-checks` | utilisation, macros, keep-outs, pins (every pin of `eco/base_digest.txt` in place, `fault` the one added), channels and chains of the routed levels |
| `make spare-probe` | wires one spare flop's output to a load in a scratch copy of a routed level and must see the chain check fail on it, then leaves it open and must see it skipped (`SPARE_PROBE_LEVEL`, `SPARE_PROBE_ODB`) |
| `make clock-groups-probe` | late `clk` arrival at the slow corner of each group that the top's clock tree script balances, on the routed top or with the placement estimate, optionally against another run's; a probe for tuning the tree, not a check (flat timing gives the figures that count) |
| `make antenna-probe` | the kit's antenna deck with only recognised diodes counted as protection, edited at run time; lists what it finds and does not judge (a probe that sign-off does not make) |
| `make antenna-check` | the kit's antenna deck edited at run time so that a driver or a diode protects a gate only from the metal on which it joins the net, on each level's GDS with the macros' and engines' own metal; fails on every item except a cumulative metal ratio up to 220 (`ANTENNA_CHECK_STAND`), and lists those; `antenna-check-engine` and `antenna-check-top` run one level; a step of `make signoff` and `make release` |
| `make topmetal2-probe` | the own deck `signoff/rules/tm2_wide_space.drc` (TopMetal2 space beside a wide line, the kit's rule TM2.bR; the sign-off command runs it at both levels as an own deck) on a small GDS from `scripts/probes/topmetal2_probe.py`: it must mark the two breaking pairs and nothing else; the kit's deck on the same GDS marks one of them |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the replay protocol (needs Debian's `rumur`) |

How each of the project's own checks is seen to fail is in the verification
plan, section Scripts of our own.

Release 1.4's metal-only change stays in the tree and outside the build and
CI: its patch, change list and sign-off configuration in `eco/`, and
`flow/eco.mk`, `flow/eco_metal.tcl`, `scripts/eco/` and the probes that
`flow/eco.mk` names, which the Makefile no longer includes. They run at commit
d894337, where `make release` rebuilds release 1.3 and makes the change.
Release 1.2's metal-only trial stays at commit 09e7f5f. The digest of release
1.3's routed top, `eco/base_digest.txt`, is still read: it gives the top's pin
positions and the pins that `make floorplan-checks` holds in place.

Generated files: `designs/*.json` are written by `scripts/make_designs.py`,
`tests/cases/*` by `tests/cases/make_cases.py`, `flow/lzmf_top/pin_positions.txt`
by `scripts/top_pins.py`, and `runs/signoff.csv` by `signoff run --record`;
none is edited by hand.

## Tools

The project needs the installed tools below, used where they lie:
`signoff` (the project's sign-off command: only SIGNOFF PASS at every level is
signed off), OpenROAD-flow-scripts with OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and Debian's
`rumur` for `make model`. The kit is IHP SG13G2 from `$PDK_ROOT`.
Besides the kit's DRC deck, the sign-off command runs the project's own
KLayout deck `signoff/rules/tm2_wide_space.drc` at both levels (`[decks] own`):
the kit's rule TM2.bR, which the kit's deck does not mark between two wide
TopMetal2 lines (`make topmetal2-probe`).

## Documents

`doc/` holds the specification, the interface, the floorplan and clocking, the
integration notes, the verification plan and the design review. `runs/` keeps
the table of runs and a record of each run that decided something.
