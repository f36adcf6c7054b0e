=====================================================================
R46: a diode beside every macro input, laid out at both levels
=====================================================================

Why
===

Run R45a's antenna check on the GDS (``make antenna-check``) failed on
release 1.6's engine: two gates inside ``u_history``'s SRAM on its
``B_ADDR[1]`` net at a cumulative ratio of 228.6 from Metal4, against the
limit of 200 and the 220 that may stand. The router's count ends at the
macro's pin, and the SRAM's own wire takes up to 41% of the limit.

The mend
========

``flow/eco_diodes.tcl``, two stages of each level (``flow/flow.mk``):
``5_4_diodes`` after the repair rounds and ``5_4_diodes_last`` after the hold
repair. A diode (``sg13g2_antennanp``) goes beside every input pin of an SRAM
(signal and clock) and of an engine (signal), three rows out from the edge
that holds the pin, and beside every gate that an engine output drives,
unless a diode on the same net lies within 30 um. The cells are legalised
with every placed cell free, the nets whose cells moved or that gained a
diode are routed again, and the router's antenna repair runs after
(floorplan and clocking, section Antenna diodes). The top's last stage
(``flow/eco_resize.tcl``) also sizes cells up on paths under 0.1 ns of
setup. The RTL, the constraints and the bench are release 1.6's; the IDCODE
version stays 6.

Three commits made the stage what it is, each after a run that showed a fault:

* 83e922a: run R46a, the first engine run (8 threads, on R45a's routed
  engine), named the diodes after the stage, ``5_4_diodes_antenna_N``;
  ``make signoff-engine`` in a clone of that commit failed (SIGNOFF FAIL on
  gatesim, equiv, rtl, structure, crossings, power, ir and goals; setup
  +0.086 ns, hold +0.046 ns) because its netlist read stopped on a name that
  starts with a digit (``final.v:26363``). Commit
  83c354b names them ``eco_diodes_antenna_N`` and ``eco_diodes_last_antenna_N``.
* Trial R46t ran the top's stage on a top routed against the engine of
  83c354b: the diodes of the primaries' clock pins, which lie in the channel
  between the engines, without rows, were legalised 455 and 457 um away, on
  the clock branches. Commit d98c999 gives an engine's clock pin no diode, as
  the top's floorplan step (``flow/lzmf_top/antennas.tcl``) does. The
  engine's final database is the same byte for byte with and without that
  change (``cmp`` of ``6_final.odb``); its GDS differs in the header's date.
* In this run's top the hold stage's second pass read -0.222 ns at
  ``u_ch1_buffer``'s ``A_BIST_DIN`` pins, through a chain of buf_1 from
  ``u_mbist_ctrl.u_buffer_mbist.mem_wdata[0]``, on its extraction: the
  diodes of the block buffers' SRAMs were legalised up to 105 um from their
  pins, as the band below those SRAMs is full. ``repair_timing`` with sizing
  alone, tried on that database and extraction outside the flow, sized three
  cells up and read +0.138 ns. Commit 082ebe7 puts that step into the top's
  last stage; it was taken into this run before the stage began.

What was run
============

``make signoff`` in a clean clone under the project's parent folder, 8
threads a stage, started at commit d98c999 and brought to 082ebe7 with
``git pull`` before the top's last stage began. The build folder was not
empty: the engine's stages came from the engine build of the same sources
and flow (``make engine-final``, their content stamps matching), and the
top's stages up to ``5_route`` from a first clone at 83c354b whose top had
reached its diodes stage (the top's stamps up to there hash the same files
and the same engine views). Every stage from the top's ``5_4_diodes`` on,
both levels' sign-off runs and every own check ran in this clone.
After it, ``make release-engine release-top`` ran in the same clone, each
level's ``signoff run --release`` in a folder of its own, side by side.
``make release`` as one command was not run, so no release is made.

Result
======

``build/signoff.summary`` of the run is ``runs/signoff/r46_summary.txt``.

