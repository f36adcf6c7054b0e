===================================================================
R36: release 1.3, engine margins and the flat skew mended at cause
===================================================================

Why
===

Run R32 (``make signoff`` at 9404017, run record R32) put the engine in its
222-row outline and met its utilisation (51.9%), but missed two bars of
release 1.3: the engine's setup (-0.032 ns against +0.05 ns; engine trial R32y
at e109492 +0.048 ns) and the flat skew (0.641 ns against release 1.2's
0.575 ns). ``make release`` had not been run.

What changed
============

=============================================================  =============================================  ========
change                                                         where                                          commit
=============================================================  =============================================  ========
engine repair rounds hold data slews to 0.56 ns                ``flow/lzmf_engine/backend.mk``                fdfce6e
(``ECO_MAX_TRANSITION`` 0.8)
engine tree correction, third step: the earliest sinks are     ``flow/lzmf_engine/clock_balance.tcl``         344bff1
delayed by an ``sg13g2_buf_2`` up to the latest sink
top routed rounds trim the engine branches on their own        ``flow/lzmf_top/clock_trim.tcl``,              912c275
extraction                                                     ``flow/eco.tcl``, ``flow/lzmf_top/backend.mk``
repair rounds buffer SRAM outputs over their capacitance       ``flow/eco.tcl``,                              9731e91
limit less 30% (``ECO_MACRO_MAX_CAP``)                         ``flow/lzmf_engine/backend.mk``
hold stage reads its extraction again before it looks for      ``flow/eco_hold.tcl``                          b6ef0ea
pins left under its margin
engine repair rounds buffer with ``sg13g2_buf_2`` and larger   ``flow/eco.tcl``,                              dba40a7
(``ECO_DONT_USE``), after R36                                  ``flow/lzmf_engine/backend.mk``
=============================================================  =============================================  ========

What was found
==============

Engine setup
------------

R32y's sign-off path (+0.048 ns, ``u_chain_walk.state[1]`` into
``window_pos[7]``) still had an ``sg13g2_o21ai_1`` at 0.70 ns into 44 fF and an
``sg13g2_nand3_1`` at 0.64 ns into 46 fF. Both are the kit's only sizes, so
only a buffer speeds them up, and the rounds held data slews to 0.7 ns. On
R32y's routed engine 4 pins exceed 0.70 ns at the slow corner, 34 exceed
0.63 ns and 562 exceed 0.56 ns. The same engine (tree stage of 5135443) was
routed twice. Held to 0.63 ns (the first start of R33, stopped), the rounds
inserted 312 buffers and the third round's setup repair ended at -0.006 ns. Held
to 0.56 ns (trial R33t), they inserted 422 buffers, the second and third rounds
found no setup path under their 0.1 ns margin, and sign-off read setup
+0.180 ns (``state[1]`` into ``position[9]``), hold +0.028 ns and 32.840 mW
(R32y: +0.048 ns, +0.046 ns, 32.809 mW).

R33t's sign-off failed ``electrical`` on one pin: ``u_history.u_macro``
``B_DOUT[22]`` drove 65.07 fF against the SRAM view's 64 fF, 309 um from its
capture flop. Each round's ``repair_design`` found capacitance violations (10, 4 and 4)
while that net stood over the limit less its 30% margin (53.3, 60.5 and
62.4 fF extracted), and left it: replayed on the third round's input, it
reported the pin and did not change its net. It cannot resize an SRAM's output,
and it did not buffer one. The rounds now put a buffer at each SRAM output whose net
passes the view's limit less 30%; on R33t's third-round input that takes
``B_DOUT[19]`` to ``[22]`` (46.6 to 65.0 fF).

Engine hold
-----------

R33t's hold (+0.028 ns) is again ``u_link1`` ``B_DIN[4]`` from
``heads_captured[6]``. The hold stage's second pass read +0.028 ns there, its
repair changed nothing and reported +0.049 ns, and its search for pins left
under the 0.045 ns margin then read +0.060 ns and found none: the repair
leaves the global router's estimates in place of the extracted parasitics.
Replayed on R33t's second pass with the extraction read again before the
search, ``B_DIN[4]`` (+0.028 ns) and ``B_DIN[17]`` (+0.038 ns) each get a delay
cell and keep 4.78 and 4.55 ns of setup.

Flat skew
---------

In R32's flat timing the pair that sets the skew is the top's earliest sink
(``u_ch1_compare.g_entry[7].stored_word[23]``, 2.701 ns early arrival) and
``u_ch1_checker``'s latest (3.417 ns late arrival). Two causes were measured
on R32's and R32y's databases, slow corner, extracted:

