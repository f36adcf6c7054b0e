==============================================
R31: release 1.3, the engine's clock tree
==============================================

Why
===

Run R29 (``make signoff`` at 6475e5b, run record R29) gave SIGNOFF PASS at
both levels with both power goals met, but kept two items open: the flat clock
skew, 0.642 ns at the slow corner against release 1.2's 0.575 ns (design
review row P5), and the engine's utilisation, 50.5% against 51 to 53%. The
flat skew's earliest and latest sinks were both inside engines
(``u_ch0_checker/u_chain_walk.best_distance[10]`` and
``u_ch1_primary/u_history_parity.g_group[14].bits[6]``), and each engine's
own skew was 0.483 ns (R21: 0.394 ns). No RTL changed since R26.

What was found
==============

Analysis R31a: every register and macro clock pin of R29's routed engine timed
in OpenSTA at the slow corner on its final SPEF at 1.12 times the capacitance,
late arrival without derate, with each pin's clock path. The pins spread from
1.528 to 1.880 ns (0.352 ns):

- Eleven flops, the earliest eleven pins (1.528 to 1.565 ns), hung on
  level-5 nets of the register tree beside the leaf buffers that those nets
  drive, beside the builder's dummy loads, so they missed the leaves' stage.
  The next pins come at 1.635 ns.
- The nine latest groups were history parity groups 2, 3, 4, 5, 10, 11, 12,
  14 and 15 (1.831 to 1.880 ns), 32 flops each behind a clock gate that drives
  three levels of buffers. All nine gates sat behind the builder's balancing
  buffer ``delaybuf_51_clk``, which pads the gates' pins to the register tree
  without counting the three levels below them. The heads macro's clock pins
  came at 1.818 ns behind seven balancing buffers.
- Setup and hold margins at those pins (same session, and the fast corner at
  0.88 times): paths into the nine parity groups had 0.333 ns or more of setup
  at slow, paths out of them 0.131 ns or more of hold at fast; paths out of the
  eleven flops 0.453 ns or more of setup at slow, paths into them 0.172 ns or
  more of hold at fast. Moving either set by a buffer's stage (about 0.15 ns at
  slow) was safe.

The engine's tree builder has no setting for either (R30t: ``-balance_levels``
built the same tree), so the correction is a step of its own after the tree.

What changed
============

==========================================================  ==========================================  ========
change                                                      where                                       commit
==========================================================  ==========================================  ========
engine tree corrected after the builder: a flop on an       ``flow/lzmf_engine/clock_balance.tcl``,     b8b8955
inner net of the tree moves to the nearest leaf with room;  ``flow/lzmf_engine/post_cts.tcl``,
a balancing buffer on the latest sink's path comes out      ``flow/lzmf_engine/backend.mk``
while no sink below falls before the earliest
top's last stage edits inside the router's incremental      ``flow/eco_resize.tcl``                     711ee52
window, and stops on a rerouted net without a wire
==========================================================  ==========================================  ========

Neither correction adds a cell. The second takes out a balancing buffer only
where every sink below it, less the buffer's own stage, stays at or after the
earliest sink, and only where the net above stays within the fanout limit of
8; it repeats on the new latest sink and stops when that sink's path has no
such buffer.

Development runs
================

R31t: the correction alone on R29's tree-stage database (placement
parasitics, slow corner): 11 flops moved to leaves 33 to 258 um away,
``delaybuf_51_clk`` taken out (its stage 0.157 ns, the sinks below it from
1.872 ns), and the next latest sink, history parity group 6 behind
``delaybuf_37_clk``, kept it, since the heads macro below it would then come
before the earliest sink. The spread went from 0.312 to 0.166 ns.