=======================  ==========================================================
step                     result
=======================  ==========================================================
signoff-engine           SIGNOFF PASS, 29 checks with ``--record``; setup +0.083 ns,
                         hold +0.047 ns, 32.87 mW (``runs/signoff/r46_lzmf_engine.txt``)
antenna-check-engine     PASS, 0 gates listed (``runs/antenna/r46_lzmf_engine.txt``)
signoff-top              SIGNOFF PASS, 31 checks with ``--record``; setup +0.322 ns,
                         hold +0.060 ns, 145.58 mW (``runs/signoff/r46_lzmf_top.txt``)
antenna-check-top        PASS, 0 gates listed, engines and macros included; the deck
                         took 12.4 minutes at 8 threads (``runs/antenna/r46_lzmf_top.txt``)
flat-timing              PASS; skew 0.587 ns at slow, smallest hold +0.016 ns at
                         fast (``shift``, ``capture``), setup +0.083 ns
                         (``runs/flat/r46_watch.txt``)
ir-drop                  PASS; sums 0.772% (VDD) and 0.763% (VSS) against 2%
floorplan-checks         PASS at both levels (engine 52.6%, every base pin in place)
acceptance               PASS (every chain shifts at both levels, memory test of all
                         18 macros and the SVF, planted breaks and faults seen)
four-state, netlist      PASS, PASS
views                    PASS
=======================  ==========================================================

``signoff run --release`` then passed at both levels: engine 30 checks, top
32, every figure as the ``--record`` runs wrote it
(``runs/signoff/r46_lzmf_*_release.txt``). The engine's ``--release`` had
also passed, with 30 checks, in the first clone at 83c354b on the same engine
database.

Flat timing misses the two margins that the design review set at release 1.2
(skew 0.575 ns, hold +0.028 ns), which release 1.6 kept (0.506 ns, +0.045 ns).
The top's own flops spread from 2.902 to 3.573 ns at slow (R44: 2.942 to
3.523 ns); the engines' skews are 0.311 to 0.319 ns. The smallest hold is
``scan_in[28]`` into ``u_regs.u_done_sync.stage``'s SCD, the pin that the
hold stage's first pass gave a delay cell (+0.071 ns on the flow's own
extraction). Why the top's clock spread grew and why that pin lost 0.055 ns
between the hold stage and flat timing were not examined; the diode stages
and the last stage legalise with every placed cell free, clock buffers
included.

Diodes
======

========  =====================  =======  ==========  ============  ===========
level     stage                  diodes   input pins  gates driven  nets routed
========  =====================  =======  ==========  ============  ===========
engine    ``5_4_diodes``         966      1,120       0             863
engine    ``5_4_diodes_last``    3        1,120       0             10
top       ``5_4_diodes``         520      784         202           486
top       ``5_4_diodes_last``    216      784         202           264
========  =====================  =======  ==========  ============  ===========

The engine's legalisation moved cells by 15.3 um at most, the top's by
105.0 um before the hold repair and 112.1 um after it. In the final top 225
of the first stage's 520 diodes and 186 of the second's 216 stand more than
30 um from the nearest input pin on their net, up to 200 um, mostly below
``u_ch1_buffer``'s SRAM (a query of ``6_final.odb`` outside the flow). The
second stage's count is high because a first diode moved beyond 30 um counts as
none. The top's last stage sized 25 cells (20 for slew and load, 5 for setup)
and routed 47 nets again.

.. figure:: pictures/r46_engine.png

   R46's engine, 1 um a pixel (``flow/spare_picture.tcl``): antenna diodes in
   red along the macros' pin edges, spare clusters in green.

.. figure:: pictures/r46_top.png

   R46's top (``flow/spare_picture.tcl``, ``PICTURE_RESOLUTION=3.74``).

Not run
=======

``make release`` as one command from an empty build folder;
``make power-breakdown``,
``make power-channels``, ``make spare-probe``, typical-corner flat timing.