* About 140 engine flops behind the clock gates of ``u_link0``'s staged
  registers and of history parity groups came 0.08 to 0.1 ns ahead of the
  rest (R32y: 1.48 to 1.56 ns against 1.58 to 1.75 ns; R31 1.58 to 1.75 ns
  with no such group). They set the slow view's ``min_clock_tree_path``
  (1.209 ns, R31 1.314 ns), and the top, which counts an engine at the middle
  of its view's insertion, delivered the engines' clock about 0.05 ns later
  against its own groups.
* The top's balancing left the four engine pins within 0.056 ns of each other
  at the placement estimate; routed, the checkers' pins came 0.103 and
  0.097 ns after the primaries' (1.751 and 1.760 ns against 1.648 and
  1.663 ns), each behind two ``sg13g2_buf_2`` pads.

The engine's tree correction now delays its earliest sinks up to its latest
(third step of ``flow/lzmf_engine/clock_balance.tcl``), and the top's routed
rounds take a pad out of a late engine's branch for each whole 0.12 ns step
by which it follows the earliest engine (``flow/lzmf_top/clock_trim.tcl``).

Trial R35e ran the engine at 344bff1 with the trim of 912c275 from R32z's
placement (the same as R33t's), and the top from its synthesis on that
engine, then ``make flat-timing``. The engine's third step added 14 buffers
(placement-estimate spread 0.217 to 0.128 ns); routed, its flops came 1.58 to
1.77 ns, and its slow view read ``min_clock_tree_path`` 1.314 ns and
``max_clock_tree_path`` 1.482 ns. The top's first round read the checkers
0.094 and 0.104 ns after ``u_ch0_primary`` and took one pad from each; its
second round read the four pins at 1.697 to 1.736 ns. Flat timing (R35e,
``runs/flat/r35e_func_slow.txt``): skew 0.520 ns at slow in every mode (bar
0.575 ns), 0.257 ns at fast, smallest hold +0.048 ns at fast (bar +0.028 ns),
setup +0.132 ns; each engine's own skew 0.312 to 0.319 ns, the top's 0.397 ns.
R35e's engine missed setup from ``rst_n`` into ``u_chain_walk.s2_limit1[2]``
(-0.241 ns, ``signoff run --only slack,electrical``); its electrical checks
passed.

Run R36
=======

R36 is ``make release`` in a clean clone of the release candidate 83da211:
commit b6ef0ea with ``signoff/pending`` emptied, so that every miss fails. It
holds the first five changes above. Each flow step ran at 8 threads, from
synthesis at both levels. Two earlier starts were stopped in their engine's
repair rounds once a better setting was known: R33 (at d341bda, data slews held
to 0.63 ns) and R34 (at fdfce6e, before the tree and trim changes).

============================  ======  ===============================================================
step                          result  figures
============================  ======  ===============================================================
engine-final                  pass    tree correction: 10 flops to leaves, 1 balancing buffer out,
                                      14 buffers ahead of early sinks; rounds: 391, 22 and 5
                                      buffers, 6 and 1 SRAM outputs buffered, 4 launch flops moved
signoff-engine                FAIL    27 checks pass; ``slack``: setup -0.182 ns from ``rst_n`` into
                                      ``u_chain_walk.s2_limit1[0]`` (4 of 4,936 endpoints);
                                      ``electrical``: 0.803 ns of slew at
                                      ``u_history.u_macro/A_BIST_WEN`` (limit 0.595 ns); hold
                                      +0.049 ns, 32.899 mW, cell area 3.6221e5 um2
release-engine                FAIL    the same two checks (28 pass)
top-final                     pass    balancing: 9 delay cells, 181 ``sg13g2_buf_2``; global route
                                      converged after 6 extra iterations, TopMetal1 12.74%; clock
                                      trim: round 1 read the checkers 0.065 and 0.075 ns after
                                      ``u_ch0_primary`` and took one pad from each, round 2 read the
                                      four pins at 1.695 to 1.733 ns; hold stage: a delay cell at
                                      ``u_reg_clock_reset_sync.release_n``'s SCD (+0.037 ns, setup
                                      0.349 ns with it)
