=========================================
R17: the top's global routing and release
=========================================

Global routing
==============

R16's top stopped in global routing with 66 gcells over capacity, and so did a
trial of the top at commit deba826 on R16's engine (70 over, R17t in the table
of runs). The same router
settings had routed trial R15d with none over. Both failures look alike:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          264639         26989           10.20%             0 /  2 / 21
   Metal5          385056         67090           17.42%             1 /  0 / 24
   TopMetal1         117866           950            0.81%             0 /  1 /  3
   [INFO GRT-0018] Total wirelength: 2031667 um
   [ERROR GRT-0116] Global routing finished with congestion.

TopMetal1 is almost unused, and the congestion report puts the overflow at the
die's west and east edges (x of 36 to 64 um and 3,010 to 3,038 um), where
checker nets run north round the primaries. The report after 20 iterations
shows how it got there. One gcell was left over capacity, beside the clock pin
of ``u_ch0_primary``:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:net2130 net:clk_pad_32
           comment: capacity:1 usage:2 overflow:1
           bbox = (1504.8000, 1368.0000) - (1512.0000, 1375.2000) on Layer -

From there the router's later iterations sent nets round the die's edge,
and the overflow grew again. Ten iterations earlier, 65 gcells were over by
one, all in the centre column. So the column is nearly full, and the delay
cells that the clock balancing put at each primary's branch buffer, right
beside the engine's clock pin, tipped it over. In the trial these were eight
cells in the rows at the pin (one delay gate and three buffers for each
primary).

We tried the cause on the trial's clock-tree database with a script, committed
afterwards as ``scripts/grt_trial.tcl``, that runs the flow's antenna step, pin
access and global routing with the flow's arguments. The script must read both corners'
libraries and the stage's SDC. Without the clocks the router saw no clock
nets, and it failed even on R15d's database, which the flow had routed. With
them it repeated the flow on both databases.

===========================================  ==========  ======  ==============
trial (8 threads)                            iterations  over    TopMetal1 nets
===========================================  ==========  ======  ==============
R15d's database, as placed                   18          0       154
this trial's database, as placed             50          70      34
the eight delay cells taken out              15          0       150
the eight delay cells 40 um south            12          0       159
the eight delay cells in the rows at 870 um  12          0       156
no routing in the die's west and east        50          fails   112
margins beside the engines
CUGR router (``-use_cugr``)                  \-          467     142
===========================================  ==========  ======  ==============

CUGR ended without an error status but left 467 wires over capacity, so it is
no alternative. Closing the edges only moved the overflow. Two other ideas, a
lower Metal2 adjustment and the supply via stacks in the column taken out, ran
only in the first version of the script without the clocks, and their results
were not counted.

The balancing now puts its delay cells up to 40 um back from the padded pin,
toward the net's driver (``flow/lzmf_top/clock_tree.tcl``, commit 53df970).
For the primaries' branches that is 40 um south of the branch buffer, off the
clock pin. The flow at that commit routes the top with no gcell over:

.. code-block:: text

   TopMetal1         117866         17345           14.72%             0 /  0 /  0
   TopMetal2          57727           467            0.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1729260 um

It took 13 extra iterations (R15d took 18). The margin is still small: the
centre column between the primaries is close to full, and a change that adds
cells or nets there can tip it again.

The release run
===============

``make release`` ran in a clean clone at commit 3bfd30d, at 8 threads a flow
step and ``SIGNOFF_JOBS`` 3. Its
build folder started from a copy of the trial's. That copy held R16's engine
results, whose inputs have not changed since commit acd2bec (the content
stamps of every engine stage came out equal, so make reran none of them), and
the top's stages up to global routing at this commit's inputs (their stamps
were equal too). Three earlier starts of the run were stopped: one to add the
last repair stage, one whose single release run per level the sign-off
refused (a release compares its figures with the record, so it cannot write
the record itself), and one in which the repair stage stopped on a top-level
``return`` that the flow's script runner refuses. The engine's sign-off passed
in the last two of these starts at commit 9b82a3d.

The top's flow, from detailed routing on:

