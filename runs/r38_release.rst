======================
R38: release 1.3 made
======================

Why
===

Run R36 (``make release`` of the candidate 83da211, run record R36) met the
flat margins and the engine's utilisation of release 1.3, but its engine's
sign-off failed on two items that its last repair round made with
``sg13g2_buf_1`` buffers: setup -0.182 ns from ``rst_n`` into
``u_chain_walk.s2_limit1[0]`` and 0.803 ns of slew at
``u_history.u_macro/A_BIST_WEN``. Commit dba40a7 keeps the engine's rounds to
``sg13g2_buf_2`` and larger (``ECO_DONT_USE``), and engine trial R37e, from
R36's tree stage, passed every check with it. R38 builds that commit's flow
whole, from synthesis at both levels, as the release run.

What was run
============

R38 is ``make release`` in a clean clone of the release candidate 33319ff,
which is commit e3a408f with ``signoff/pending`` emptied, so that every miss
fails; the commits after dba40a7 change documents, records and one comment
in ``flow/lzmf_engine/backend.mk``. The build
folder was the clone's own and empty at the start. Each flow step and each
sign-off ran at 8 threads, three steps side by side (``SIGNOFF_JOBS`` 3).

R38 repeats the trials exactly. The engine's final netlist, routed database
and tree database are byte for byte those of trial R37e, and the top's final
netlist is that of trial R37t, so the figures of R37e and R37t
(run record R36) are R38's. The layout pictures drawn from R38's databases are
the same files as R37e's and R37t's.

============================  ======  ===============================================================
step                          result  figures
============================  ======  ===============================================================
engine-final                  pass    2,534 s; tree correction as R36 (14 buffers ahead of the
                                      earliest sinks); rounds buffer with ``sg13g2_buf_2`` and larger
signoff-engine                PASS    29 checks (``--record``); setup +0.104 ns
                                      (``u_chain_walk.best_length[0]`` into ``window_pos[6]``), hold
                                      +0.046 ns (``heads_captured[10]`` into ``u_link1`` ``B_DIN[17]``,
                                      fast corner), 32.926 mW, cell area 3.6356e5 um2; electrical,
                                      DRC, LVS, antenna pass