signoff-top                   FAIL    ``levels`` alone (the engine's report); 30 checks pass: DRC,
                                      LVS, antenna, electrical, setup +0.039 ns, hold +0.080 ns,
                                      146.36 mW, cell area 3.3211e5 um2, die 6.6634e6 um2
release-top                   \-      stopped: it could only fail on ``levels``
floorplan-checks              pass    engine 52.4% (362,004 um2 over 690,515 um2); TopMetal2 VSS
                                      9.76 um and VDD 12.34 um over the channel; 30 chains of 389 or
                                      390 (0.21% over), 29 lockups; engine 7 chains of 312 or 313
flat-timing                   pass    skew 0.527 ns at slow in every mode (bar 0.575 ns), 0.256 ns
                                      at fast; smallest hold +0.049 ns at fast (bar +0.028 ns);
                                      setup +0.019 ns (``u_ch0_compare.tok_data[3]``); each engine's
                                      own skew 0.313 to 0.320 ns, the top's 0.504 ns
acceptance                    pass    every chain shifts at both levels and every planted break is
                                      seen; the memory test ends done within 10,464 clk cycles with
                                      all 18 fail bits clear; the SVF's 4 compares match
four-state                    pass    RTL
four-state-netlist            pass    final netlists of both levels
views                         pass    hand-off views of both levels
ir-drop                       pass    engine 0.489 mV VDD, 0.645 mV VSS (0.041%, 0.054%); top
                                      11.857 mV VDD (0.988%), 10.086 mV VSS (0.841%); sums to the
                                      worst engine pins 9.299 and 9.197 mV (0.775%, 0.766%) against
                                      2%; run after the release run was stopped
============================  ======  ===============================================================

Every bench run keeps its 1.2 cycle count: both sign-offs' bench reads 48,977
cycles on the workload's channel 0, 1.993 cycles a byte. ``make ir-drop`` was
stopped with the run, which release-top could only fail, and then ran on its
own on R36's build
(``runs/signoff/r36_summary.txt``). ``make power-channels`` ran on
R36's netlists afterwards (below); ``make power-breakdown`` was not run.

Both engine misses come from buffers of the third repair round, which no later
round times: ``repair_design`` put ``sg13g2_buf_1`` cells on the reset tree
(``wire13027``, ``wire13036``, ``load_slew12982``; one drives 100 fF at
0.64 ns) and ahead of ``A_BIST_WEN`` (``load_slew13034``, absent from the
second round's database). The round's own setup repair had read no path under
its 0.1 ns margin. Trial R35e, without the SRAM-output step and with the old
hold stage, missed the same ``rst_n`` paths (-0.241 ns), so neither of those
changes made them.

Engine trial R37e
=================

R37e is the engine at dba40a7 (the rounds without ``sg13g2_buf_1``), built from
R36's tree stage; its tree correction is R36's (14 buffers). Its sign-off
(``runs/signoff/r37e_lzmf_engine.txt``) passes every check but one item: the
clone still held the ``lzmf_engine:slack`` row, and the slack check fails it
because nothing fails under it. Setup +0.104 ns (``best_length[0]`` into
``window_pos[6]``), hold +0.046 ns (at the hold stage's 0.045 ns margin),
32.926 mW (goal 33 mW), cell area 3.6356e5 um2; electrical, DRC, LVS and
antenna pass. Trial R37t builds the top on it (section below).

Top trial R37t
==============

R37t is ``make top-final`` on R37e's engine in the same clone (commit
dba40a7), then ``make flat-timing`` and ``signoff run signoff/lzmf_top.toml``.
The balancing added 147 ``sg13g2_buf_2`` in its fine steps; global route
converged after 6 extra iterations, TopMetal1 12.93%. With R37e's views the
balancing left the engine pins within 0.051 ns in the first round, and the
clock trim took no pad in any round. The hold stage put a delay cell at
``u_regs.u_ack_sync.q``'s SCD (+0.010 ns, 0.386 ns of setup with it).

Flat timing (``runs/flat/r37t_func_slow.txt``): skew 0.536 ns at slow in every
mode (bar 0.575 ns), 0.240 ns at fast; smallest hold +0.045 ns at fast (bar
+0.028 ns); setup +0.104 ns (the engine's own path) and +0.440 ns in shift
and capture; each engine's own skew 0.309 to 0.316 ns, the top's 0.457 ns.
The port window: at slow the outside clock may come 0.131 ns later and
0.496 ns earlier than L, at fast 0.145 ns later and 0.085 ns earlier.
The top's sign-off (``runs/signoff/r37t_lzmf_top.txt``) passes 30 checks,
DRC, LVS, antenna, electrical and slack among them: setup +0.192 ns, hold
+0.080 ns, 146.35 mW. ``levels`` reads OPEN, because the clone's
``signoff/pending`` still held R32's rows and the engine's report there fails
only on its stale row, and ``record`` fails on one figure, 6,228 excepted
endpoints against the 6,236 of the clone's recorded run (R32's
``runs/signoff.csv``).

Pictures
========

R36's routed engine with the spare clusters highlighted (``flow/spare_picture.tcl``,
2 um a pixel) is ``runs/pictures/r36_engine_spares.png``, and the routed top
(4 um a pixel) is ``runs/pictures/r36_top_spares.png``. Trial R37e's routed
engine is ``runs/pictures/r37e_engine_spares.png`` and trial R37t's routed top
``runs/pictures/r37t_top_spares.png``, drawn the same way.

Development runs
================

=======  ======================================================================  ==============================================
run      what                                                                    result
=======  ======================================================================  ==============================================
R33      first start of the release run at d341bda (data slews held to          stopped in the engine's third round, whose
         0.63 ns)                                                                setup repair ended at -0.006 ns
R33t     the engine at fdfce6e's setting (0.56 ns) from R32z's placement        sign-off: setup +0.180 ns, hold +0.028 ns,
                                                                                 32.840 mW; ``electrical`` fails at
                                                                                 ``B_DOUT[22]`` (65.07 fF)
R34      second start at fdfce6e                                                 stopped in its engine's rounds once the
                                                                                 flat skew's two causes were found
R35e     the engine at 344bff1 with the trim of 912c275, and the top on it;      flat skew 0.520 ns, hold +0.048 ns; engine
         ``make flat-timing``                                                    setup -0.241 ns from ``rst_n``
R36      ``make release`` of the candidate 83da211 (b6ef0ea)                     above
R37e     the engine at dba40a7 from R36's tree stage                             every sign-off check passes; setup +0.104 ns,
                                                                                 hold +0.046 ns, 32.926 mW
R37t     the top on R37e's engine, ``make flat-timing``, the top's sign-off      flat skew 0.536 ns, hold +0.045 ns, setup
                                                                                 +0.104 ns; top: 30 checks pass, setup
                                                                                 +0.192 ns, hold +0.080 ns, 146.35 mW
=======  ======================================================================  ==============================================

Not run, and left as they are
=============================

* Release 1.3 is not made. The flow at the last commit (dba40a7 and the
  records after it) was not run whole from a clean clone: its engine change is
  measured by trial R37e alone.
* ``make power-channels`` ran on R36's final netlists in a clone of its own
  (``runs/power/r36_channels.txt``): ``u_ch0_primary`` 32.898 mW,
  ``u_ch1_primary`` 31.187 mW (0.948), so channel 0, which sign-off measures
  (32.899 mW), stays the heavier. It was not run on R37e, and
  ``make power-breakdown`` was not run. R37e's 32.926 mW leaves 0.074 mW under the goal of 33 mW; the
  third tree correction's 14 clock buffers and the rounds' extra buffers cost
  about 0.09 mW against R33t.
* The antenna probes were not run on R36's GDS.
* The clock trim takes pads out only; it adds none to an early engine, and it
  does not move the top's own groups. In R36 the top's own skew is 0.504 ns
  (R32 0.446 ns) and its latest sink ``u_ch0_compare.g_entry[12]`` sets the
  flat skew's late end; that was not examined.
* The third tree correction judges the placement estimate; routed, the
  engine's latest sink came 0.02 ns later than in R33t (1.766 against
  1.746 ns, R35e). ``clock_balance.tcl`` now has three corrections that each
  walk the tree again (``cb_tree``), and ``useful_skew.tcl`` still walks to a
  clock gate on its own; left as they are.
