======================================
R15: trials on R14's open items
======================================

Run R15 is a set of trials, each in a clone of its own, that decided the
changes made ahead of the release run. The engine trial (R15e) ran the whole
engine flow at commit ca6af6b. The top trials started from R14's engine views
at commit 87e8d4f with the top's changes applied as patches (the engine's
stages were held with ``make -o``): R15a with the TopMetal2 offset and 50% of
repair room, R15c with the scan stitching to global placement only, and R15d
with the TopMetal2 offset, the clock allowance and a fourth repair round. R15b
(the clock allowance with 50% of repair room) was stopped in its first repair
round once R15a had shown that 50% made things worse. Every thread count was 8.

Engine setup
============

R14's engine missed setup by 0.194 ns on the walk's window update
(``u_chain_walk.spec`` into ``u_chain_walk.window_pos``). The path has about 40
cells and crosses the core twice, from x of 1,125 um to 500 um and back to
1,178 um, with loads of 85 to 159 fF on its buffers. Its slack read +0.005 ns
after the repair that follows the clock tree (placement estimates), -0.534 ns at
global routing before that stage's repair, which stopped at -0.042 ns after 500
iterations, and -0.194 ns at sign-off. The two repair rounds after routing work
on extracted parasitics that they cannot update, so their last estimate
(+0.101 ns) said nothing about the result. On R14's final netlist the global
route's estimate reads -0.085 ns where sign-off reads -0.194 ns.

The repair after the clock tree, where the placer can still make room, now aims
0.5 ns above the limit, and the one at global routing 0.15 ns above it
(``flow/lzmf_engine/backend.mk``).

========================================  =============  ==============
engine, worst setup (ns)                  R14 (8fa9024)  R15e (ca6af6b)
========================================  =============  ==============
after the tree's repair (estimate)        +0.005         +0.246
global routing, before its repair         -0.534         -0.183
global routing, after its repair          -0.042         +0.131
first repair round after routing, start   -0.436         -0.016
second repair round, start                -0.170         -0.019
sign-off setup (``--only slack``)         -0.194         +0.107
sign-off hold                             +0.012         +0.023
========================================  =============  ==============

The tree's repair resized 349 cells and added 98 buffers (R14: 58 and 9). The
sign-off's worst path is still the window update, now met. The electrical check
passes. The engine's global placement at the release commit has the same
database as R15e's (the flow prints the same hash), so the release run rebuilds
this result.

Top supply straps
=================

R14's one DRC error was a 5 um VSS TopMetal2 strap at y 911.5 to 916.5 um, 4.48
um from the regular VDD strap above it, against 5.0 um for wide lines. The grid
generator adds a strap where a supply shape has nothing above it: at an offset
of 20 um only VDD crossed the horizontal channel, and the VSS TopMetal1 pieces
in the channel were left without one. At an offset of 30 um a VSS strap (893.18
to 913.18 um) and a VDD strap (930.98 to 950.98 um) each cross about 10 um of
the channel. R15a's floorplan holds only 20 um straps and the 12 um ring, and
the strap nearest the north ring bar keeps 6.08 um from it.

Top slews and loads
===================

R15a kept 50% of slew and capacitance room in the repair after routing, in place
of 30%. The first round then changed 1,428 nets (R14: 638), the second round
started at -0.269 ns of setup, and sign-off found more pins over than R14 did.

=====================================  ==================  ===================
top, sign-off electrical (slow)        R14, 30%            R15a, 50%
=====================================  ==================  ===================
pins over the slew limit               3 (2.744 ns)        7 (3.197 ns)
drivers over their load limit          1 (424 fF)          5 (878 fF)
setup, hold                            met                 +0.108, +0.044 ns
=====================================  ==================  ===================

The room went back to 30%, and a fourth round follows the third instead
(R15d).

Scan chain ends
===============

Four-state simulation of R14's final netlists showed ``scan_out`` unknown in
functional mode, where each port shows the last flop of its chain: 20 of the 30
top chains ended on a data flop without a reset. The stitching now ends each top
chain on a flop with a reset, and takes one from a neighbouring run of the same
group where a run has none. R15c's global placement ends every one of the 30
chains on such a flop (28 before the exchange between runs). The engine's
chains are stitched as before.

Flat timing in shift mode
=========================

OpenSTA passes no clock edge through an ``sg13g2_slgcp_1`` whose test pin is
held at 1, so in shift mode the 2,048 history parity flops had no clock in R14.
The flat timing script now holds each such gate at GATE 1 and SCE 0 in shift
mode, which opens it as scan enable does. On R14's netlists at the slow corner,
114 gates were held, no register was left without a clock, and shift setup and
hold were +0.436 and +0.104 ns.

Top with four repair rounds (R15d)
==================================

R15d took R15b's clock tree (the allowance counted with the wrong sign, 0.15 ns
less) and ran four repair rounds at 30%. Sign-off on it (``--only
electrical,slack``): setup +0.217 ns and hold +0.027 ns; no checker net over
any limit; two block-buffer SRAM pins at 0.81 and 0.70 ns of slew against
0.595 ns; ``scan_in[28]`` meets its first flop without a port buffer (the
top-only chains start at ports that the RTL leaves unread). Flat timing (func
mode only, slow): skew 0.872 ns, the engines 3.006 to 3.658 ns against the
top's 2.715 to 3.326 ns, so the allowance moved the engines the wrong way. The
sign was turned and the scan_in ports are buffered after placement (commit
18aad14); neither was run.

R15a's DRC run ended without a verdict: one deck stopped with exit -9 after
three hours beside the other runs.

R16: first release run
======================

An attempt at commit bbca07d stopped within seconds: the steps ran side by side
and each passed make's job slots to the flow, whose synthesis targets then ran
together. Each step now runs its commands one at a time. ``make release`` then
ran in a clean clone at commit acd2bec. The engine's routed layout is in
``runs/pictures/r16_engine_route.png``. The engine passed its
whole sign-off (SIGNOFF PASS, 29 checks, setup +0.107 ns, hold +0.023 ns, 40.6
mW) and ``signoff run --release`` (SIGNOFF PASS, 30 checks)
(``runs/signoff/r16_lzmf_engine*.txt``). The top's global routing failed
(GRT-0116, 66 gcells over) with only 0.4% of TopMetal1 in use, the failure
that R13's trials had seen with TopMetal2 out of range, although it was in
range here and the same settings routed R15d with 15% of TopMetal1. Every step
after the top's flow failed for want of its database
(``runs/signoff/r16_summary.txt``). A second invocation at 18aad14 was stopped
at the session's end before the top's routing.