==========================  =======  ========  ===========  ========================
stage                       resized  buffers   hold bufs    nets routed again
==========================  =======  ========  ===========  ========================
detailed routing            \-       \-        \-           0 violations left
repair round 1              44       83        29           650
repair round 2              17       39        1            204
layer stage                 \-       \-        \-           12 (above TopMetal1)
repair round 3              4        12        2            84
repair round 4              0        1         0            18
last stage (resize only)    0        \-        \-           0 pins over the limits
==========================  =======  ========  ===========  ========================

Every router pass ended with no violation. The routed picture is
``runs/pictures/r17_top_route.png`` and the clock tree's is
``runs/pictures/r17_top_clock.png``.

Own checks on the final databases and netlists:

====================  ======  ==============================================================
check                 result  figures
====================  ======  ==============================================================
floorplan-checks      pass    engine 52.3% (cells 372,930 um2), top chains 30 of 387 and 388
                              (0.18% over the mean), 29 lockup latches
flat-timing           pass    insertion 2.734 to 3.419 ns at slow and 1.197 to 1.523 ns at
                              fast, skew 0.549 ns (func) and 0.613 ns (shift, capture) at
                              slow, 0.259 and 0.286 ns at fast; setup +0.107 ns, hold
                              +0.008 ns (fast, scan modes)
acceptance            pass    every chain shifts at both levels, every planted break is
                              seen, the memory test ends done after 10,464 clk cycles with
                              all 18 fail bits clear, and every planted fault is seen
four-state            pass    RTL
four-state-netlist    pass    final netlists, every output known after each reset
====================  ======  ==============================================================

The summary lines of ``make acceptance`` on R17's final netlists (the
``SCAN FAIL`` lines are the runs with planted breaks, which must fail):

.. code-block:: text

   SCAN PASS: 7 chains, 2171 flops, longest 311, mean 310.1, 750 shift cycles
   SCAN PASS: 30 chains, 11619 flops, longest 388, mean 387.3, 904 shift cycles
   MBIST done within 10464 clk cycles of the start, MBIST_STATUS 00001
   MBIST PASS: done, all 18 fail bits clear
   MBIST PASS: build/gate/pass/lzmf_top_mbist.svf played, all 4 compares matched
   SCAN BREAKS SEEN: 7 chains broken and each seen short, 0 intact chains at full length
   SCAN BREAKS SEEN: 30 chains broken and each seen short, 0 intact chains at full length
   SCAN BREAKS SEEN: 28 chains broken and each seen short, 2 intact chains at full length
   run 4: 3 of 3 faults planted, MBIST PASS: done, fail bits 38000 as planted (u_ch1_checker heads, u_ch1_checker link 0, u_ch1_checker link 1)
   run 5: 16 of 16 faults planted, MBIST PASS: done, fail bits 04444 as planted (u_ch0_primary history, u_ch0_checker history, u_ch1_primary history, u_ch1_checker history)

Runs 0 to 3 of the planted faults pass in the same way, and between them every
macro's fail bit is seen to set. The hand-off views (``make views``) were built
in the same run.

Sign-off
========

=================================  ======  ========================================================
run                                result  figures
=================================  ======  ========================================================
engine, ``--record``               PASS    29 checks; setup +0.107 ns, hold +0.023 ns, 40.58 mW
engine, ``--release``              PASS    30 checks
top, ``--record``                  FAIL    28 checks pass; drc, electrical and levels fail only on
                                           their pending rows (every item passes), setup +0.214 ns,
                                           hold +0.011 ns, 183.45 mW, cell area 333,215 um2
top, ``--release``                 PASS    32 checks, the record's figures within their bars
``make ir-drop``                   FAIL    no figure, OpenSTA's VCD reader stopped; with the
                                           reader's fix: top VDD 1.79%, VSS 1.71% against its
                                           1.25% share (section IR drop)
=================================  ======  ========================================================

