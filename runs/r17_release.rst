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
``make ir-drop``                   FAIL    no figure, OpenSTA's VCD reader stopped (below)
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
cut after 225,000 lines it stops in the same way. That stretch holds the first
64-bit all-ones values on the block buffer's pins, but R14's dump holds as
many such values and was read, so the cause is not known. The item stays in
``signoff/pending`` with R14's figures. Sign-off's own IR check, on its power
workload, passes at both levels.
