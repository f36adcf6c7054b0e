===========================================
R21: the top's clock balancing, release 1.2
===========================================

Why
===

Run R20 (commit 7b6939d) signed off release 1.2 at both levels, but its flat
clock skew was 0.664 ns at the slow corner in every mode, against release 1.1's
0.620 ns in the scan modes (R18) and the limit of 0.7 ns. Release 1.2 was to
keep release 1.1's thin margins at least as they were. R21 changes the top's
clock balancing (``flow/lzmf_top/clock_tree.tcl``) and builds the top again
from synthesis; the engine's inputs did not change.

Cause in R20
============

``make clock-groups-probe`` (``scripts/probes/clock_groups.tcl`` and
``clock_groups.py``) gives the late ``clk`` arrival of each group of the top's
tree at the slow corner, without derates: on the routed top with its
extraction, or on a placed one with the placement estimate. On R20's final
database (``func`` mode; engines at their pin plus 1.210 ns, the middle of the
view's internal insertion)::

    group                                       pins     min     max  middle
    u_ch0_buffer.capture_clock                    64   3.408   3.419   3.413
    u_ch1_buffer.capture_clock                    64   3.335   3.348   3.341
    clk_centre                                    14   3.330   3.332   3.331
    u_ch0_compare compare gates                  544   3.267   3.357   3.312
    clk_band                                       2   3.295   3.327   3.311
    u_ch1_compare compare gates                  544   3.116   3.197   3.157
    engine u_ch1_primary                           1   3.103   3.103   3.103
    engine u_ch0_primary                           1   3.092   3.092   3.092
    clk_band_regs                               1729   2.970   3.208   3.089
    engine u_ch1_checker                           1   3.080   3.080   3.080
    engine u_ch0_checker                           1   3.071   3.071   3.071
    top's own pins: 2.970 to 3.419 ns, spread 0.449 ns

Two things put the top's own pins 0.449 ns apart:

* The balancing treated the band's gated tree (``clknet_0_clk_band``, which
  feeds every clock gate, the test clock mux and the block buffers' memories)
  as one group and padded its middle. Inside it, channel 1's compare gates
  came at 3.116 ns and channel 0's block-buffer capture clock, five levels of
  its own below its gate, at 3.419 ns.
* The balancing measured with the placement estimate, whose clock wire is the
  platform's (2.49 ohm and 0.145 fF a micron). R20's routed clock nets lie 68%
  on Metal3 and most of the rest on Metal2, at the tree's double-width rule:
  about 0.77 ohm and 0.2 fF a micron on Metal3. The estimate therefore made the
  long register tree, which spans the band, too late against the short gated
  trees and the engines. The engines' insertion had counted 0.15 ns more since
  R14, which made up for part of this.

The same probe on R20's ``4_cts.odb`` with the placement estimate, each
group's middle compared with its routed one and the register tree's
difference taken off (``CLOCK_GROUPS_AGAINST``):

===============================  =====================  ====================
group                            platform clock wire    0.8 ohm, 0.2 fF a um
===============================  =====================  ====================
clk_band_regs                    0                      0
u_ch0_buffer.capture_clock       -0.142                 -0.038
u_ch1_buffer.capture_clock       -0.138                 +0.027
u_ch0_compare compare gates      -0.146                 -0.037
u_ch1_compare compare gates      -0.073                 +0.055
clk_centre                       -0.212                 -0.001
engines                          -0.142 to -0.176       -0.000 to +0.040
range                            0.212                  0.093
===============================  =====================  ====================

Eight other wires were tried on the same database (0.6 to 1.2 ohm, 0.16 to
0.24 fF a micron, with the scratch form of the same probe): 0.6, 0.8 and
1.0 ohm at 0.2 fF gave 0.093 to 0.094 ns, every other 0.119 ns or more. Of
the three, 0.8 ohm lies nearest Metal3's 0.77 ohm at double width. What is left
is mostly between the channels: channel 1's gated groups come out about
0.09 ns earlier routed than the estimate puts them against channel 0's.

Changes
=======

``flow/lzmf_top/clock_tree.tcl`` (commit 09e7f5f):

* each clock gate and the test clock mux is a group of its own;
* the placement estimate's clock wire is 0.8 ohm and 0.2 fF a micron while the
  tree is balanced and for the repair after it in the same session;
* the engines count at the view's middle, without the 0.15 ns allowance;
* a root is padded only as far as the groups below it still need (the two
  registers on the band's gated tree would otherwise pad every gate below);
* the delay cells are legalised before each measurement;
* the fine steps keep the target of the first fine step.

Trials on R20's placement (R21a to R21e)
========================================

Each trial ran the top's clock tree step alone (``4_1_cts``, 28 to 33 s) on
R20's placed top in a scratch build, and the probe then measured the step's
database with the fitted wire. The figures are the clock groups'
spread as the balancing's last step saw it, and the top's own pins after the
repair and legalisation that follow in the same step.

=====  =====================================  ======================  ==================
trial  balancing                              last step (ns)          top's pins after
=====  =====================================  ======================  ==================
R21a   gates as groups, fitted wire           target rose from 3.607  3.662 to 4.144
       (nearest count, target follows)        to 3.761 in 7 steps
R21b   a root padded only as its nested       target rose to 3.836    3.772 to 4.341
       groups allow                           in 9 steps
R21c   fine cells from 3/4 of a step          3.519 to 3.608, ended   3.496 to 3.827
R21d   delay cells legalised each step        target rose to 3.911    3.768 to 4.010
R21e   target of the first fine step held     3.530 to 3.712, ended   3.496 to 3.738
=====  =====================================  ======================  ==================

In R21c a compare gate's four delay cells, placed at one point, were
legalised up to 70 um apart and its sinks came 0.27 ns after the others; R21d
measured after legalising, and R21e held the target, so that legalising the
cells no longer moved it.

R21e's top was then built on to GDS in the scratch build (no sign-off run).
Its global route ended with no gcell over after 18 extra iterations, every
gcell over at iteration 10 in x 1,483 to 1,706 um and y 943 to 1,793 um (the
centre column and the north engines' inner edges), none in the band, which
starts above the array at y 1,805 um. The routed top's own pins spread from 2.968 to 3.216 ns (0.248 ns,
against R20's 0.449), and ``make flat-timing`` gave:

=========  =====  =======================  ========  ==========  ==========
corner     modes  insertion (ns)           skew      setup (ns)  hold (ns)
=========  =====  =======================  ========  ==========  ==========
slow       func   2.770 to 3.407           0.565     +0.083      +0.089
slow       scan   2.712 to 3.407           0.624     +0.429      +0.089
fast       all    1.196 to 1.498           0.272     +0.760      +0.028
=========  =====  =======================  ========  ==========  ==========

The scan modes' earliest pins were the five that the test clock mux gives
``clk`` only in scan mode (``u_regs.u_ack_sync``, the register clock's reset
synchroniser and a lockup latch): 2.897 ns routed, 0.19 ns before the
register tree's middle. The balancing had left that group 0.09 ns early, since
a fine cell was taken only from three quarters of a step. With the target
held, the nearest count can no longer push the target up, so R21 takes it
again; on the same placement that step put the mux's group at 3.633 ns against
the register tree's 3.617 ns (estimate).

Release run (R21)
=================

``make signoff`` in a clean clone at commit 09e7f5f, 8 threads a flow step,
``SIGNOFF_JOBS`` 3. The build folder held only R20's engine flow results and
views, whose inputs are the same (R20 had them from the stopped clean run at
62a671e, built there from synthesis); the engine's stamps matched and its flow
did not run again, and its sign-off ran in full. The top was built from
synthesis. Every step passed (``runs/signoff/r21_summary.txt``):

.. code-block:: text

   engine-final pass 1 s
   engine-abstract pass 0 s
   four-state pass 20 s
   signoff-engine pass 1392 s
   top-final pass 3455 s
   scan-chains pass 2 s
   floorplan-checks pass 9 s
   flat-timing pass 334 s
   acceptance pass 405 s
   views pass 198 s
   four-state-netlist pass 714 s
   signoff-top pass 3106 s
   ir-drop pass 807 s

Clock tree
----------

The balancing's log in the tree step:

.. code-block:: text

   [INFO FLW-0936] Clock groups at 1.611 to 3.647 ns, target 3.647: 8 sg13g2_dlygate4sd3_1 added.
   [INFO FLW-0936] Clock groups at 2.929 to 3.617 ns, target 3.617: 0 sg13g2_dlygate4sd3_1 added.
   [INFO FLW-0936] Clock groups at 2.929 to 3.617 ns, target 3.617: 139 sg13g2_buf_2 added.
   [INFO FLW-0936] Clock groups at 3.475 to 3.738 ns, target 3.617: 7 sg13g2_buf_2 added.
   [INFO FLW-0936] Clock groups at 3.570 to 3.738 ns, target 3.617: 0 sg13g2_buf_2 added.

The routed top holds 154 delay cells ahead of the groups' roots (146
``sg13g2_buf_2`` and 8 ``sg13g2_dlygate4sd3_1``; R20: 32), and the repair
after the tree inserted 210 hold buffers (R20: 314). ``make
clock-groups-probe`` on the final database, ``func`` mode (``shift`` adds the
test clock mux's five pins at 2.978 ns):

.. code-block:: text

   group                                       pins     min     max  middle
   clk_band                                       2   3.119   3.135   3.127
   engine u_ch1_primary                           1   3.126   3.126   3.126
   engine u_ch0_primary                           1   3.124   3.124   3.124
   u_ch0_compare compare gates                  544   3.039   3.206   3.123
   u_ch1_compare compare gates                  544   3.014   3.191   3.103
   u_ch1_buffer.capture_clock                    64   3.092   3.107   3.100
   clk_band_regs                               1729   2.977   3.207   3.092
   clk_centre                                    14   3.084   3.088   3.086
   engine u_ch0_checker                           1   3.082   3.082   3.082
   u_ch0_buffer.capture_clock                    64   3.074   3.087   3.080
   engine u_ch1_checker                           1   3.077   3.077   3.077
   top's own pins: 2.977 to 3.207 ns, spread 0.230 ns

The top's own pins spread 0.230 ns against R20's 0.449 ns, and the register
tree's own spread (0.230 ns) is now all of it. ``runs/pictures/r21_top_clock.png``
shows the nets of ``clk`` as flight lines (``flow/clock_picture.tcl``).

Top routing
-----------

The global route had no gcell over after 19 extra iterations (R20: 19), with
16.28% of TopMetal1 in use. At the tenth iteration the router reported 954
gcells over (R20: 831), all in x 1,332 to 1,606 um and y 943 to 1,800 um, the
centre column and the north engines' inner edges, and none in the band, which
starts above the array at y 1,805 um. The detailed route and every repair
stage ended with 0 violations. The repair rounds routed 731, 190, 85 and 47
nets again and the layer step 15; the resize stage found no pin over the slew
or load limit, its counts matching the timer's, and changed nothing. The
spares and the revision ties were placed as in R20 (six clusters, 1,469.7 um2;
eight tie cells at (983.04, 1863.54) um, R0). ``runs/pictures/r21_top_spares.png``
shows the routed top with the spare clusters and tie pairs highlighted.

Sign-off
--------

================  ======  ===================================================
level             result  figures
================  ======  ===================================================
engine            PASS    29 checks; setup +0.061 ns, hold +0.022 ns,
                          38.67 mW, cell area 373,420 um2
top               PASS    31 checks; setup +0.448 ns, hold +0.040 ns,
                          176.32 mW, cell area 335,060 um2
================  ======  ===================================================

Excerpts are in ``runs/signoff/r21_lzmf_engine.txt`` and
``r21_lzmf_top.txt``. The engine's figures equal R20's, since its layout is
R20's. The top's setup margin is 0.090 ns more than R20's and its hold margin
0.027 ns more.

Own checks
----------

``make floorplan-checks`` passes with the same figures as R20 (engine
utilisation 52.4%, 24 spare flops of the engine and 12 of the top left off the
chains, every scan flop on a chain, 30 chains of 387 or 388 flops).

``make flat-timing`` passes in every mode at both corners:

=========  ======  =======================  =========  ==========  ==========
corner     modes   insertion (ns)           skew (ns)  setup (ns)  hold (ns)
=========  ======  =======================  =========  ==========  ==========
slow       func    2.779 to 3.426           0.575      +0.083      +0.194
slow       scan    2.779 to 3.426           0.575      +0.448      +0.204
fast       func    1.207 to 1.507           0.270      +0.771      +0.028
fast       scan    1.207 to 1.507           0.270      +0.771      +0.040
=========  ======  =======================  =========  ==========  ==========

``bist`` reads as ``func``, and ``capture`` as ``shift`` ("scan"). The skew
at the slow corner is 0.575 ns in every mode (R18: 0.558 in ``func`` and
0.620 in the scan modes; R20: 0.664), and the smallest hold is +0.028 ns at
the fast corner in ``func`` and ``bist`` and +0.040 ns in the scan modes
(R18: +0.005 in the scan modes; R20: +0.013). Both margins of release 1.1 are
kept. The earliest pin is ``u_ch1_compare.held_word[10]`` in the band at
2.779 ns and the latest an engine's memory clock,
``u_ch1_primary/u_link0.u_macro/B_CLK``, at 3.426 ns; the top's own pins give
0.412 ns of skew and each engine 0.394 ns.

Port timing at the fast corner, the narrowest window: the outside clock may
arrive 0.139 ns later than the mean register arrival of 1.369 ns
(``tok1_data`` hold) and 0.064 ns earlier (``tok0_ready`` hold), 0.203 ns in
all (R20: 0.200 ns). At the slow corner, 0.398 ns later and 0.316 ns earlier
around 3.104 ns.

``make acceptance`` passes: every chain shifts at both levels, the memory test
is done within 10,464 ``clk`` cycles with all 18 fail bits clear, the SVF
(``SDR 32 ... TDO (24C5A001)``) played with all four compares matched, and
every planted break and memory fault was seen; the sign-off bench checks the
IDCODE against ``0x24C5A001``. ``make four-state`` and ``make
four-state-netlist`` pass, and ``make views`` wrote the hand-off set.

``make ir-drop`` passes at 1.25 times the heavier of the workload and the
memory test for each cell:

=======  ======================  ======================  ==========================
level    VDD                     VSS                     share
=======  ======================  ======================  ==========================
engine   0.624 mV (0.05%)        0.493 mV (0.04%)        0.75%
top      12.720 mV (1.060%)      11.947 mV (0.996%)      1.25%
sum      11.236 mV (0.936%)      10.728 mV (0.894%)      2%, to the worst engine
=======  ======================  ======================  ==========================

The drop maps are in ``runs/pictures/r21_top_vdd_drop.png`` and
``r21_top_vss_drop.png``.

Not run
-------

``make release`` (``signoff run --release`` at both levels) was not run for
R21, as it was not for R20. ``make spare-probe`` and ``make antenna-probe``
were not run again: the engine's GDS is R20's, on which both ran (run record
R20).

Metal-only trial (T2)
=====================

The trial of run T1 (run record R20, section Metal-only trial) was made again
on R21's routed top, by the same patch and change list, with the copy's engine
signed off again (``flow/eco_trial.mk`` at 09e7f5f). ``make eco-trial`` in
R21's clone copied the committed tree, applied ``eco/trial.patch``,
resynthesised the top and ran ``flow/eco_metal.tcl`` on R21's final database
as flow variant ``eco``, then the variant's report and GDS steps. The stage
logged:

.. code-block:: text

   [INFO FLW-0986] eco: _09806_/B2 from idcode_version\[0\] to u_revision.high\[0\]
   [INFO FLW-0988] eco: u_regs.inject_bit\[0\]$_DFFE_PN0P_, spare_tap_regs_inv_0 162.7 um and spare_tap_regs_inv_1 169.0 um away
   [INFO FLW-0989] eco: inject_bit\[0\] has 7 loads behind spare_tap_regs_inv_1, 1 scan loads stay on the flop
   [INFO FLW-0990] eco: 7 nets changed by the change list are routed again
   [INFO FLW-0991] eco: cells_added 0 cells_removed 0 cells_moved 0 nets_rerouted 41

Its detailed route went from 125 violations after the first pass to 0, and the
antenna check found 0 violations.

``make eco-signoff SIGNOFF_CORES=4`` signed the engine off in the copy first
(SIGNOFF PASS, 29 checks, the same figures as R21's engine;
``runs/signoff/t2_lzmf_engine.txt``), then ran the trial configuration with
``--record`` in a folder of its own (``runs/signoff/t2_lzmf_top_eco.txt``):

===============================  ======  =============================================
check                            result  figures
===============================  ======  =============================================
frozen (base_layers, pins,       PASS    4 of 4 items; cells added, removed and
outline, ports)                          moved 0, nets rerouted 41 (goals pass)
equiv, rtl                       PASS    against the patched RTL, resynthesised
bench, gatesim, coverage,        PASS    17 bench runs with the patched expectations
mutants
slack, electrical, corners       PASS    setup +0.448 ns, hold +0.039 ns
drc, lvs, antenna, grid, ir      PASS
levels                           FAIL    "nothing fails under the pending row
                                         lzmf_top_eco:levels: remove the row"
record                           FAIL    the same for ``lzmf_top_eco:record``
===============================  ======  =============================================

Both of T1's misses are gone: the check under each pending row passed, and the
command fails the row itself because nothing fails under it. The two rows were
taken out of ``signoff/pending`` (commit 12ea7af). The trial configuration was
then run once more in the same copy (T2b), on the same trial database and the
copy's engine sign-off of T2, with the copy's ``signoff/pending`` replaced by
that of 12ea7af, ``--record`` and a folder of its own: SIGNOFF PASS, 32 checks,
``levels`` and ``frozen`` included, setup +0.448 ns and hold +0.039 ns
(``runs/signoff/t2b_lzmf_top_eco.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 86 s
   PASS  drc          3 of 3 items passed, 2366 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lzmf_top_eco: 32 passed; not applicable: rebuilt, record

``make eco-acceptance`` passed on the trial's netlist: every chain shifts at
both levels, the memory test is done within 10,464 ``clk`` cycles with all 18
fail bits clear, the SVF (``SDR 32 ... TDO (34C5A001)``) played with all four
compares matched, and every planted break and memory fault was seen; the
copy's sign-off bench expects ``0x34C5A001``. The trial's database is not a
release.

Left as they are
================

- The fitted clock wire rests on one routed tree, R20's. On R21's own tree it
  was not fitted again; R21's routed groups' middles lie within 0.05 ns of one
  another apart from the register tree's own spread, which is now all of the
  top's 0.230 ns. The estimate still puts channel 1's gated groups about
  0.09 ns later against channel 0's than routing does; no term models that.
- The register tree of the band (1,729 pins in one tree from the tree builder)
  spreads 0.230 ns by itself. Padding its leaves one by one was not tried.
- The top holds 154 delay cells ahead of its groups' roots (R20: 32),
  1,455 um2 by the Liberty areas, most of them in the band ahead of its gates;
  the global route had no gcell over in the band.
- ``flow/lzmf_top/clock_latency.tcl``, the measurement script of the clock
  tree record, still estimates with the platform's clock wire; the new probe
  (``make clock-groups-probe``) does not replace it.
- The points of the previous record's section of this name stand:
  ``flow/eco_metal.tcl`` beside ``eco_route 0``, and the row snapping that
  ``revision::place`` and ``spares::cluster`` repeat.

A reading of ``git diff 824ad2f`` in ``flow/lzmf_top/clock_tree.tcl``,
``flow/eco_trial.mk``, ``flow/checks.mk`` and ``scripts/probes/clock_groups.tcl``
and ``clock_groups.py`` found the following, left unchanged because
``clock_tree.tcl`` is an input of the released tree stage (an edit, a comment
too, reruns the top from its clock tree) and the probe is not part of any
stage:

- ``scripts/probes/clock_groups.tcl`` repeats the late-arrival loop of
  ``clock_tree.tcl`` (``late_arrival``) and ``clock_latency.tcl``
  (``clk_arrival``), and the library loading of ``clock_latency.tcl``;
  ``clock_groups.py`` parses the view's internal insertion with the same
  pattern as both. The probe groups pins by the last named clock net on their
  path, not by the tree script's roots, so the two can disagree on a net that
  the tree builder did not name ``clknet_*``.
- The clock wire is a fitted constant (0.8 ohm, 0.2 fF a micron), not derived
  from the tree's non-default rule and the layers' resistance; and it stays set
  for the repair after the tree in the same session, which changes what that
  repair sees (R21 inserted 210 hold buffers there, R20 314).
- The delay cells are still stacked at one point and then legalised; the
  detailed placement in each balancing step measures them where they land
  rather than placing them legally in the first place.
- The comment beside the wire says 0.094 ns, the figure of the scratch script;
  the committed probe reads 0.093 ns on the same database.
- ``fine_target`` is set inside the step loop on its first fine step; a
  target computed once after the coarse steps would say the same more simply.
