========================================
R18: the top's supply straps and release
========================================

Why
===

Run R17 passed sign-off at both levels, but ``make ir-drop`` read the top at
21.500 mV (1.792%) on VDD and 20.524 mV (1.710%) on VSS at 1.25 times the
heavier load, against the top's share of 15 mV (1.25%). A what-if on R17's
analysis database placed the drop along the engines' TopMetal1 straps, which
carry each rail's current north from the south ring to the band (run record
R17, section IR drop).

Change
======

``flow/lzmf_top/straps.tcl`` (commits 28e99cb and d87075d) now overlays each
engine strap with top TopMetal1 4 um wider a side, over the strap's full
length. The primaries' straps whose centre lies over a checker's pin span,
widened by 12 um at each end, keep their own 6 um, since the checker nets that
go straight up from the span take TopMetal1 there (Floorplan and clocking,
Routing budget: 38 nets on 54 tracks). The script finds the spans from the
south engines' signal pins on their north edges. Its log line in R18:

.. code-block:: text

   [INFO FLW-0913] TopMetal1 continued at 152 engine straps; 132 overlaid 4 um wider a side, 20 over the checkers' pin spans left as they are.

This is the last row of the what-if table in the R17 record, which read
13.017 mV and 12.263 mV on R17's placement.

The run
=======

``make release`` in a clean clone at commit d87075d, 8 threads a flow step,
``SIGNOFF_JOBS`` 3. Its build folder was a copy of R17's, so the engine's
results (R16's, inputs unchanged since commit acd2bec) and the top's synthesis
were not made again; the top was built again from its floorplan, since the
grid script is an input of that stage. Every step passed
(``runs/signoff/r18_summary.txt``):

.. code-block:: text

   top-final pass 3369 s
   flat-timing pass 374 s
   acceptance pass 420 s
   four-state-netlist pass 673 s
   signoff-top pass 3263 s
   ir-drop pass 792 s
   release-top pass 823 s

Routing
-------

Global routing ended with no gcell over after 20 extra iterations (13 in R17),
with no congestion allowance:

.. code-block:: text

   TopMetal1          98854         15717           15.90%             0 /  0 /  0
   TopMetal2          57727          1068            1.85%             0 /  0 /  0

TopMetal1's capacity fell from 117,866 to 98,854 with the wider straps. The
detailed route and each repair round ended with 0 violations. The four repair
rounds routed 716, 166, 78 and 37 nets again, and the last stage resized one
driver:

.. code-block:: text

   [INFO FLW-0950] Pass 0: 1 pins over the slew or load limit.
   [INFO FLW-0953] u_ch0_buffer.u_sram.u_macro/A_DIN[45]: wire7532 sg13g2_buf_1 to sg13g2_buf_2.
   [INFO FLW-0950] Pass 1: 0 pins over the slew or load limit.

The first repair round's first report read -0.838 ns of setup on the routed
database; after its slew and load repair, its timing repair was left with
three endpoints at ``u_ch1_feeder.in_data`` at -0.135 ns that it could not
repair. After that round's new route the second round's first report read
+0.233 ns, and the fourth round's +0.232 ns (R17's first round began at
+0.203 ns). Sign-off's figures below are the ones that count.

Sign-off
--------

================================  ======  ================================================
run                               result  figures
================================  ======  ================================================
engine, ``--record``              PASS    29 checks; setup +0.107 ns, hold +0.023 ns,
                                          40.58 mW
engine, ``--release``             PASS    30 checks
top, ``--record``                 PASS    31 checks; setup +0.274 ns, hold +0.021 ns,
                                          183.47 mW, cell area 333,211 um2, DRC 3,182 s
top, ``--release``                PASS    32 checks, the record's figures within their bars
================================  ======  ================================================

Excerpts: ``runs/signoff/r18_*``. Against R17 the top's setup slack rose from
+0.214 to +0.274 ns and its hold slack from +0.011 to +0.021 ns; wire length
rose from 1.407e6 to 1.448e6 um.

Own checks
----------

``make flat-timing`` (every mode, slow and fast, sign-off capacitance
factors): insertion 2.731 to 3.422 ns at slow and 1.197 to 1.526 ns at fast,
skew 0.558 ns (``func``) and 0.620 ns (scan modes) at slow, 0.261 and 0.290 ns
at fast; the smallest hold is +0.005 ns in the scan modes at fast. The port
table gives an outside clock window of 2.879 to 3.414 ns at slow and 1.343 to
1.573 ns at fast (Integration notes, Port timing).

``make ir-drop``:

.. code-block:: text

   vcd_drop_reals: build/ir/mbist.vcd: dropped 21 real variables and 21 of their value changes, copied 1831157 value changes
   IR DROP PASS lzmf_engine VDD 0.691 mV, limit 9.000 mV (0.75%)
   IR DROP PASS lzmf_engine VSS 0.560 mV, limit 9.000 mV (0.75%)
   VDD worst drop 13.002 mV (1.083%) at FILLER_539_5166/VDD on Metal1 at (2520.4800, 2079.0000)
   IR DROP PASS lzmf_top VDD 13.002 mV, limit 15.000 mV (1.25%)
   IR DROP PASS sum VDD 10.967 + 0.691 = 11.658 mV (0.971%), limit 24.000 mV (2.00%)
   VSS worst drop 12.245 mV (1.020%) at clkbuf_5_13_1_clk_band_regs/VSS on Metal1 at (986.1600, 1961.4300)
   IR DROP PASS lzmf_top VSS 12.245 mV, limit 15.000 mV (1.25%)
   IR DROP PASS sum VSS 10.577 + 0.560 = 11.137 mV (0.928%), limit 24.000 mV (2.00%)

The what-if had read 13.017 and 12.263 mV on R17's placement. Drop maps:
``runs/pictures/r18_top_vdd_drop.png`` and ``r18_top_vss_drop.png``.

``make floorplan-checks`` (engine utilisation 52.3%, channels 39.84 and
39.90 um), ``make acceptance`` (every chain at both levels, the memory test
done after 10,464 ``clk`` cycles with all 18 fail bits clear, the SVF played,
every planted break and fault seen), ``make four-state``,
``make four-state-netlist`` and ``make views`` pass.

Pictures: ``runs/pictures/r18_top_route.png`` (the routed top, the overlaid
straps visible over the engines) and ``r18_top_clock.png`` (the nets of
``clk``), made with ``flow/picture.tcl`` and ``flow/clock_picture.tcl`` from
the run's final database.

Antenna probe with a stricter deck
==================================

The stricter copy of the kit's antenna deck of the R17 record (a diode of
more than 0.16 um2 is the only protection it counts) was run by KLayout on
R18's top GDS, engines included. It reports two gates, each as two poly
shapes and on every layer from the first one over:

=========================================  ================  =========================
gate                                       cumulative ratio  where
=========================================  ================  =========================
inside ``u_history.u_macro`` of the        227.5 at Metal4   the engine is R16's, so
engine, at (781.3, 687.2) um                                 as in R17
a gate of ``_07951_`` (``sg13g2_a21o_1``,  200.2 at Metal4   new; R17's gate in the
``u_ch1_compare``) in the band, at                           block buffer at 216.6 is
x 2,411.4 um, y 1,867.9 to                                   gone
1,870.3 um
=========================================  ================  =========================

Which input of ``_07951_`` holds the gate was not traced; its inputs are
``u_ch1_compare.write_data[8]``, the fanout net ``net6201`` and ``_03043_``.
Sign-off's antenna check and the kit's deck pass both, and neither is
repaired: the engine's one needs a new route of the engine and of everything
after it.
