==============================================
R19 and R20: spare cells, revision and release
==============================================

Why
===

Release 1.1 had no spare cell at either level, and its IDCODE was a constant
that synthesis folded, so a logic fault found after the base layers were made
would have cost every mask. Release 1.2 adds spare clusters at both levels and
takes the IDCODE version from tie pairs, and is built again from synthesis
(Floorplan and clocking, Spare cells; design review E1 to E5).

Development runs (R19)
======================

The engine and the top were built in the working build while the scripts were
written, 8 threads a flow step. Three engine runs decided the number of
clusters, since the routed cell area apart from the spares moved by 3,700 um2
between runs:

========  ========  ==========  ===========  ============
clusters  spares    cells       utilization  window
========  ========  ==========  ===========  ============
20        4,899     378,302     53.1%        51.0 to 53.0
16        3,919     377,996     53.04%       51.0 to 53.0
12        2,939     373,313     52.4%        51.0 to 53.0
========  ========  ==========  ===========  ============

Areas are in um2 and are ``make floorplan-checks``'s own measure (cells over
core less macros, 712,694 um2 of free core). In the run table these are R19a
(20 clusters, from a working tree that was not committed in that form), R19b
(16, the site list of commit 7338332) and R19c (12, commit c4024bf), whose
development sign-off of the engine read setup +0.061 ns and hold +0.022 ns, the
same figures as R20's engine. The 20- and 16-cluster engines were not signed
off. A top built from the first
engine's placed views (R19t, from the working tree before commit 7338332)
showed that the floorplan kept all eight revision ties on their nets, and its
global route ended with no gcell over after 21 extra iterations (R18: 20).

A clean ``make signoff`` at commit 62a671e (R19s in the run table) was
stopped in the top's detailed routing, its global route having no gcell over: the metal-only trial's stand-in database showed that the eight
revision ties, fixed in a flipped row in R0, put VDD on the VSS rail (a Metal1
short, PSM-0069 in the report step, sign-off's grid and routing checks). The
placers never flip a fixed cell, so ``flow/lzmf_top/revision.tcl`` now gives
each tie its row's orientation (commit c1b801e). On the new top placement all
13,957 core cells match their rows' orientation.

Two dependency faults of the make flow were also found and fixed. The top's
floorplan did not rerun on a new engine LEF or Liberty (commit 7338332), and
its placement did not rerun when only the engine's Liberty changed, since the
floorplan database then stays as it was (commit 62a671e).

Release run (R20)
=================

``make signoff`` in a clean clone at commit 7b6939d, 8 threads a flow step,
``SIGNOFF_JOBS`` 3. The build folder held only the engine's flow results and
views from the stopped clean run at 62a671e, whose engine inputs are the same;
the engine's stamps matched and its flow did not run again, and its sign-off
ran in full. The top was built from synthesis.

Every flow step and every sign-off step passed:

.. code-block:: text

   engine-final pass 0 s
   engine-abstract pass 1 s
   four-state pass 23 s
   signoff-engine pass 1230 s
   top-final pass 2737 s
   scan-chains pass 2 s
   floorplan-checks pass 9 s
   flat-timing pass 305 s
   acceptance pass 349 s
   views pass 160 s
   four-state-netlist pass 572 s
   signoff-top pass 2572 s
   ir-drop pass 668 s

Spares and revision
-------------------

The engine's placement hook and the top's logged:

.. code-block:: text

   [INFO FLW-0960] spares: 12 clusters, 180 cells (156 held by dont_touch), 2939.3 um2
   [INFO FLW-0963] 2 antenna diodes at the history macro's address pins
   [INFO FLW-0960] spares: 6 clusters, 90 cells (78 held by dont_touch), 1469.7 um2
   [INFO FLW-0971] revision: 8 tie cells at (983.04, 1863.54) um, R0

In the routed top the eight cells of ``u_revision`` stand side by side in one
row, and each version bit's net is on one cell of its pair (version 2, so bit
1 on its tiehi and bits 0, 2 and 3 on their tielo cells; the other cell of each
pair has its output on a net of its own with no load). Both history-macro
diodes of the engine are still on the nets of ``A_ADDR[3]`` and
``A_BIST_ADDR[3]``.

.. image:: pictures/r20_top_ties.png

The engine with its spares (green; the band grid and the open east end):

.. image:: pictures/r20_engine_spares.png

Top routing
-----------