The top's recorded run read the pending list as it stood at commit 3bfd30d.
Its electrical, DRC and levels checks found nothing, and the sign-off failed
each of them for the row that was no longer needed:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 229 s
           fail pending/*: nothing fails under the pending row lzmf_top:electrical: remove the row
   FAIL  drc          3 of 4 items passed, 3238 s
           fail pending/*: nothing fails under the pending row lzmf_top:drc: remove the row

The rows went at commit 3a535b4, which the clone took before its release run
started, so the release run read the new list:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 260 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lzmf_top: 32 passed; not applicable: frozen, rebuilt

R14's TopMetal2 spacing error is gone with the straps moved in R15, and no
pin is over its slew or load limit. The last repair stage found nothing to
resize, so round 4 left no weak buffer this time, and the stage did not change
the database.

``make ir-drop`` stopped in its first power session:

.. code-block:: text

   build/ir/lzmf_engine/memory_test.log
   Error: memory_test_power.tcl, 21 stoll

Line 21 is ``read_vcd`` on the memory-test dump of the final netlists. The
same session on dumps cut after the header and 200,000 value lines reads them;
cut after 225,000 lines it stops in the same way.

IR drop
=======

Cause of the reader's stop
--------------------------

The dump's first value change of a real variable lies 200,697 lines after its
header, inside the first time step's dump of every value, where the cut dumps
began to fail. The bench's memory models keep the time of the test enable's
last rise in a ``realtime`` variable (``test_rise``), and Verilator dumps it as
a real; with the bench's three clock periods there are 21 reals, each with one
value change in the window. Sessions of ``memory_test_power.tcl`` on the engine
with edited copies of the dump narrowed it down:

=========================================================  ====================
copy of R17's dump                                         ``read_vcd``
=========================================================  ====================
as written                                                 stops, ``stoll``
without the three clock periods' values                    stops, ``stoll``
without the four reals inside ``u_ch0_primary``            stops, ``stoll``
without the 18 ``test_rise`` values                        reads, 27.350 mW
without the single line ``r13387.492 #f6``                 reads, 27.350 mW
R14's dump as written (21 reals, none named with ``#``)    reads, 27.351 mW
=========================================================  ====================

Verilator gave the ``test_rise`` of ``u_ch1_checker/u_history.u_macro`` the
identifier code ``#f6``. The reader takes a token that begins with ``#`` for a
time step, so it reads the identifier as one and stops. Vector values with
such identifiers (10 in R17's dump, 11 in R14's) are read.

``make ir-drop`` now passes the dump through ``scripts/ir/vcd_drop_reals.py``,
which leaves out every real variable's declaration and value changes, since
no real is a net of the netlist, and copies every other line unchanged. It stops on a line it does not know, on a real
value of an undeclared real and on a dump without ``$enddefinitions``; each of
the three was seen to stop it on a cut of R17's dump with one bad line added.

Figures on R17's databases
--------------------------

``make ir-drop`` at commit 4b79c7f, in the release clone on R17's databases and
sign-off power files. The gate-level memory test and its dump were not built
again (same inputs):

.. code-block:: text

   vcd_drop_reals: build/ir/mbist.vcd: dropped 21 real variables and 21 of their value changes, copied 1830010 value changes
   memory test power 27.350 mW over 111898 instances (4 macros), scope mbist_dump/bench/dut/u_ch0_primary
   memory test power 31.758 mW over 157562 instances (2 macros), scope mbist_dump/bench/dut
   IR DROP PASS lzmf_engine VDD 0.691 mV, limit 9.000 mV (0.75%)
   IR DROP PASS lzmf_engine VSS 0.560 mV, limit 9.000 mV (0.75%)
   analysed at 1.25 times the envelope: 250.535 mW, 208.78 mA at 1.20 V
   VDD worst drop 21.500 mV (1.792%) at FILLER_539_5166/VDD on Metal1 at (2520.4800, 2079.0000)
   IR DROP MISS lzmf_top VDD 21.500 mV, limit 15.000 mV (1.25%)
   IR DROP PASS sum VDD 19.108 + 0.691 = 19.799 mV (1.650%), limit 24.000 mV (2.00%)
   VSS worst drop 20.524 mV (1.710%) at clkbuf_5_13_1_clk_band_regs/VSS on Metal1 at (986.1600, 1961.4300)
   IR DROP MISS lzmf_top VSS 20.524 mV, limit 15.000 mV (1.25%)
   IR DROP PASS sum VSS 18.494 + 0.560 = 19.054 mV (1.588%), limit 24.000 mV (2.00%)

The figures are within 0.02 mV of R14's top (21.499 and 20.504 mV): the top's
grid and the engines' straps have not changed since, and the memory test's
window draws the same power. Every point of the die is within the 2% of the requirement, the band's
cells at 1.79% (top grid alone) and the engines' cells at 1.65% (both levels),
but the top misses its share of 1.25%, so the check fails. Drop maps:
``runs/pictures/r17_top_vdd_drop.png`` and ``r17_top_vss_drop.png``.

Where the drop is
-----------------

A what-if on the analysis database of the top (``build/ir/lzmf_top/straps.odb``
of this run), with R17's loads, changed the width of TopMetal1 straps and ran
``scripts/ir/ir_drop.tcl`` again. The scripts were scratch copies and are not
in the repository; the figures are the top's worst drop at 1.25 times:

===============================================================  ==========  ==========
change to R17's grid                                             VDD mV      VSS mV
===============================================================  ==========  ==========
none (reproduces the run above)                                  21.500      20.524
top's own TopMetal1 straps (margin, channel, band) 2 um wider    20.696      19.710
  a side
engines' straps 2 um wider a side                                15.383      14.570
every TopMetal1 strap 2 um wider a side                          14.781      14.067
south engines' straps 4 um wider a side                          15.204      14.424
engines' straps 4 um wider a side                                12.561      11.794
engines' straps 4 um wider a side, except the north engines'     13.017      12.263
  over the checkers' pin spans (x 1,150 to 1,500 and 1,565 to
  1,915 um), as top TopMetal1 over the straps
===============================================================  ==========  ==========

The drop is the current's way north along the straps over the engines, not
the top's own grid: 1.2 mm of engine and channel between the south ring and
the band, with each rail's current shared by 19 straps of 6 um a column. The
primaries' straps over the checkers' pin spans are left narrow in the last
row, because the checker nets that go straight up from the span take
TopMetal1 there (Floorplan and clocking, Routing budget: 38 nets on 54
tracks). In R17's routed top, 31 of the 160 signal shapes on TopMetal1 lie
within 4 um and one spacing of an engine strap.

Antenna probe with a stricter deck
==================================

Sign-off's antenna check passes both levels of R17, and the kit's
``antenna.drc`` counts a net's driver as protection even where only a higher
metal joins it. A copy of the kit's deck that counts only a diode of more than
0.16 um2 (edited at run time into a scratch folder, not kept in the
repository) was run by KLayout on R17's top GDS, engines included, in 14
minutes. It reports two gates, each as two poly shapes and on every layer
from the first one over:

=========================================  ================  ==========================
gate                                       cumulative ratio  net (nearest pins)
=========================================  ================  ==========================
inside ``u_history.u_macro`` of the        227.5 at Metal4   ``A_ADDR[3]`` or
engine, at (781.3, 687.2) um, 49 um above                    ``A_BIST_ADDR[3]``; the
the macro's pin edge                                         first is driven by
                                                             ``place9131``, a ``buf_16``
inside ``u_ch0_buffer.u_sram.u_macro`` at  216.6 at Metal3   ``A_ADDR[6]`` or
(924.3, 2014.3) um, 44 um above the pin                      ``A_BIST_ADDR[6]``; the
edge                                                         first is driven by
                                                             ``wire7471``, a ``buf_1``
=========================================  ================  ==========================

The limit of the rule is 200, so both are over it by this stricter count. Both
gates are inside the SRAMs, which take the net at Metal2 pins on their south
edge. The SRAM LEFs give these pins a gate area (0.20085 um2 on Metal3 for
``A_ADDR[3]`` of the 512x32 macro); which of the two pins each gate belongs to
was not traced. Both are listed and not repaired: a diode beside the engine's
pin means a new route of the engine and of everything after it.
