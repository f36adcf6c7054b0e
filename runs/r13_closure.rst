=====================================================
R13: closure by class, the first clean top route
=====================================================

Run R13 rebuilt both levels from the findings of run R12 (design review,
section Closure findings). The engine was built at commit 720374f and the top
at commit 7979fd3 (RTL of commit bab0580 at both), in one clean clone at 8
threads a flow run.

Top routing
===========

R12's top detailed routing stalled where the horizontal channel meets the die's
edges, because checker nets went round the die. Global routing trials on R12's
placed top (database 4_cts) found the cause: the global router treats
TopMetal1 over an engine as closed when it is the top routing layer and Metal5
below it is blocked, so it had only 0.8% of TopMetal1 in use. With the
engine's Metal5 obstruction removed (a trial only) the same placement routed
with no overflow, and so it did with TopMetal2 in the router's range.

=====  ==========================================  =========  ==============
trial  global routing setting                      overflow   TopMetal1 use
=====  ==========================================  =========  ==============
a      TopMetal1 top layer (R12's settings)        81         1.04%
b      a, TopMetal1 not derated                    74         0.82%
j      a, engine without its Metal5 obstruction    0          8.36%
c      TopMetal2 in range                          0          15.10%
d      c, TopMetal2 closed by a region setting     75         0.67%
f2     c, TopMetal2 closed by a layer setting      72         0.16%
n      c, TopMetal2 closed by a routing blockage   72         0.16%
=====  ==========================================  =========  ==============

TopMetal1 over the engines is usable only where TopMetal2 above it has
tracks, however TopMetal2 is closed. In trial c, 19 nets took a piece of
TopMetal2, and detailed routing with TopMetal1 as its top layer stops on their
guides (DRT-0155). A detailed route of trial c with TopMetal2 in range ended
with no violation in 9 minutes, and 9 nets had TopMetal2 guides. The flow now
keeps TopMetal2 in range through routing and repair, and a last stage
(``flow/eco_layers.tcl``) routes those nets again with TopMetal1 as the top
layer and stops if any TopMetal2 guide or wire is left.

In R13 the top's global route ended with no gcell over capacity and no
congestion allowance (TopMetal1 14.8%, TopMetal2 0.28% in use). Detailed
routing went 6,980, 2,075, 1,727, 23 and 0 violations, and 0 after its antenna
check. Each repair round routed its changed nets to 0 violations (646 and 220
nets). The last stage took 10 nets off TopMetal2 and ended at 0 violations,
but it had left those 10 nets without wires, which the router does not count.

The top's whole sign-off on R13 (commit 7979fd3) found them as 10 opens
(routing and LVS), and stopped its power, IR, equivalence, structure,
crossings and gate-level checks on a clock buffer named like the net it drives
(``clk_band``). Setup passed (+0.120 ns). Hold missed by 0.105 ns on the scan
path from the register port's lockup latch, two SRAM pins of a block buffer
were over their slew limit, two drivers over their load, and DRC found one
TopMetal2 spacing error. The fixes are in run R14's record.

Engine
======

The engine is 1,472.16 x 861.84 um (226 rows), with its 103 signal pins six
Metal4 tracks apart over the open end of the north edge. Its outputs are sized
for 0.3 pF. The repair after routing may now change footprints.

=======================  ======================  =========================
engine, sign-off         R12 (bab0580)           R13
=======================  ======================  =========================
setup                    -0.178 ns (19 ends)     +0.097 ns
hold                     +0.023 ns               +0.014 ns
SRAM pin slews           2 over (0.81 ns)        none over
utilisation (own)        50.7%                   51.8%
power                    40.1 mW                 40.3 mW
=======================  ======================  =========================

Two new misses came with these changes, both fixed for the next run: the
repair removed the port buffers of seven scan inputs once footprints were free
(commit 7979fd3 keeps every buffer), and a 1.0 ns input transition in place of
a driving cell failed sign-off's sdc check (commit 38568fa). The mutant figure
of this run (24 of 30) is from the bench before the timing case was added.