The top's global route had no gcell over after 19 extra iterations (R18: 20),
with 16.15% of TopMetal1 in use. At the tenth iteration the router reported 831
gcells over, all between x = 1,200 and 1,600 um, on the centre column and the
primaries' inner edges where the checker nets run north, and none in the band
where the spares and tie pairs are. The detailed route, each of the five
repair stages and the last resize ended with 0 violations. The repair rounds
routed 755, 331, 135 and 105 nets again, the layer step 8, and the resize
stage changed four drivers, its counts matching the timer's:

.. code-block:: text

   [INFO FLW-0955] max_slew violators: 4, as the timer counts.
   [INFO FLW-0955] max_capacitance violators: 0, as the timer counts.
   [INFO FLW-0950] Pass 0: 4 pins over the slew or load limit.
   [WARNING FLW-0952] engine_antenna_247/A: sg13g2_buf_16 has no stronger version.
   [INFO FLW-0954] 4 cells resized, 8 nets routed again.

Sign-off
--------

================  ======  ===================================================
level             result  figures
================  ======  ===================================================
engine            PASS    29 checks; setup +0.061 ns, hold +0.022 ns,
                          38.67 mW, cell area 373,420 um2
top               PASS    31 checks; setup +0.358 ns, hold +0.013 ns,
                          175.93 mW, cell area 336,600 um2
================  ======  ===================================================

Excerpts are in ``runs/signoff/r20_lzmf_engine.txt`` and
``r20_lzmf_top.txt``. The engine's setup margin is 0.046 ns less than R16's,
and the top's is 0.084 ns more than R18's.

Own checks
----------

``make floorplan-checks``: engine utilization 52.4% (window 51.0 to 53.0),
24 spare flops of the engine and 12 of the top left off the chains, every scan
flop on a chain. ``make spare-probe`` on R20's engine renamed
``spare_band_1_4_flop_0`` and the chain check failed on it, as it must:

.. code-block:: text

   FLOORPLAN scan_flops           PASS  2172 scan flops, 0 plain , 23 spare flops left off the chains
   FLOORPLAN chain_flops          FAIL  2171 of 2172 scan flops on a chain, 1 on none probe_flop, 0 on two

``make flat-timing`` passes in every mode at both corners:

=========  =======================  ======================  ==========  ==========
corner     insertion (ns)           skew (ns)               setup (ns)  hold (ns)
=========  =======================  ======================  ==========  ==========
slow       2.772 to 3.527           0.664, every mode       +0.083      +0.077
fast       1.225 to 1.557           0.302, every mode       +0.763      +0.013
=========  =======================  ======================  ==========  ==========

The smallest hold is +0.013 ns in every mode at the fast corner (R18: +0.005
ns in the scan modes). The skew at the slow corner is 0.664 ns in every mode,
against 0.558 ns in ``func`` and 0.620 ns in the scan modes in R18; it passes
the limit of 0.7 ns but is 0.044 ns over R18's scan figure, so the scan skew
margin of release 1.1 is not kept. The earliest sink is
``u_ch1_compare.held_word[10]`` at 2.772 ns and the latest
``u_ch0_buffer.read_data[32]`` at 3.527 ns, both in the band; the top's own
sinks alone spread by 0.630 ns. A timing report on the top's final database
puts the latest sink behind the block buffer's gated capture clock
(``u_ch0_buffer.capture_clock``), five levels of its own below the band's
tree, while the earliest comes down the register branch (``clk_band_regs``).
The tree script's padding was not changed to balance them; doing so reruns the
top from its clock tree.

``make acceptance`` passes: every chain shifts at both levels, the memory test
is done within 10,464 ``clk`` cycles with all 18 fail bits clear, the bench
read IDCODE ``0x24C5A001``, the SVF (``SDR 32 ... TDO (24C5A001)``) played
with all four compares matched, and every planted break and memory fault was
seen. ``make four-state`` and ``make four-state-netlist`` pass, and ``make
views`` wrote the hand-off set.

``make ir-drop`` passes at 1.25 times the heavier of the workload and the
memory test for each cell:

=======  ======================  ======================  ==========================
level    VDD                     VSS                     share
=======  ======================  ======================  ==========================
engine   0.624 mV (0.05%)        0.493 mV (0.04%)        0.75%
top      12.661 mV (1.055%)      11.913 mV (0.993%)      1.25%
sum      11.206 mV (0.934%)      10.703 mV (0.892%)      2%, to the worst engine
=======  ======================  ======================  ==========================

R18 read the top at 13.002 mV and 12.245 mV. The drop maps are in
``runs/pictures/r20_top_vdd_drop.png`` and ``r20_top_vss_drop.png``.

Antenna probe
-------------