R31f, the first attempt of R31: ``make signoff`` in a clean clone at b8b8955 on a copy of
R29's build; the engine was built again from its tree stage, the top from its
floorplan on the engine's new views. Flat timing failed in every session on a
single item: ``u_ch0_stagger.input_second[21]``'s Q drove a net with no
parasitics. The top's last stage had handed that flop's net to a new
``sg13g2_buf_8`` (the flop was over the load limit, as in R26 to R29), and the
buffer's new input net, ``eco_drive_1``, had no guide and no wire in the final
database: an open. The stage made its edits before it opened the global
router's incremental window, and the router routes again only the nets that
change inside it; in R29 the two handed nets had been routed. The sign-off of
the top was stopped. Commit 711ee52 opens the window before the edits, as the
repair rounds do, and stops the stage (FLW-0959) on any net routed again that
comes back without a wire; that check, run on R31f's database, stops on
``eco_drive_1``.

Run R31
=======

R31 is ``make signoff`` in the clone moved to 711ee52, on the same build: the
engine (whose inputs did not change) was signed off again, and the top ran
again from its last stage.

All 13 steps ran, and all but one passed: the engine's and the top's
sign-off, the top's flow, acceptance, flat timing, four-state on RTL and on the
final netlists, the views and ``make ir-drop`` pass; floorplan-checks fails on
the engine's utilisation alone (``runs/signoff/r31_summary.txt``).

Engine: SIGNOFF PASS with 29 checks (``runs/signoff/r31_lzmf_engine.txt``),
setup +0.012 ns and hold +0.031 ns (R29: +0.116 and +0.045 ns), 32.951 mW
against the goal of 33 mW (R29 32.946 mW), cell area 359,926 um2. The setup
path is the walk's window update, ``u_chain_walk.state[1]`` into
``u_chain_walk.window_pos[8]``, as in every run since R14; on this routing its
``o21ai_1`` stage drives 76 fF at a 1.16 ns slew. The hold path is
``heads_captured[6]`` into ``u_link1``'s ``B_DIN[4]`` at the fast corner,
against the macro's 0.31 ns hold time; the engine's hold stage had found 8
endpoints under its 0.045 ns margin and added 7 buffers, and its timing of this
pin after the repair was not read. No clock pin on either path moved in the
correction.

The engine's clock pins on its final SPEF, timed as in analysis R31a: 1.633
to 1.814 ns at slow (0.181 ns; R29 1.528 to 1.880 ns, 0.352 ns), the earliest
``u_history_parity.g_group[0]``, the latest the heads macro. Sign-off's own
skew figure for the engine is 0.171 ns. The clock network draws 5.358 mW
(R29 5.367 mW).

