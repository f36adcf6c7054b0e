=========================================
R14: both levels with R13's fixes
=========================================

Run R14 started as ``make signoff`` in a clean clone at commit 8fa9024. It
built the engine, its views, and ran the engine's whole sign-off with
``--record`` (``runs/signoff/r14_lzmf_engine.txt``). R13's top sign-off then
showed three faults in the top's flow, so the loop was stopped before the top
and the clone moved to commit 5d64f05, and during the top's detailed routing to
7e5240e. Neither changes an input of the engine's stages (their stamps were
checked). The top was built there, and the top's sign-off and our own checks
ran on it. R14 is therefore not the one-command release run of the plan.

The three faults found in R13's top and fixed for R14:

* The clock hook named each buffer after the net it drives. Yosys reads cells
  and nets in one name space, so sign-off's power, IR, equivalence, gate-level
  and structure checks stopped on ``clk_band``. Buffers now carry a suffix.
* The stage that routes nets again below TopMetal2 left them unrouted: the
  incremental router takes only nets whose pins change, and it does not store
  guides. A full global route of just those nets (every other net is routed
  and counts as an obstruction) routed them, and the stage now stops if one has
  no wire. A trial on R13's database found all 10 such nets unrouted before the
  fix.
* Rerouting those nets came after the last repair, which left two SRAM pin
  slews and two driver loads over. A repair round now follows that stage, with
  TopMetal1 as the top layer in the database.

Top
===

Global routing ended with no gcell over capacity and no congestion allowance.
Detailed routing went 6,695, 1,914, 1,758, 27, 9, 2, 2 and 0 violations. The
repair rounds after routing changed 638, 229 and 131 nets, and the layer stage
routed 14 nets again below TopMetal2, each stage ending at 0 router violations.
The flow's own setup figure at the start of each round, at sign-off's 1.12 times
capacitance, was +0.105, +0.112 and +0.099 ns.

===============================  =========================  ===========================
top, sign-off                    R12 (f91902f)              R14 (7e5240e)
===============================  =========================  ===========================
global routing overflow          99 gcells, allowed         0, not allowed
router violations                256 (cut at 4 iterations)  0
setup, every mode and corner     -3.140 ns (func)           met
hold                             -1.226 ns                  -0.509 ns, one scan path
LVS                              15 shorts, a wire on an    clean
                                 engine's inner Metal4
antennas                         one net (263)              clean
IR                               VSS 1.99%                  passes
slew and capacitance             360 and 76 pins            3 pins and 1 driver
DRC                              93                         1, TopMetal2 spacing
===============================  =========================  ===========================

The one hold miss is the scan path from the register port's lockup latch
(``scan_lockup_28_1``, clocked by ``reg_clk``) into a ``clk`` flop's scan
input. In func and bist that input carries no data, and the flow's constraints
already bound the path as a crossing, but the mode constraints did not. They
do now (commit 9354546), and the top's sign-off was run again on the same
database (below).

Engine
======

The engine's sign-off passed every check but setup: -0.194 ns on 11 of 4,883
endpoints, from ``u_chain_walk.spec`` into ``u_chain_walk.window_pos`` through
about 40 cells of the walk's window update. The engine's last repair round
estimated +0.101 ns after its own changes and the routed result was -0.194 ns.
Two trials of the engine's repair on R14's routed database did not close the
gap: fresh guides for the changed nets (round 2 started at -0.165 ns against
-0.170 ns as built) and the estimate's capacitance raised by 1.12 (-0.165 ns).
R13 passed this check at +0.097 ns with the same RTL. Utilisation is 52.0%
(``make floorplan-checks``).

Own checks
==========

``make floorplan-checks`` passes at both levels (engine 52.0%, channels 39.84
and 39.90 um, 1.39:1). ``make acceptance`` passes: every chain shifts at both
levels, the memory test ends done with all 18 fail bits clear, the SVF plays
with all compares matched, and every planted chain break and macro fault is
seen. ``make views`` builds every hand-off view. ``make four-state`` passes.
``make flat-timing`` fails on clk skew 0.705 ns at slow (limit 0.7), the
engine's setup path and the lockup-latch hold path above; insertion is 2.649
to 3.426 ns at slow.

Second sign-off
===============

The sign-off of both levels ran again on R14's databases at commit 5ea05d7,
whose pending list carries R14's figures and whose top constraints bound the
lockup-latch scan path (``runs/signoff/r14_lzmf_engine_final.txt``,
``r14_lzmf_top_final.txt``). The engine's run is OPEN on its setup path alone
(28 checks pass). The top's run had not finished its DRC check when this record
was written, so its excerpt ends without a verdict. Every other check of it
passes except electrical (open, as listed) and LVS (below), and its slack check
passes 78 of 78 items. The top's two runs were started side by side, and the top's
LVS check read the engine's folder while the engine's run was rewriting it, so
it found no record that the engine is clean and stopped with an error. Run
again alone once the engine's run had ended (``--only lvs,levels``), LVS
passes and levels is open on the engine's setup path
(``runs/signoff/r14_lzmf_top_lvs.txt``).

CI's early check of the synthesised top then failed on that bound, which
matches no path before the chains and their lockup latches exist. The bound
now applies only when the latches are present (commit 4421d17). The early
check passes with it, and so do the top's slack, exceptions, sdc, constrained
and clocks checks on R14's database (``runs/signoff/r14_lzmf_top_sdc.txt``).