``make antenna-probe`` takes the kit's antenna deck with the diode flag
computed from recognised diodes only. On R20's engine GDS alone it lists 810
gates, none with a diode, 720 of them first over at Metal5, most inside the
macros, among them gates of the history macro near the address pins at up to
380 at Metal4. The probe of the R17 and R18 records was an edit that was not
kept, and it listed two gates in the whole top; the two probes are not the
same count, so this one does not show whether the diodes at ``A_ADDR[3]`` and
``A_BIST_ADDR[3]`` brought R18's gate at (781.3, 687.2) um under the ratio.
The probe was not run on the top's GDS. Sign-off's antenna check passes at
both levels.

Metal-only trial (T1)
=====================

The trial follows the method of the integration notes, section Metal-only
changes, on a copy of R20. ``make eco-trial`` in R20's clone copied the
committed tree, applied ``eco/trial.patch`` (its first lines say that no
requirement asks for it), resynthesised the top for the equivalence check in 7
s, and ran ``flow/eco_metal.tcl`` with the change list
``eco/trial_changes.tcl`` on R20's routed top as flow variant ``eco``, then
the flow's report and GDS steps of that variant. The patch moves the IDCODE
version from 2 to 3 and makes ``inject_bit`` (``INJECT_TOKEN[7:3]``) reset to
1, so ``INJECT_TOKEN`` reads ``0x08`` after ``rst_n``; ``CTRL.depth`` was not
used, since six bench runs start on precomputed cases of depth 4. The stage
logged:

.. code-block:: text

   [INFO FLW-0986] eco: _09806_/B2 from idcode_version\[0\] to u_revision.high\[0\]
   [INFO FLW-0988] eco: u_regs.inject_bit\[0\]$_DFFE_PN0P_, spare_tap_regs_inv_0 162.7 um and spare_tap_regs_inv_1 169.0 um away
   [INFO FLW-0989] eco: inject_bit\[0\] has 7 loads behind spare_tap_regs_inv_1, 1 scan loads stay on the flop
   [INFO FLW-0990] eco: 7 nets changed by the change list are routed again
   [INFO FLW-0991] eco: cells_added 0 cells_removed 0 cells_moved 0 nets_rerouted 48

Its detailed route went from 136 violations after the first pass to 0, and
the antenna check found 0 violations, so no jumper was needed. No filler was
removed or placed.

The copy's sign-off (``make eco-signoff SIGNOFF_CORES=4``, one whole run with
its own folder; excerpt in ``runs/signoff/t1_lzmf_top_eco.txt``):

===============================  ======  =============================================
check                            result  figures
===============================  ======  =============================================
frozen (base_layers, pins,       PASS    0 changes each; cells added, removed,
outline, ports)                          resized and moved 0, nets rerouted 48
equiv, rtl                       PASS    against the patched RTL, resynthesised
bench, gatesim, coverage,        PASS    17 bench runs with the patched expectations
mutants
slack, electrical, corners       PASS    setup +0.359 ns, hold +0.013 ns
drc, lvs, antenna, grid, ir      PASS
levels                           FAIL    the engine's report (R20's) predates the
                                         patched ``rtl/lzmf_pkg.sv``, which is in the
                                         engine's file list too
record                           FAIL    ``runs/signoff.csv`` has no row for
                                         ``lzmf_top_eco``; the run was made without
                                         ``--record``
===============================  ======  =============================================

Neither miss comes from the change itself. ``levels`` would need the engine's
sign-off run again in the copy, on the patched package, whose changed
parameter the engine does not read; ``record`` needs one run of the trial
configuration with ``--record``. Neither was run. ``make eco-acceptance``
passed on the trial's netlist: every chain shifts, the memory test is done
with all 18 fail bits clear, its bench read IDCODE ``0x34C5A001``, and the SVF
(``TDO (34C5A001)``) played with all four compares matched. The trial's
database is not a release.

Left as they are
================

A reading of ``git diff 7338332`` found three things that were not changed,
since each file is an input of a released stage and an edit would rerun it:

- ``flow/eco_metal.tcl`` routes and repairs antennas by jumpers in lines of
  its own, while ``flow/eco_route.tcl`` has ``eco_route 0`` for the same steps
  plus fill; no caller passes 0, so that option is unused.
- ``revision::place`` and ``spares::cluster`` each snap a point to the site and
  row grid in the same lines.
- The trial's misses stand in ``signoff/pending`` as ``lzmf_top_eco`` rows; a
  run of the copy's sign-off with them reads OPEN for ``levels`` and
  ``record``.
