=====================================================================
R48: clock tree and hold paths kept after their stages (engine only)
=====================================================================

Why
===

Runs R46 and R47 lay out the antenna diodes and pass sign-off at both levels,
but flat timing misses the design review's margins (finding P5): skew
0.587 ns at the slow corner against 0.575 ns, and a smallest hold of
+0.016 ns at the fast corner in ``shift`` and ``capture`` (``scan_in[28]`` into
``u_regs.u_done_sync.stage``'s SCD) against +0.028 ns. Release 1.6 (R44) read
0.506 ns and +0.045 ns. The engines' own skews were 0.311 to 0.319 ns, so the
spread is the top's; the latest sink, ``u_ch1_buffer.u_sram.u_macro/A_CLK``
(3.573 ns, R44 3.523 ns), sat on a net driven by one ``sg13g2_buf_2`` that
carried a diode from each diode stage. The hold stage's own extraction read
+0.071 ns at that SCD. In that flow both diode stages, one after the clock
tree and the repair rounds and one after the hold repair, legalised with
every placed cell free to move, clock buffers and hold delay cells included,
and routed again every net whose cells moved; the top's last stage then sized
cells for setup with no look at hold. Nothing checked the result against the
margins: ``make flat-timing`` held only the requirements' limits (0.7 ns,
hold above zero). These are the figures and the cause as read from R47's
reports and scripts; R47's databases were not examined again in this run.

The change
==========

Commits 5cd9947 and 0044c80:

* ``flow/clock_diodes.tcl``: each SRAM clock pin gets its diode in the clock
  tree stage, right after the tree builder and before the engine's tree
  corrections and the repair of that stage (``flow/lzmf_engine/post_cts.tcl``,
  ``flow/lzmf_top/post_cts.tcl``, which estimates the parasitics again after
  the diodes).
* ``flow/post_cts.tcl``: at the end of the clock tree stage every cell that
  drives a clock net, and every diode on one, is locked, so no later
  legalisation moves it.
* ``flow/diodes.tcl``, ``flow/eco_diodes.tcl``: the routed diode stages put
  each new diode on the free site nearest to its point and move no other cell;
  only the nets that gained a diode are routed again. They put no diode on a
  clock net and stop (FLW-1005) if an SRAM clock pin has none within 30 um.
* ``flow/eco_resize.tcl``: the top's last stage leaves locked clock cells at
  their sizes, times the fast corner as the hold stage does, and gives back
  the old sizes on any hold path that its sizing takes under the hold stage's
  margin (0.08 ns) and lower than before.
* ``scripts/flat_timing/margins.py`` in ``make flat-timing``: the FIGURES line
  of every session is held to the margins, skew at most 0.575 ns at slow and
  hold at least +0.028 ns. ``make flat-margins-probe`` (in CI) sees it fail on
  R47's lines (``runs/flat/r47_watch.txt``) with six misses and pass on R44's.

Before the run the free-site search was tried on the engine's placed database
of this run (``3_place.odb``, outside the flow): 1,120 diodes at every SRAM
input pin in 2 s, at most 22.9 um from their pins, and ``check_placement``
passed. The hold guard of ``flow/eco_resize.tcl`` was tried on the same
database with the placement's estimate: with a cell on a hold path sized up
and its recorded slack raised, the guard gave the cell its old size back
(FLW-1008), and for endpoints with no resized cell on their paths it logged
FLW-1009 and stopped looking.
During the run the same code was tried again, outside the flow, on the top's
routed database after its first repair round (``5_4_eco_1.odb`` with the
extraction for the second round read at both corners and this run's engine
views): it read 3,954 endpoints within 0.28 ns of hold, ran its first round in
2 s without an error, and found 1,311 locked cells. With one extraction at
both corners, its slacks are not the flow's; it tried the code, not the
margin.

What was run
============

The flow at commit 0044c80 (the engine's stages at 5cd9947, whose engine
inputs are the same), 8 threads a stage, in the project's working tree with
an empty build folder (a new machine). The steps of ``make signoff`` were run
one by one, so that the engine's checks ran beside the top's flow:

=======================================  ============  =======  ==========================
step                                     result        seconds  UTC
=======================================  ============  =======  ==========================
``make engine-final`` (synthesis on)     pass          7,615    06:58 to 09:05
``make signoff-engine SIGNOFF_CORES=6``  pass          2,459    09:36 to 10:17
``make antenna-check-engine``            pass          718      10:17 to 10:29
``make four-state``                      pass          39       10:29 to 10:30
``make top-final``                       FAIL          7,857    09:36 to 11:47
=======================================  ============  =======  ==========================

Two starts of the top were stopped before the one above. The first rebuilt
the engine's clock tree stage, because its stamp had been rewritten by hand
after an edit to ``flow/diodes.tcl`` during the engine's flow (the content of
the stage's inputs was the same; the rebuilt ``4_1_cts`` equalled the first,
hash ``062d28ee938d2a9a41cd`` in both logs), and was stopped during global
routing. The second stopped in the top's clock tree stage on EST-0104
(inconsistent parasitics state) after the SRAM clock pins' diodes, which
commit 0044c80 mends. The sign-off run of the engine was started again after
the first stop.

Result
======

Engine (``runs/signoff/r48_lzmf_engine.txt``,
``runs/antenna/r48_lzmf_engine.txt``):

* ``signoff run --record``: SIGNOFF PASS, 29 checks, the own TopMetal2 deck's
  item passing; setup +0.156 ns (R47 +0.083 ns), hold +0.047 ns, 32.879 mW,
  cell area 369,154 um2.
* ``make antenna-check-engine``: 0 gates listed.
* ``make four-state``: passes.
* Clock tree stage: 11 diodes at 16 SRAM clock pins (two ports of a macro on
  one net share a diode within 30 um), 891 clock network cells locked. Stage
  ``5_4_diodes``: 965 diodes for 1,104 signal input pins, 846 nets routed
  again, ``check_placement`` passed; hold stage: 4 delay cells at link macro
  data pins; ``5_4_diodes_last``: 5 diodes, 5 nets.

.. figure:: pictures/r48_engine.png

   R48's final engine, 1 um a pixel (``flow/spare_picture.tcl`` on
   ``6_final.odb``): antenna diodes in red along the macros' pin edges, spare
   clusters in green.

Top: the clock tree stage put 4 diodes at its 4 SRAM clock pins and locked
1,310 clock network cells; the step before global routing put 418 diodes at
the engines' pins. Flat timing was run, outside the flow, on the top's
routed database after the layer stage (``make flat-timing`` with
``FLAT_TOP_ODB`` at ``5_4_eco_layers.odb`` and ``FLAT_TOP_SPEF`` at the
extraction for the third round, engine final): before the last two repair
rounds and the hold repair it read a skew of 0.540 ns at slow and 0.294 ns at
fast in every mode (insertion 2.980 to 3.598 ns at slow), flat setup -0.098 ns
in ``func`` and ``bist`` and hold -0.044 ns at fast, which the later stages
repair. The top's flow stopped at 11:47 in its first routed diode
stage (``5_4_diodes``, 529 diodes for 780 signal input pins and 202 gates):
``check_placement`` found four pairs of new diodes on one another (DPL-0005,
DPL-0011, DPL-0033), because the top has rows that share a height and overlap,
and the free-site search marked a taken site in one of them only. The next
commit marks it in every row at that height; its stage code, run outside the
flow on this run's ``5_route.odb``, then adds the same 529 diodes and
``check_placement`` passes. That change alters ``flow/diodes.tcl``, an input
of both levels' clock tree and diode stages, so the engine of this run is that
of commit 0044c80 and has not been built again with it. The top has no final
database from this run.

Not run
=======

On this run: the top's flow to the end, ``make signoff-top``, flat timing
(so neither the requirements' limits nor the margins were measured on this
flow), ``make floorplan-checks``, ``acceptance``, ``four-state-netlist``,
``views``, ``ir-drop``, ``antenna-check-top``, ``signoff run --release`` and
``make release``.