release-engine                PASS    30 checks with ``--release``, ``record`` among them (17 of 17
                                      figures within the record's bars)
top-final                     pass    4,029 s; balancing: 6 delay cells, 147 ``sg13g2_buf_2``; global
                                      route converged after 6 extra iterations, TopMetal1 12.93%; the
                                      clock trim read the four engine pins within 0.051 ns and took no
                                      pad; hold stage: a delay cell at ``u_regs.u_ack_sync.q``'s SCD
                                      (+0.010 ns, setup 0.386 ns with it)
signoff-top                   PASS    31 checks (``--record``), ``levels`` among them: DRC, LVS,
                                      antenna, electrical; setup +0.192 ns (``tok0_ready`` into
                                      ``u_ch0_compare.tok_data[2]``), hold +0.080 ns (a compare
                                      entry's scan input, fast corner), 146.35 mW, cell area
                                      3.3247e5 um2, die 6.6634e6 um2
release-top                   PASS    32 checks with ``--release``, ``record`` among them (18 of 18
                                      figures within the record's bars)
floorplan-checks              pass    engine 52.6% (363,297 um2 over 690,515 um2); TopMetal2 VSS
                                      9.76 um and VDD 12.34 um over the channel; 30 chains of 389 or
                                      390 (0.21% over), 29 lockups; engine 7 chains of 312 or 313
                                      (0.27% over); channels 39.84 and 39.90 um; die 1.41 to 1
flat-timing                   pass    skew 0.536 ns at slow in every mode (bar 0.575 ns), 0.240 ns
                                      at fast; smallest hold +0.045 ns at fast (bar +0.028 ns);
                                      setup +0.104 ns (the engine's own path), +0.440 ns in shift and
                                      capture; each engine's own skew 0.309 to 0.316 ns, the top's
                                      0.457 ns
acceptance                    pass    every chain shifts at both levels (engine 7 chains, 754 shift
                                      cycles; top 30 chains, 11,675 flops, 908 cycles) and every
                                      planted break is seen; the memory test ends done within 10,464
                                      clk cycles with all 18 fail bits clear; the SVF's 4 compares
                                      match
four-state                    pass    RTL
four-state-netlist            pass    final netlists of both levels
views                         pass    hand-off views of both levels
ir-drop                       pass    engine 0.490 mV VDD, 0.642 mV VSS (0.041%, 0.053%); top
                                      10.862 mV VDD (0.905%), 10.028 mV VSS (0.836%); sums to the
                                      worst engine pins 9.299 and 9.193 mV (0.775%, 0.766%) against
                                      2%
============================  ======  ===============================================================

The summary is ``runs/signoff/r38_summary.txt``, the sign-off excerpts are
``runs/signoff/r38_lzmf_engine.txt``, ``r38_lzmf_engine_release.txt``,
``r38_lzmf_top.txt`` and ``r38_lzmf_top_release.txt``, and the flat timing
excerpt is ``runs/flat/r38_func_slow.txt``.

Release 1.3 against run R31
===========================

Run R31 (commit 711ee52, run record R31) was release 1.3's last run in
release 1.2's outline of 226 rows. Each row is a bar of release 1.3.

==================================  ===========================  ===========================  ====================
figure                              R31 (711ee52)                R38 (33319ff)                bar
==================================  ===========================  ===========================  ====================
engine outline                      1,472.16 x 861.84 um,        1,472.16 x 846.72 um,        \-
                                    226 rows                     222 rows
engine utilisation                  50.5%                        52.6%                        51.0 to 53.0%
die                                 3,065.76 x 2,203.74 um,      3,065.76 x 2,173.50 um,      near 1.4:1
                                    1.39:1                       1.41:1
engine setup (sign-off)             +0.012 ns                    +0.104 ns                    at least +0.05 ns
engine hold (sign-off)              +0.031 ns                    +0.046 ns                    positive
top setup, hold (sign-off)          +0.402, +0.043 ns            +0.192, +0.080 ns            positive
engine power, heavier channel       32.95 mW                     32.93 mW                     at most 33 mW
block power                         145.63 mW                    146.35 mW                    at most 150 mW
flat skew at slow                   0.478 ns                     0.536 ns                     at most 0.575 ns
smallest flat hold                  +0.034 ns                    +0.045 ns                    at least +0.028 ns
scan, top                           30 chains of 389 or 390,     30 chains of 389 or 390,     longest at most 5%
                                    29 lockups                   0.21% over, 29 lockups       over the mean
static IR, summed to engine pins    0.784%, 0.756%               0.775%, 0.766%               2% a rail
global route, top                   18 extra iterations,         6 extra iterations,          \-
                                    TopMetal1 16.65%             TopMetal1 12.93%
bench cycles, workload channel 0    48,977                       48,977                       1.2's count
release sign-off                    not run (``--record``)       SIGNOFF PASS at both levels  SIGNOFF PASS
==================================  ===========================  ===========================  ====================

Power
=====

Sign-off's figures at the typical corner on the workload, by group
(``make power-breakdown`` in R38's clone after the release run, on its
sign-off folders; ``runs/power/r38_engine_breakdown.txt`` and
``runs/power/r38_top_breakdown.txt``; R31 from its record). The top's own
cells are its total less the four engines at 32.926 mW each.

========================  ===========  ===========  ======================  ======================
group (mW)                R31 engine   R38 engine   R31 top's own cells     R38 top's own cells
========================  ===========  ===========  ======================  ======================
macros                    17.254       17.244       0.368                   0.372
clock network             5.358        5.287        7.160                   8.004
registers                 5.961        5.934        5.460                   5.423
combinational logic       4.378        4.461        0.832                   0.849
total                     32.951       32.926       13.821                  14.647
block                                                145.625                 146.351
========================  ===========  ===========  ======================  ======================

The engine keeps 0.074 mW under its goal of 33 mW. Its combinational logic
draws 0.083 mW more than R31's and its clock network 0.071 mW less; the rounds
that hold data slews to 0.56 ns add buffers (run record R36), but their share
of the 0.083 mW was not measured. The top's clock network
draws 0.844 mW more than R31's; by unit the staggers' clock rose by 0.472 mW
(``u_ch0_stagger`` 1.281 to 1.444 mW, ``u_ch1_stagger`` 1.330 to 1.639 mW),
the compares' by 0.169 mW and the block buffers' by 0.104 mW. Why the
staggers' clock rose was not examined; the block stays 3.65 mW under its goal
of 150 mW.

Each channel's primary on its own activity (``make power-channels`` in a
clone of the candidate with ``POWER_*`` set to R38's final netlists, engine
database and typical parasitics; ``runs/power/r38_channels.txt``):
``u_ch0_primary`` 32.925 mW, ``u_ch1_primary`` 31.213 mW (0.948), so channel 0,
which sign-off measures (32.926 mW), stays the heavier.

Every bench run keeps its 1.2 cycle count: both sign-offs' bench reads 48,977
cycles on the workload's channel 0, 1.993 cycles a byte, as in R21 and R31.

The port window
===============

Flat timing's port table (``build/flat_timing/port_timing.txt``): at the slow
corner the outside clock may come 0.131 ns later than L (``tok0_ready``
setup) and 0.496 ns earlier (``in1_data[29]`` hold), with L = 3.081 ns; at the
fast corner 0.145 ns later (``tok1_data[29]`` hold) and 0.085 ns earlier
(``in1_data[29]`` hold), with L = 1.328 ns. The fast window is 0.230 ns (R31
0.372 ns, R36 0.349 ns, release 1.2 0.203 ns); its earlier side is set by the
hold of ``in1_data[29]`` into its port register. The integration notes give
these figures.

Antenna probe
=============

After the release, ``make antenna-probe-driver`` (the kit's antenna deck
edited so that a driver protects a gate only from the metal on which it joins
the net; a probe that sign-off does not make) ran on R38's top GDS and on its
engine GDS alone. Both list the same 8 items: two gate polygons (0.201 um2 in
all) at x = 743.0 to 743.1 um, y = 662.1 to 664.6 um in the engine's
coordinates, each under the four accumulating rules from Metal4 to TopMetal2,
at a summed ratio of 228.6 (Metal4 147.1, Metal2 63.5, Metal3 17.0). The top
GDS lists them once, in the engine cell, so they stand in each of the four
engines; the band's two gates at 201.5 of R31 are not listed.

The place lies inside ``u_history.u_macro``, 39 um above its south edge, so the
gates are the kit's, inside the SRAM. The deck names no net. The macro pins
within 3 um in x are ``B_ADDR[0]``, ``B_ADDR[1]``, ``B_CLK``, ``B_MEN``,
``B_BIST_EN``, ``B_BIST_MEN`` and ``B_BIST_CLK``; of their nets in R38's
routed DEF (written from the final database), only ``B_ADDR[1]``'s
net (``net9000``, from ``place9001`` to the pin and to
``u_history.b_addr_q[1]``) matches the deck's areas, with 155.0 um of Metal4
and 16.8 um of Metal3 (29.6 and 3.4 um2 at the deck's ratios), and 250.6 um of
Metal5. The match is by these lengths alone. The design's Metal2 on that net
(15.8 um) is about a quarter of the deck's Metal2 area; the rest would be the
macro's own wiring, which the router's antenna count leaves out, as with R31's
``B_BIST_ADDR[0]`` (run record R32, section Antenna). By that arithmetic the
router counted about 181 against 200 and left the net as it is.

This is not a sign-off item: sign-off's antenna check and the kit's deck pass
at both levels. R32's diode on ``u_link0``'s ``B_BIST_ADDR[0]`` answered the
one net that R31's probe showed; the same cause on another SRAM input is left
for a later revision, where a diode at that pin or a margin for the macros'
own wiring in the router's antenna repair would answer it. Neither was tried.

Pictures
========

R38's routed engine with the spare clusters highlighted
(``flow/spare_picture.tcl``, 2 um a pixel) is
``runs/pictures/r38_engine_spares.png``, and the routed top (4 um a pixel)
``runs/pictures/r38_top_spares.png``.

Not run, and left as they are
=============================

* The diode-only antenna probe (``make antenna-probe``) was not run on R38's
  GDS; the driver probe's finding is in section Antenna probe.
* The metal-only trial (T1, T2, T2b) stays release 1.2's; ``eco/trial.patch``
  was not rebased or run on 1.3.
* The typical corner was not run in flat timing.
* Noticed and not examined: the top's own skew in flat timing is 0.457 ns
  (R31 0.441 ns), its earliest sink ``u_ch0_compare.g_entry[14]`` sets the
  flat skew's early end and ``u_ch1_primary/hist_b_captured[16]`` its late end;
  the staggers' clock power rose by 0.472 mW against R31 (section Power); the
  fast port window's earlier side is 0.085 ns.
* The clock trim of the top's routed rounds takes pads out only and took none
  in R38; it adds none to an early engine.
