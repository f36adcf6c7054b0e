========================================================================
R47: the top's ring bars 5 um apart (TM2.bR), from an empty build folder
========================================================================

Why
===

At commit 5ca3350 (run R46's sources) the top breaks the kit's rule TM2.bR
(design rules, section 5.25 TopMetal2: 5.0 um beside a line wider than
5.0 um over a parallel run of more than 50.0 um) twice, at (1532.88, 24.08)
and (1532.88, 2149.42): the middles of the ring's south and north TopMetal2
bars, 12 um wide and 2 um apart over the die's width. R46's top passed the
sign-off command's DRC. The kit's deck makes the rule as a separation between
TopMetal2 and its own wide parts; on the probe GDS of ``make topmetal2-probe``
it marks a 12 um line 3 um from a 3 um one, and not two 12 um lines 2 um
apart.

The mend
========

* ``flow/lzmf_top/pdn.tcl``: the ring's TopMetal2 bars are 10.5 um wide and
  5 um apart; its TopMetal1 sides stay 12 um wide and 2 um apart. Both layers
  span 30.5 um out from 4.5 um off the core, as before.
* ``flow/lzmf_top/taps.tcl``: each tap is drawn in TopMetal2 as well as a
  pin, 20 um long and 12 um deep, flush with its bar's edge away from the
  other rail, so the ten tap pins keep release 1.3's boxes. A ``VDD`` tap
  faces a ``VSS`` tap 2.0 um away over 20 um.
* ``signoff/rules/tm2_wide_space.drc``, an own deck that the sign-off command
  runs at both levels (``[decks] own`` of ``signoff/lzmf_*.toml``): every
  facing pair of TopMetal2 edges under 5.0 um apart over more than 50.0 um
  (projection metric), kept where one edge lies on a part wider than 5.0 um.
* ``make topmetal2-probe`` (``scripts/probes/topmetal2_probe.py``): the own
  deck marks the two breaking pairs of five and nothing else; the kit's deck,
  TopMetal2 table, marks one item on the same GDS.
* ``make ring-picture`` (``flow/ring_picture.tcl``).

Before the run, trial R47f, a scratch top floorplan (engine views from the
engine's global placement, outside the build) held the ten tap pins at the
boxes of ``eco/base_digest.txt``, the bars 5.0 um apart at south and north,
and the own deck found no marker on its TopMetal2 shapes.

What was run
============

``make signoff`` at commit 49de37a, 8 threads a stage, in the project's
working tree with an empty build folder (a new machine): every stage of both
levels and every check ran in it, 15:05 to 19:27 UTC. The engine's flow
(``make engine-final engine-abstract``) ran first, 13:03 to 15:05, in the same
build folder; ``make signoff`` found it up to date. Commit 681ea85 (the
picture target and README rows) came in during the run and changes no input
of a stage or a check.

Result
======

``build/signoff.summary`` of the run is ``runs/signoff/r47_summary.txt``.

=======================  ==========================================================
step                     result
=======================  ==========================================================
signoff-engine           SIGNOFF PASS, 29 checks with ``--record``; setup +0.083 ns,
                         hold +0.047 ns, 32.87 mW; drc 4 of 4 items, the own deck's
                         among them (``runs/signoff/r47_lzmf_engine.txt``)
antenna-check-engine     PASS, 0 gates listed (``runs/antenna/r47_lzmf_engine.txt``)
signoff-top              SIGNOFF PASS, 31 checks with ``--record``; setup +0.322 ns,
                         hold +0.060 ns, 145.58 mW; drc 4 of 4 items, among them
                         ``own/tm2_wide_space`` (no marker); the drc check took
                         5,293 s (``runs/signoff/r47_lzmf_top.txt``)
antenna-check-top        PASS, 0 gates listed, engines and macros included
                         (``runs/antenna/r47_lzmf_top.txt``)
flat-timing              PASS; skew 0.587 ns at slow, smallest hold +0.016 ns at
                         fast (``shift``, ``capture``), setup +0.083 ns
                         (``runs/flat/r47_watch.txt``, line for line R46's)
ir-drop                  PASS; top 0.874% (VDD) and 0.833% (VSS) against 1.25%, sums
                         0.796% and 0.780% against 2% (R46: 0.772% and 0.763%; the
                         bars are 1.5 um narrower)
floorplan-checks         PASS at both levels (engine 52.6%, 296 base pins in place,
                         five TopMetal2 taps a rail)
acceptance               PASS
four-state, netlist      PASS, PASS
views                    PASS
=======================  ==========================================================

The engine's figures are R46's to the last digit, and so are the top's
sign-off figures and flat timing, within the digits that they print. The
top's flow took 9,050 s from synthesis to GDS, its sign-off run 5,454 s.

On the final top GDS the own deck, run by hand with KLayout outside the
sign-off command (7.7 s), marks nothing; the GDS's TopMetal2 holds the two
south bars with their taps as merged shapes from y 11.08 to 23.08 um
(``VDD``) and 25.08 to 37.08 um (``VSS``) at the taps.

.. figure:: pictures/r47_top_ring.png

   R47's top, x 290 to 390 um and y 0 to 60 um, 0.1 um a pixel
   (``make ring-picture``): the ``VDD`` bar at the bottom and the ``VSS`` bar
   above it, 5 um apart, the first tap of each rail (the lighter squares)
   12 um deep and 2 um apart, the engine straps' TopMetal1 drops with their
   TopVia2 cuts, and the first TopMetal2 strap at the top.

Not run
=======

``make release`` and ``signoff run --release``; ``make power-breakdown``,
``make power-channels``, ``make spare-probe``, typical-corner flat timing.
The kit's whole deck with its recommended rules on the final GDS outside the
sign-off command.
