==============================================
R29: release 1.3, the last repairs
==============================================

Why
===

Run R26 (``make signoff`` at 39d93ef, run record R26) met both power goals of
release 1.3, and the engine signed off, but four items stayed open: the top's
``electrical`` check (six stagger nets into channel 1's checker over the load
limit, eight pins over the slew limit), the flat hold at the fast corner
(-0.014 ns on ``in0_valid``, release 1.2's bar +0.028 ns), the top's IR figure
(its memory-test dump left 1.02% of the pins unannotated) and the engine's
utilisation (50.4% against 51 to 53%). R26's flat skew, 0.644 ns against
release 1.2's 0.575 ns, is a margin of release 1.2 that 1.3 is to keep. No RTL
changed since R26; the changes are in the repair stages after routing and in
the IR script.

What was found
==============

The stagger nets. The six flops, already ``sg13g2_sdfrbpq_2``, drove nets that
the first detailed route had taken down the centre channel (about 1.5 mm on
Metal2 to Metal4). The first repair round resized them from ``sdfrbpq_1``, and
its incremental global route then took the six nets round the die's west edge:
3.5 mm of Metal2 and Metal3 for 1 mm of pins, up to 0.71 pF extracted (806 fF at
sign-off's slow scale). No later round buffered them, because a round's
buffering works on the pins' Steiner tree (about 170 fF by its own estimate),
not on the routed wire. In trial R26g on R26's routed top, a full global route of
these six nets alone, with TopMetal2 in range, put each on about 910 um of
TopMetal1 over ``u_ch0_primary``; with TopMetal1 as the top layer they went
round the edge again; and a full global route of all 55 nets whose wire was more
than twice their pins' half-perimeter (50 of them already so after the first
detailed route) left the six round the edge at 3.5 to 3.7 mm. Routing does not
cure them, so the last stage now hands such a net to an ``sg13g2_buf_8``
(2.4 pF) beside its driver (``flow/eco_resize.tcl``, commit b58f4a9).

The hold. The repair rounds time both corners on one extraction at 1.12 times
the nominal capacitance, sign-off's slow scale; sign-off times the fast corner
at 0.88 times, where data arrives earlier. Timed at 0.88 times on R26's routed
top (analysis R26h, one OpenSTA session on the rounds' database extracted
again), a block buffer's data pin read +0.001 ns, as at sign-off, and ``in0_valid``
into ``u_ch0_buffer.beat_valid`` +0.030 ns, which flat timing read -0.014 ns.
The same timing of R26's final engine (R26h, its final SPEF at 0.88 times) read +0.017 ns at ``u_link0``'s ``B_ADDR[4]``,
with ten macro pins under 0.045 ns. Both levels now take a hold stage after the
rounds that times the fast corner at 0.88 times (the repair's extraction with
its capacitance unit changed), margins 0.08 ns at the top and 0.045 ns in the
engine (``flow/eco_hold.tcl``, ``flow/flow.mk``).

The IR figure. All 491 pins that R26's top dump left unannotated were antenna
diodes' inputs (418 beside the engines' pins, 73 from the router's repair),
which the simulated netlist leaves out and which draw no power of their own.
The script now counts them apart and holds the other pins to 1%
(``scripts/ir/memory_test_power.tcl``). Run on R26's data (R26i) it passes with 491
diodes and 0 others; with the engine's scope on the top's database it fails
with 47,468 others.

What changed
============

==========================================================  ========================================  ========
change                                                      where                                     commit
==========================================================  ========================================  ========
last stage hands a net to ``sg13g2_buf_8`` where the        ``flow/eco_resize.tcl``                   b58f4a9
driver has no stronger version; unchanged cells stay put
memory-test annotation: antenna diodes counted apart        ``scripts/ir/memory_test_power.tcl``      b58f4a9
top hold stage, fast corner at 0.88 times, 0.08 ns          ``flow/eco_hold.tcl``, ``flow/flow.mk``   2a64130
engine hold stage, 0.045 ns; level settings out of the      ``flow/flow.mk``                          b771be3
stage macro
delay cell ahead of a pin that the hold repair leaves       ``flow/eco_hold.tcl``                     49bd32c
the top's ``electrical`` row leaves ``signoff/pending``      ``signoff/pending``                       c9f6e36
last stage finds a driver whose pin name has bare brackets  ``flow/eco_resize.tcl``                   6475e5b
==========================================================  ========================================  ========

Development runs
================

R27: ``make signoff`` in a clone at b58f4a9 on a copy of R26's build, so that
only the top's new stages ran. Its first hold stage, at 0.12 ns on the 1.12
times extraction alone, found 566 endpoints and stopped with GRT-0232 (routing
congestion too high) inside the repair after about 370 buffers; its cause was
not found. At 2a64130 the stage timed the fast corner at 0.88 times, found 127
endpoints under 0.08 ns and added 128 buffers; the last stage handed the six
stagger nets to buffers. The top's sign-off then passed every electrical item
at every mode and corner and failed only because the pending row for
``electrical`` had nothing left to cover (setup +0.285 ns, hold +0.027 ns,
145.605 mW). Flat timing read +0.018 ns at the fast corner inside the engines
(R26's engine) and -0.007 ns in shift and capture modes from ``scan_in[28]``
into ``u_reg_clock_reset_sync.release_n``, which the hold repair had left at
+0.044 ns (RSZ-0064). ``make ir-drop`` passed (top 0.876% VDD, 0.833% VSS).

R28e: the engine's hold stage at b771be3 on a copy of R26's engine, 10 hold
buffers, all at macro pins. The engine's views changed in their last digits
(area 1,210,410.500 to 1,210,410.625 um2, arcs by about 0.1 ps), so the top's
floorplan reruns on them. Run again at 49bd32c, the stage gave the same
database and views.

R28: ``make signoff`` in a clone at b771be3 on a copy of R26's build with
R28e's engine; the top was built again from its floorplan. The clone was moved
to 49bd32c before the top's hold stage and to c9f6e36 before its sign-off;
between those commits only ``flow/eco_hold.tcl``, the floorplan notes and
``signoff/pending`` differ, none an input of a stage that had run. Flat timing
passed: hold +0.047 ns at the fast corner, skew 0.641 ns at slow. The last
stage did not find the driver of ``u_ch1_stagger.input_second[14]``, whose pin
the report names with bare brackets, and a timing session on R28's final top at
1.12 times read 0.63 pF there against 0.6 pF. R28 was stopped during the top's
sign-off.

Run R29
=======

R29 is ``make signoff`` in a clean clone at commit 6475e5b, 8 threads a flow
step. Its build held R28's results with R28e's engine (built at 49bd32c, whose
engine inputs are 6475e5b's); make ran again the stages whose inputs differ,
the top's last stage and what follows, and every sign-off and own check.

All 13 steps ran, and all but one passed: the engine's and the top's
sign-off, the top's flow, acceptance, flat timing, four-state on RTL and on the
final netlists, the views and ``make ir-drop`` pass; floorplan-checks fails on
the engine's utilisation alone (``runs/signoff/r29_summary.txt``).

Engine: SIGNOFF PASS with 29 checks (``runs/signoff/r29_lzmf_engine.txt``),
setup +0.116 ns and hold +0.045 ns (R26: +0.116 and +0.017 ns), 32.946 mW
against the goal of 33 mW (R26 32.945 mW; the hold stage's ten buffers add
0.001 mW), cell area 359,783 um2 (R26 359,620 um2).

Top: SIGNOFF PASS with 31 checks (``runs/signoff/r29_lzmf_top.txt``), setup
+0.225 ns and hold +0.060 ns over every mode and corner (R26: +0.285 and
+0.001 ns), every electrical item clean at every mode and corner, 145.480 mW
for the block against the goal of 150 mW (R26 145.601 mW), cell area
329,366 um2. The top was placed and routed again on the engine's new views:
global routing converged after 19 extra iterations with 16.05% of TopMetal1 in
use. Its hold stage added 85 buffers, and its last stage handed two stagger
nets into channel 1's checker (``in_data[26]`` and ``in_data[8]``) to
``sg13g2_buf_8`` buffers.

Every bench run keeps its 1.2 cycle count: the RTL did not change since R26
(run record R26, table of cycle counts), and both sign-offs' bench reads
48,977 cycles on the workload's channel 0, 1.993 cycles a byte.

Own checks:

==================  ======  =====================================================================
check               result  figures
==================  ======  =====================================================================
floorplan-checks    FAIL    engine utilisation 50.5% (cells 359,630 um2 over 712,694 um2), window
                            51.0 to 53.0%; every other item passes at both levels (30 chains of 389
                            or 390, 29 lockups; engine 7 chains of 312 or 313)
flat-timing         PASS    smallest hold +0.047 ns at fast (``u_ch0_checker``'s
                            ``u_history`` B_DIN[19]), setup +0.116 ns at slow; skew 0.642 ns at
                            slow (0.592 ns in capture), 0.359 ns at fast; insertion 2.838 to
                            3.552 ns at slow, 1.205 to 1.594 ns at fast
ir-drop             PASS    engine 0.518 mV VDD, 0.503 mV VSS (0.043%, 0.042%); top 10.639 mV VDD
                            (0.887%), 10.139 mV VSS (0.845%); sums to the worst engine pins 9.394
                            and 9.064 mV (0.783%, 0.755%) against 2%; the dumps leave only antenna
                            diodes unannotated (top 485, engine 28)
acceptance          PASS    every chain shifts at both levels, the memory test ends done with all
                            18 fail bits clear, SVF matched, ``0x44C5A001``
four-state          PASS    RTL and final netlists
views               PASS    hand-off views of both levels
==================  ======  =====================================================================

Release 1.2's margins (design review row P5): the smallest flat hold,
+0.047 ns, keeps 1.2's +0.028 ns; the flat skew, 0.642 ns, does not keep 1.2's
0.575 ns. Each engine's own skew is 0.483 ns (R21 0.394 ns) and the top's
0.519 ns (R21 0.412 ns); the earliest sink is
``u_ch0_checker/u_chain_walk.best_distance[10]``, the latest
``u_ch1_primary/u_history_parity.g_group[14].bits[6]``. The engine's tree of
``sg13g2_buf_8`` with 29 more gated branches was not traced branch by branch,
and no change to it was tried in this run: the engine is 0.054 mW under its
power goal, and every delay cell that the tree builder adds to balance a branch
draws clock power. The skew and the utilisation stay in ``signoff/pending``.

The port window at the fast corner is 0.205 ns (release 1.2 0.203 ns): the
chip's ``clk`` must reach the port registers between 1.298 and 1.503 ns after
the block's pin at fast, and between 2.794 and 3.316 ns at slow
(integration notes, section Clocks).

Power
=====

Sign-off's figures at the typical corner on the workload, by group
(``make power-breakdown`` on R29's sign-off folders,
``runs/power/r29_engine_breakdown.txt`` and ``runs/power/r29_top_breakdown.txt``;
R26 from its record):

========================  ===========  ===========  ======================  ======================
group (mW)                R26 engine   R29 engine   R26 top's own cells     R29 top's own cells
========================  ===========  ===========  ======================  ======================
macros                    17.254       17.254       0.370                   0.369
clock network             5.368        5.367        7.145                   7.012
registers                 5.956        5.956        5.450                   5.458
combinational logic       4.368        4.369        0.857                   0.856
total                     32.945       32.946       13.821                  13.695
block                                                145.601                 145.480
========================  ===========  ===========  ======================  ======================

The top was placed and routed again, and its clock network came 0.13 mW
lower; the hold stage's 85 buffers and the two drive buffers count in its
combinational figure. Each channel's primary on its own activity
(``make power-channels`` on R29's final netlists, ``runs/power/r29_channels.txt``):
``u_ch0_primary`` 32.943 mW, ``u_ch1_primary`` 31.227 mW (0.948), as in R26
within 0.001 mW, so channel 0, which sign-off measures, is the heavier.

Picture
=======

.. image:: pictures/r29_top_repairs.png
   :alt: band of R29's routed top with the hold stage's buffers and the last stage's drive buffers highlighted

The band of R29's routed top (``make repair-picture``, 1 um a pixel): the last
stage's two drive buffers in the first highlight colour and the 85 cells named
``hold*`` that the rounds' database does not hold, the hold stage's buffers,
in the third (the stage's log reports 79 inserted). The two block buffers'
macros lie at the top of the picture.

Trial R30t, after R29: the engine's clock tree built again from R29's placement
with ``-balance_levels`` added to the tree builder's arguments (scratch clone,
not committed). The builder inserted the same 55 delay buffers, and the clock's
network latency at the tree stage, on placement parasitics at the slow corner,
stayed 1.450 to 1.914 ns (0.464 ns, from ``u_hash_insert.insert_pos[1]`` to
``u_history_parity.g_group[14].bits[27]``), as in R29. The option does not
reach the engine's skew.

Left as found
=============

- Long nets still go round the engines: 50 nets of R26's first detailed route
  and 55 after its rounds had a wire over twice their pins' half-perimeter, the
  six stagger nets among the latter through the rounds' incremental global
  route. They meet the electrical limits now, the worst through the last
  stage's buffers; the routing set-up was not changed.
- The hold stage allows congestion in its incremental global route because its
  first try stopped with GRT-0232; why that try found congestion was not found.
- The hold stage's log reports 79 buffers where the database holds 85 new
  ``hold*`` cells (R28, R29); the difference was not traced.
- R29's hold stage left ``u_reg_clock_reset_sync.stage``'s SCD at +0.056 ns
  in the flow's timing (margin 0.08 ns) without a delay cell, as its setup
  slack, 0.831 ns, is under the nanosecond the stage asks; flat timing passes.
- ``flow/eco_hold.tcl`` repeats the net bookkeeping of ``flow/eco.tcl`` rather
  than share it, because a change to ``flow/eco.tcl`` would rerun the engine's
  rounds, which are signed off.
- A change of a few tenths of a picosecond in the engine's Liberty views
  reruns the top from its floorplan (R28), as the stamps are meant to do.

A reading after R29 of ``git diff b58f4a9`` (``flow/eco_hold.tcl``,
``flow/eco_resize.tcl``, ``flow/flow.mk``, ``flow/repair_picture_view.tcl``,
``flow/instance_names.tcl``) and of b58f4a9's change to
``scripts/ir/memory_test_power.tcl`` found, and left, since each file is an input
of a signed-off stage or of R29's record:

- Depth. The hold stage corrects after the rounds what the rounds get wrong:
  they time the fast corner on the 1.12 times extraction. Giving the rounds the
  fast corner's own scale in ``flow/eco.tcl`` would fix it where it arises, but
  reruns the engine's signed-off rounds. Likewise the drive buffers mend the
  detours that the rounds' incremental route makes, not the route.
- Written twice. The locking of unchanged cells around legalisation is the
  same block in ``flow/eco_hold.tcl`` and ``flow/eco_resize.tcl``, and the net
  bookkeeping of ``flow/eco.tcl`` is repeated in ``flow/eco_hold.tcl``. The
  capacitance scales live in three places: 1.12 in ``flow/eco_extract.tcl``,
  0.88 in ``flow/checks.mk`` and their ratio 0.785714 in ``flow/flow.mk``, which
  does not follow if either changes. ``flow/repair_picture_view.tcl`` repeats
  the display settings of the other picture views.
- Simpler or sturdier. The hold stage reads at most 200 leftover endpoints, and
  its nanosecond of setup for a delay cell is a fixed number.
  ``hand_to_buffer`` takes the driver's last output pin when the violating pin
  is a load, which is right for the one-output flops it met but not for a cell
  with two outputs. ``make repair-picture`` crops the band at fixed die
  coordinates. The comment in ``flow/eco_hold.tcl`` gives the detour as 3.6 mm
  where the record gives 3.5 mm.
- The IR script finds a diode's instance by its name as reported; a name with
  bus brackets would not be found and would count against the 1%, which errs
  on the strict side.

Not run
=======

``make release``; the metal-only trial on 1.3 (``eco/trial.patch`` is release
1.2's); the spare, antenna and clock-groups
probes; any change to the engine's clock tree for the skew.