* The hold stage's leftover cells are judged for setup on the extraction read
  again, with no parasitics yet for the nets that the repair made.
* At the slow corner the chip's clock may now reach the port registers only
  0.019 ns later than their mean arrival (R31 0.390 ns), set by ``tok0_ready``
  into ``u_ch0_compare.tok_data[3]``, where the top's sign-off reads +0.039 ns
  (R32's top +0.210 ns); flat setup is +0.019 ns there. Both stay positive and
  the integration notes give the new window; the cause was not examined.
* Read again after R37t (``git diff b6ef0ea`` of ``flow/eco.tcl`` and
  ``flow/lzmf_engine/backend.mk``, the rest of that diff being records and
  documents) and left, since R37e and R37t ran on these files: the top
  already answers the same cause, a last round's weak buffer that no round
  times again, with its resize-only last stage (``flow/eco_resize.tcl``,
  ``TOP_RESIZE``), which the engine does not run (``ENGINE_RESIZE`` unset).
  ``ECO_DONT_USE`` is a second guard for that cause in the engine; the resize
  stage would have mended the slew at ``A_BIST_WEN`` but not, by itself, the
  setup miss from ``rst_n``, since it mends slew and load only. The comment
  above ``ECO_DONT_USE`` in ``flow/eco.tcl`` says that the last round's
  buffers are never timed again, which holds for the engine, not for the top.
  ``set_dont_use`` there also keeps the rounds' resizing off
  ``sg13g2_buf_1``.
* The metal-only trial is release 1.2's; it was not run on 1.3.
