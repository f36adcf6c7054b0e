=====================================================
R08 and R09: the first routed engine and top routing
=====================================================

R08 took both levels past placement for the first time, at 8 threads in clean
clones. The engine went through the clock tree, routing and GDS at commit
7053f1d in about 25 minutes, with no router violations and no antenna faults.
The top, built on that engine's views, stopped in global routing (commit
de5be97).

Engine
======

The stock flow's own final report, on nominal extraction, read -0.53 ns with
522 failing endpoints. Sign-off's timing check on the same database read
twice as far off, because it takes the slow corner at 1.12 times the
extracted capacitance (``signoff run --only timing``):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.124 ns (at least 0),
     u_lookahead.written[2]$_SDFFE_PP0P_/Q to
     u_history_parity.g_group[7].bits[22]$_DFFE_PP_/D; 584 of 4881 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 9 pins over;
     worst u_link1.u_macro/A_DOUT[10] 86.91 fF (at most 64)

Of the 584 endpoints, 512 are the history's parity flops. Their path runs from
the ring's write pointer through the ring mux and the 32-bit parity tree into
every parity flop. It was fine at global routing: the net of one ``nor2_1`` on
it was estimated at 77 fF and extracted at 186 fF (2.3 ns of slew). Over a
sample of 657 nets the wire capacitance differed by only 4% between the
global-route estimate and sign-off, so a few long nets carry the difference,
and the flow's repair stages never saw them.

We added a repair stage on the routed database (``flow/eco.tcl``). It
extracts the layout in a session of its own, scales the capacitance by 1.12 as
sign-off does, repairs slew, capacitance, setup and hold, takes the wires off
every net whose cells or pins changed and routes those nets again. Our
extraction read the same -1.124 ns as sign-off before the repair. Run R09
(commit 7db5525) repaired to -0.003 ns in the resizer's own view:

========================================  ===========  ===========
engine figure                             R08          R09
========================================  ===========  ===========
sign-off setup WNS, slow                  -1.124       -0.292
failing endpoints (of 4,881)              584          24
sign-off hold WNS                         -0.064       +0.025
pins over a capacitance limit (slow)      9            2
pins over a slew limit (slow)             1            2
antenna nets                              0            1
router violations                         0            0
========================================  ===========  ===========

The repaired nets are routed again, and their new wires cost part of the gain.
R09 also showed seven scan_out ports driven straight by a chain's last flop,
because the RTL ties those ports low and the flow buffered no port with a
constant on it. One net broke the antenna rule after the second routing (ratio
293 against 200). Commit b8330eb runs the repair twice, repairs antennas after
each routing and puts a buffer at every scan_out port.

The rest of the whole sign-off run on the R08 database passed, apart from the
timing and electrical items above: lock, design, size, structure, placement,
antenna, grid, lvs, equiv, routing, crossings, power, macros, parasitics,
corners, ir, bench and coverage.

Top
===

Global routing of the top failed with 14,117 gcells of overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          106976         45905           42.91%             1 /  3 / 5486
   Metal3          198126         96684           48.80%             3 /  1 / 5945
   TopMetal1        51292          3515            6.85%             0 /  2 / 2149

All of it lay over the two primaries, where only TopMetal1 is free. The placer
had put 546 cells in the 40 um channels (300 in the horizontal one, 246 in the
centre column), mostly the checkers' stagger flops and their buffers, and their
nets used the channels' tracks that the checkers' nets need for the short
jogs between TopMetal1 and the checkers' pins. Commit c74b655 keeps logic out
of the channels during placement, with windows at the array centre and beside
each engine's clock pin, and c488b22 makes those keep-outs soft after
placement so that clock and repair buffers can still go there. Global routing
then ended with 16 gcells of overflow, where the horizontal channel meets the
ring margin at the west and east edges. TopMetal1 carried only 3% of its
capacity.

Not checked in these runs: the top's clock tree skew, flat timing, IR at 1.25
times the load, DRC of the GDS.