Top: SIGNOFF PASS with 31 checks (``runs/signoff/r31_lzmf_top.txt``), setup
+0.402 ns and hold +0.043 ns over every mode and corner (R29: +0.225 and
+0.060 ns), every electrical item clean, 145.625 mW for the block against the
goal of 150 mW (R29 145.480 mW), cell area 328,982 um2. It was placed and
routed again on the engine's new views: its balancing added 8 delay cells and
148 ``sg13g2_buf_2`` (R29 8 and 162), global routing converged after 18 extra
iterations with 16.65% of TopMetal1 in use, the hold stage added 46 buffers
(it left ``u_reg_clock_reset_sync.release_n``'s SCD at +0.052 ns without a
delay cell, its setup 0.960 ns being under the stage's nanosecond), and the
last stage resized one buffer and handed ``u_ch0_stagger.input_second[21]``'s
net to an ``sg13g2_buf_8``, whose input net is now routed.

Every bench run keeps its 1.2 cycle count: the RTL did not change since R26
(run record R26, table of cycle counts), and both sign-offs' bench reads
48,977 cycles on the workload's channel 0, 1.993 cycles a byte.

Own checks:

==================  ======  =====================================================================
check               result  figures
==================  ======  =====================================================================
floorplan-checks    FAIL    engine utilisation 50.5% (cells 359,719 um2 over 712,694 um2), window
                            51.0 to 53.0%; every other item passes at both levels (30 chains of 389
                            or 390, 29 lockups; engine 7 chains of 312 or 313)
flat-timing         PASS    skew 0.478 ns at slow in shift and capture, 0.473 ns in func and bist,
                            0.274 ns at fast (0.262 ns in capture); smallest hold +0.034 ns at fast
                            (shift and capture: ``scan_in[28]`` into
                            ``u_reg_clock_reset_sync.release_n``; func: ``u_ch1_primary``'s
                            ``heads_captured[6]`` into its ``u_link1`` ``B_DIN[4]``, +0.035 ns);
                            setup +0.012 ns; insertion 2.804 to 3.354 ns at slow, 1.191 to
                            1.495 ns at fast; own skew of each engine 0.304 ns, of the top 0.441 ns
ir-drop             PASS    engine 0.525 mV VDD, 0.504 mV VSS (0.044%, 0.042%); top 10.543 mV VDD
                            (0.879%), 10.019 mV VSS (0.835%); sums to the worst engine pins 9.413
                            and 9.075 mV (0.784%, 0.756%) against 2%; the dumps leave only antenna
                            diodes unannotated (top 467, engine 38)
acceptance          PASS    every chain shifts at both levels, the memory test ends done with all
                            18 fail bits clear, SVF matched, ``0x44C5A001``
four-state          PASS    RTL and final netlists
views               PASS    hand-off views of both levels
==================  ======  =====================================================================

Release 1.2's margins (design review row P5): every sign-off slack is
positive; the flat skew, 0.478 ns, keeps 1.2's 0.575 ns (R29 0.642 ns); the
smallest flat hold, +0.034 ns, keeps 1.2's +0.028 ns. Each engine's own skew
is 0.304 ns (R29 0.483 ns, R21 0.394 ns) and the top's 0.441 ns (R29
0.519 ns). The engine's utilisation stays 50.5%, the one bar that R31 misses
(``signoff/pending``).

The port window at the fast corner is 0.372 ns (R29 0.205 ns): the chip's
``clk`` must reach the port registers between 1.125 and 1.497 ns after the
block's pin at fast, and between 2.451 and 3.468 ns at slow (integration
notes, section Clocks).

Power
=====

Sign-off's figures at the typical corner on the workload, by group
(``make power-breakdown`` on R31's sign-off folders,
``runs/power/r31_engine_breakdown.txt`` and ``runs/power/r31_top_breakdown.txt``;
R29 from its record):

========================  ===========  ===========  ======================  ======================
group (mW)                R29 engine   R31 engine   R29 top's own cells     R31 top's own cells
========================  ===========  ===========  ======================  ======================
macros                    17.254       17.254       0.369                   0.368
clock network             5.367        5.358        7.012                   7.160
registers                 5.956        5.961        5.458                   5.460
combinational logic       4.369        4.378        0.856                   0.832
total                     32.946       32.951       13.695                  13.821
block                                                145.480                 145.625
========================  ===========  ===========  ======================  ======================

The engine's clock network came 0.009 mW lower with one balancing buffer fewer;
its registers and combinational logic, placed and repaired again from the tree
stage, 0.014 mW higher. The top's clock network came 0.148 mW higher on its new
balancing. Each channel's primary on its own activity (``make power-channels``
on R31's final netlists, ``runs/power/r31_channels.txt``): ``u_ch0_primary``
32.947 mW, ``u_ch1_primary`` 31.230 mW (0.948), so channel 0, which sign-off
measures, stays the heavier.

Picture
=======

.. image:: pictures/r31_engine_clock.png
   :alt: R31's engine after its tree stage with the nets of clk drawn as flight lines

R31's engine after its tree stage and the correction (``flow/clock_picture.tcl``
on its ``4_cts.odb``, 1.5 um a pixel): the nets of ``clk`` as flight lines, the
four macros in the corners and the logic band between them.

Left as found
=============

- The engine's setup margin is +0.012 ns, down from +0.116 ns in R29, on the
  same path through a weak ``o21ai_1`` into 76 fF; the engine's repair settings
  were not changed.
- Sign-off reads the engine's hold at +0.031 ns at ``u_link1``'s
  ``B_DIN[4]``, under the hold stage's margin of 0.045 ns; why the stage left
  that pin was not traced.
- The correction's second step stops at the first latest sink whose path
  holds no removable balancing buffer (history parity group 6 behind
  ``delaybuf_37_clk``), even where a later step on another path could still
  help; its first step moved one flop 258 um to a leaf of its own net.
- The hold stage again left ``u_reg_clock_reset_sync.release_n``'s SCD without
  a delay cell (+0.052 ns in the flow's timing, +0.034 ns in flat timing).
- ``flow/lzmf_engine/clock_balance.tcl`` names the tree builder's cells by
  their prefixes (``delaybuf_``, ``clkload``), as the builder writes them.

A reading after R31 of ``git diff b8b8955`` in ``flow/eco_resize.tcl`` and
``flow/checks.mk`` (the code that diff holds; ``flow/lzmf_engine/clock_balance.tcl``
came with b8b8955 itself and was read when written) found:

- Written twice: the two antenna probes ran the same klayout command and item
  listing; both now call one definition in ``flow/checks.mk`` (the commands
  that ``make -n`` prints are unchanged, and the second probe gave the same 8
  items on R31's engine GDS after the change). ``flow/eco_resize.tcl``'s branch
  for no change places fill and connects the supplies, as ``eco_route`` does at
  its end; that branch did not run in R31. In ``clock_balance.tcl`` the walk
  below a net is written in ``cb_tree`` and again in ``cb_sinks_below``, and
  ``flow/lzmf_engine/post_cts.tcl`` reads the constraints that
  ``flow/post_cts.tcl`` reads again. Left, since those files are inputs of
  R31's stages.
- Depth: the new wire check (FLW-0959) sits in the last stage only; the hold
  stage and the repair rounds route with the same ``eco_route`` but do not check
  their nets' wires. Putting it in ``eco_route`` would rerun the engine's
  signed-off stages; left, and listed here.

Probes
======

Run after R31 in its clone, on R31's databases; none is a check, and none
judges.

- ``make spare-probe``: the chain check fails, as it must, on the routed
  engine's copy in which one spare flop lost its prefix (2,185 of 2,186 scan
  flops on a chain, 1 on none, ``probe_flop``).
- ``make clock-groups-probe`` on the routed top: the top's own register pins
  come at 3.013 to 3.245 ns at slow (the engines' pins plus 1.400 ns, the
  middle of the view's internal insertion, at 3.032 to 3.037 ns).
- ``make antenna-probe`` on the top's GDS, the first time on the top (R20 ran
  it on the engine's GDS alone): 8,631 items at 2,600 gate positions. This
  probe counts only a recognised diode as protection, so it also lists every
  gate whose driver's diffusion joins its net on a low metal. The report gives
  an item of a repeated cell (an engine, a macro) once, in that cell's own
  coordinates, so the items were not sorted by place.
- The second kind, ``make antenna-probe-driver`` (commit after R31; run on
  R31's top GDS with the same edited deck before the target was committed, the
  deck compared byte for byte): a driver protects a gate only from the metal on
  which it joins the gate's net. 14 items at 4 gate positions: two at a summed
  ratio of 201.5 on the inputs of ``u_regs.reg_rdata[0]`` in the band (limit
  200; the sign-off command's help, section closing, notes that up to 220 may
  stand), and two at 242.1, first over at Metal4, at (329.3, 190.5) and
  (329.3, 192.5) um in the engine's own coordinates, inside the area of its
  ``u_link0`` macro. The probe run again on R31's engine GDS alone lists the
  same two gates (8 items), so they are in each of the four engines; the run on
  the top reports them once, in the engine cell's coordinates. Which net they
  sit on was not traced. Sign-off's antenna check passes at both levels.

Not run
=======

``make release``; the metal-only trial on 1.3; any change for the utilisation,
which needs a decision between release 1.3's bars (``signoff/pending``); any
repair for the two gates that the second antenna probe lists at 242.1 in each
engine.
