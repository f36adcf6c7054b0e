======================
Floorplan and clocking
======================

The die holds the four engines in a 2x2 array, with a band across the north
for the top's logic and both block buffers. The primaries sit in the north
row, next to the band, and each checker sits diagonally opposite its primary,
as the safety concept requires. Streams come in on the west edge, tokens leave
on the east edge, and the register port, TAP and scan are on the north edge.
The clock enters at the lower-left corner beside the chip's clock generator,
and the supply comes in through five taps per rail on the south edge. Every
signal pin of the top stays where release 1.4 put it
(``flow/lzmf_top/pin_positions.txt``, written by ``scripts/top_pins.py`` from
release 1.3's digest and the ``fault`` pin), so a new layout keeps the block's
footprint for chip integration.

::

                  north: register port, TAP, scan
   +--------------------------------------------------------------+
   | in regs | ch0 block buffer | hub | ch1 block buffer | out regs |  band
   +---------------------------+--+-------------------------------+
   | u_ch0_primary (R0)        |  | u_ch1_primary (MY)            |
   +---------------------------+--+-------------------------------+
   | u_ch1_checker (R0)        |  | u_ch0_checker (MY)            |
   +---------------------------+--+-------------------------------+
   west: streams in, clk at          east: tokens out
   the south end                     south: five supply taps per rail

Macro sizes come from the kit's LEF and are exact. The cell area, the sink
count and the supply current are first estimates, marked *estimate* below,
and the first synthesis and placement will replace them. Read delays, setup
times and macro energies come from the kit's SRAM Liberty views. Those are
models of the macros, not measurements, so figures that rest on them are
marked *SRAM Liberty* and count as estimates until the routed design is timed
and analysed.

Die
===

An engine holds three 512x32 two-port macros (history, link 0, link 1) and one
512x16 two-port macro (heads). We size its core for 52% utilization, which we
define as standard-cell area over core area less macro area, at the routed
stage and without fill or decap. The sign-off figure counts macros in, so
``check_floorplan`` measures ours.

==================================  =========================  ============
item                                value                      source
==================================  =========================  ============
512x32 two-port macro               685.49 x 219.77 um,        LEF
                                    150,650 um2
512x16 two-port macro               402.61 x 219.77 um,        LEF
                                    88,482 um2
512x64 single-port macro            784.48 x 191.34 um,        LEF
                                    150,102 um2
macro area of an engine             540,432 um2                derived
cell area of an engine              290,000 um2                *estimate*
cell area over 0.52                 557,700 um2                *estimate*
engine core                         1,098,100 um2,             *estimate*
                                    cut as 1,390 x 800 um
array of four, 40 um channels       2,820 x 1,640 um           *estimate*
band                                2,820 x 300 um,            *estimate*
                                    20 um above the array
die, 40 um ring margin              2,900 x 2,040 um,          *estimate*
                                    1.42:1, 5.92 mm2
==================================  =========================  ============

The engine's width is set by the south row, where the two link macros sit side
by side (2 x 685.49 = 1,370.98 um, which leaves about 9 um at each end of
1,390 um). Its height is two macro rows and the logic between them
(2 x 219.77 + 360 = 800 um). At 1,390 x 800 um the estimated cells fill
290,000 / (1,112,000 - 540,432) = 50.7%, slightly under the target because we
rounded the outline up. Once the first synthesis is in, the outline is
recomputed as macro area plus cell area over 0.52, where the cell area is the
synthesised area raised by the growth from the clock tree, repair buffers and
scan flops.

The array is 2 x 1,390 + 40 = 2,820 um wide and 2 x 800 + 40 = 1,640 um tall.
The band adds 20 + 300 um, and a 40 um margin for the core ring on every side
gives 2,900 x 2,040 um.

The band is not sized by area. The top's 12,000 instances need about
193,000 um2 at the engines' average cell size (*estimate*), against 546,000 um2
of band left beside the two block buffers. Its height follows from the block
buffer (191.34 um) and a region of rows below it, where the hub takes about 100
signals from each engine.

Routed outline
--------------

The estimates above gave the first outline. The routed engine of run R09 held
368,586 um2 of cells, because the repair after routing, the hold buffers and
the port buffers came on top of the tree and the scan flops. That filled the
first 1,396.4 um wide engine to 55.9%, so the engine was widened to
20 x 75.6 - 40 = 1,472.0 um at 869.4 um (228 rows), where run R12 measured
50.7%.

Two things set the outline of run R13. The east column of the top is mirrored
in Y, and a mirrored pin lands on the top's 0.48 um Metal4 tracks only if the
engine is a whole number of tracks wide. In R12 it was not (1,472.0 um is
3,066.67 tracks), and the router found no track through the centre of any pin
of the two mirrored engines. Two engines and the vertical channel must still
span 20 strap pitches (1,512 um), so the engine is 1,472.16 um (3,067 tracks)
wide and the vertical channel 39.84 um. R12 was also 1.3 points under the 52%
target, so the engine lost two rows: at 226 rows (861.84 um tall) R12's cells
fill 51.6%, and the larger port drivers of the boundary budget below add about
half a point. The engine is 1,268,766 um2 against the goal of 1.29e6 um2.

The top keeps its band and margins. The horizontal channel is 39.9 um, a whole
number of 0.42 um Metal3 tracks, so that the north row's clock pins also sit on
tracks. The die was 3,065.76 x 2,203.74 um (1.39:1, 6,756,138 um2 against the
goal of 6.86e6 um2) up to release 1.2.

Release 1.3 outline
-------------------

Release 1.3 builds the engine's clock tree of ``sg13g2_buf_8`` to save power,
where 1.2 used ``sg13g2_buf_16``. The tree and the repair and load buffers that
went with it shrank by about 14,000 um2, so the routed engine of run R31 filled
the 226 rows to 50.5% (359,719 um2 of cells over 712,694 um2 of core less
macros). The 52% target stands, so the outline follows the cells again. We add
nothing to fill the core, and the spares keep their count and kind.

The width stays at 1,472.16 um, for the strap pitch and Metal4 tracks above.
Rows come out of the band between the macro rows, where a row is 1,466.88 um of
sites and 5,545 um2 of free core. On R31's cells four rows leave 690,514 um2 and
give 52.1%, and three give 51.7%. The count must stay even, because the clock
pin sits at mid-height on the inner edge and an odd count puts it between two
Metal3 tracks. The engine therefore has 222 rows and is 1,472.16 x 846.72 um
(1,246,507 um2). Trial R32t, on R31's synthesis, read 356,394 um2 of cells at
global route, which is 51.6% of the new core (R31 read 50.4% of the old core at
the same stage), with no gcell over capacity after 4 extra iterations. Routed,
run R32's engine held 358,045 um2 of cells, 51.9%, within the check's window of
51.0 to 53.0%. The release run of 1.3, R38, holds 363,297 um2 of cells, 52.6%
(run record R38).

The macros keep their places against the core's edges, so the band is 15.1 um
shorter (399.6 um). The signal pins keep their x positions on the lowered north
edge (``scripts/engine_pins.py`` moves a run's pins onto the outline in
``flow/lzmf_engine/outline.mk``), and the clock pin stays at mid-height. The
match-select loop's median cell sat at y = 359 um in R31's placement and at
y = 363 um in R32t's, near the band's centre between the history's address
pins and the links' junction. The spare grid keeps its rows at y = 320 and
540 um, both inside the band.

The top's array loses two engine heights. The channels, band, margins, ring
and the five south taps a rail are unchanged, so the die is 3,065.76 x
2,173.50 um (1.41:1, 6,663,429 um2). The horizontal channel moves 15.12 um
south, and the TopMetal2 straps' offset moves with it (section Power grid).

The placer filled the channels with stagger flops and their buffers, whose
wires then took the tracks that the checkers' nets need between TopMetal1 and
the checkers' pins (run R08). The channels are therefore kept free of logic
during placement, with windows at the array centre and beside each engine's
clock pin, and the keep-outs turn soft once placement is done, so that clock
and repair buffers can still use the channels' rows.

Since release 1.3 the centre column keeps rows only in the window beside the
south engines' clock pins. Each row there brought a supply stack from Metal1 up
to the column's TopMetal1 straps, which takes 5.6 um of Metal2 to Metal5
tracks, and the checkers' nets that take the column need every vertical track
from the horizontal channel to the band. With rows all along the column the
222-row top's global route did not converge in 50 iterations, and R31's own
placement failed the same way when routed outside the flow (run record R32,
section Top global route). The rails of the channel's rows are fed from the
straps on either side of the column, so their stacks inside the column come
out too, and the north engines' clock branch buffers sit at the array centre
and drive their pins up the column. Run R32's global route then converged after
5 extra iterations.

Engine
======

In the R0 frame the two link macros sit along the south edge, mirrored in X so
that their pins face north. Heads and history sit along the north edge with
their pins facing south, the history macro as close above the junction of the
two link macros as the heads macro beside it allows. The logic fills the
band between the rows (399.6 um since release 1.3). Every macro output is captured by flops at its pins,
and the match-select loop is placed at the centre of that region, between the
history's address pins and the junction of the link macros.

The north row is about 1,110 um long (685.49 + 402.61 um and a gap), so the
engine's inner end, east in R0, is open from top to bottom for about 280 um.
The signal pins lie on the north edge in that open end, and the clock pin lies
on the inner edge at mid-height. The east column is mirrored in Y, which turns
all of these toward the centre column of the die.

Since release 1.3 the signal pins are placed at release 1.2's positions
(``flow/lzmf_engine/pin_positions.txt``), not where the I/O placer puts them
for a new netlist. With the placer's positions for a 1.3 netlist, each pin at
most one 2.88 um slot from its 1.2 place, the top's global route left 66
gcells over after 50 iterations at the die's east and west edges, with 0.9%
of TopMetal1 in use against 16.3% in release 1.2 (trial R23t).

Top routing
===========

Each checker has 103 signal pins, and every one of its nets runs to the band,
past the primary above it. The primaries' nets enter the band directly from
their north edges. The engine's pins are spread at least six Metal4 tracks
apart over the open end of its north edge (1,120 to 1,452 um in the R0 frame),
so a checker's nets leave it over 332 um of the horizontal channel.

A checker net can reach the band over TopMetal1 above the primary, up the
centre column, or round the die's edge. TopMetal1 has a 2.28 um track pitch,
but a minimum wire and its spacing take 3.28 um, so we count every other
track (4.56 um). The engine's TopMetal1 straps (6 um, one every 37.8 um) take
two of those tracks each. Since run R18 the top overlays each strap with
TopMetal1 14 um wide (section Power grid), which takes four tracks, except over
the pin spans. We plan every segment at 70% of its usable tracks.

=====================================  ==============  ==========  =========
segment (one checker)                  usable tracks   at 70%      nets
=====================================  ==============  ==========  =========
TopMetal1 above the 332 um pin span    54              38          38
TopMetal1 above the primary beyond     130             91          44
the span, reached along the channel
horizontal channel, Metal3 and Metal5  190             133         44
(39.9 um, 0.42 um pitch)
centre column, Metal2 and Metal4       83 of 166       58          21
(39.84 um, half for each checker)
band (357 um, all layers)              over 1,000      over 700    206
=====================================  ==============  ==========  =========

About 38 nets go straight up over the pin span, 44 run along the channel to
TopMetal1 tracks farther out (up to 380 um from the span, at about nine nets
per strap pitch), and 21 take the centre column. No segment is above 70%, and
the die's edges carry none. With the overlays of run R18 a strap pitch beyond
the span has about 8.6 free tracks instead of 12.6, so those nets spread
farther; R18's global routing ended with no gcell over after 20 extra
iterations and 15.9% of TopMetal1 in use (run record R18).

The engine's abstract leaves TopMetal1 free between the straps, which are its
supply pins. It blocks Metal1 to Metal5 over the whole block except an opening
at each signal pin, which widens the pin by the layer's spacing along the edge
and never reaches inward. In R12 the openings were a 1 um window all round, and
the top's router joined a wire to the engine's own wire beside a pin (LVS).

The global router closes TopMetal1 over an engine when Metal5 below it is
blocked and no routing layer lies above it. In trials of run R13 on R12's
placement, TopMetal1 as the top layer left 0.8% of TopMetal1 in use and
99 gcells over capacity, with checker nets going round the die's edge. With
TopMetal2 in range the same placement routed with no gcell over and 15% of
TopMetal1 in use, and 9 nets took a short piece of TopMetal2. The top therefore
routes with TopMetal2 in range. After the repair rounds a stage routes those
few nets again with TopMetal1 as the top layer (``flow/eco_layers.tcl``), so
that no signal wire stays on TopMetal2, and a last repair round follows with
TopMetal1 as the top layer. In run R14 that stage routed 14 nets again.

Engine boundary
---------------

A checker's port nets are the longest of the top: up to 1.8 mm through the
channel, TopMetal1 and the band. At the platform's 0.15 fF/um for the wire and
sign-off's 1.12 times capacitance that is about 0.3 pF. R12 sized the engine's
port drivers for 10 fF, and an engine output reached 6.9 ns of slew at the top
against 2.5 ns. The engine's outputs are now constrained with a load of 0.3 pF
(``constraints/lzmf_engine/ports.sdc``), so each port driver is sized for the
net it will see. On the input side the top's repair keeps the edge at each
engine input within the library's limit, and the engine's timing views carry
tables over input slew and load, so the top times each boundary with its
routed figures. Run R13 gave the inputs a 1.0 ns transition instead of a
driving cell, which the sign-off command does not accept.

The checkers' tokens travel about 1 mm to the compare in the hub. The input
stream of channel 1 and the token stream of channel 0 cross the band in
pipeline registers.

Clock
=====

``clk`` enters on the west edge at its south end. A trunk runs east along the
south margin to the centre column (1,450 um) and north up the centre channel to
a tap at the centre of the array (860 um), 2.31 mm in all. From the tap four
equal branches of 420 um reach the engines' clock pins, and one branch runs
north up the centre channel to the band. The band's tree spreads up to
1,410 um east and west, to the port registers at the ends of the band, and is
padded to match the engines' internal insertion.

For the stage delay we timed a chain of ``sg13g2_buf_8`` in OpenSTA at the
slow corner, each driving 29 fF (200 um of clock wire at the platform's
0.145 fF/um) and the next buffer. It gave 0.13 ns a stage. With the wire's
resistance and the 5% derate we take 0.15 ns per 200 um, or 0.75 ns per mm, for
the trunk and branches.

================================  ==========  =====================  ==========
segment                           budget      first figure           source
================================  ==========  =====================  ==========
``clk`` port to centre tap        2.2 ns      1.9 ns (2.31 mm and    derived
                                              the input buffer)
centre tap to engine clock pin    0.5 ns      0.3 ns (420 um)        derived
engine clock pin to flops         2.0 ns      1.9 ns (1,790 um       *estimate*
                                              reach, four levels
                                              for about 4,000 sinks
                                              at fanout 8)
margin                            0.4 ns      1.0 ns
insertion                         5.1 ns      4.1 ns                 limit
================================  ==========  =====================  ==========

The skew limit is 0.7 ns across the engines and the top, measured flat. The
trunk is common to every sink. Below the tap about 2.2 ns of branch and engine
tree are not shared, and the 5% early and late derates alone make about
0.2 ns of that appear as skew between two engines. The other 0.5 ns is for
matching the band's tree to the engines, which is the hard part, because the
band's ends are farther from the tap than any engine flop.

The stream ports are timed from the mean clock arrival at their registers,
which lie at the west and east ends of the band. That arrival is the latency
that chip integration must match (Integration notes, section Port timing).

As built
--------

The trunk and branches are placed by ``flow/lzmf_top/clock_tree.tcl`` ahead of
the tree builder. The port drives the first trunk buffer at the foot of the
centre channel over 1.55 mm of wire, because no row lies along the south
margin, so that buffer sees 0.86 ns of slew at the slow corner. A repeater
beside the south engines' clock pins feeds the tap buffer at the array centre.
The tap drives one buffer beside each engine's clock pin, one that runs north
to the band, and one for the 14 lockup latches that sit at the centre between
the engines' chains. The tree builder then builds only the trees below these.

On R12's placement the band turned out to be the late side, not the engines.
Its register tree spans the whole band in 13 to 14 levels, so every other
group is padded up to it instead: the engine branches, the centre latches,
the band's clock-gate tree and the block buffers' clock pins get delay cells
ahead of their roots. With placement parasitics the tree then measures as
below (run record Clock tree of the top on R12's placement, section Results).
Since run R21 each clock gate and the test clock mux is a group of its own,
and the estimate's clock wire is fitted to the routed tree (below).

The delay cells sit up to 40 um back from the root, toward the driver of its
net. For the primaries' branches that is south of the branch buffer, away from
the engine's clock pin. The centre column there is close to full with checker
nets, and in run R16 eight delay cells beside the primaries' clock pins were
enough to make global routing fail (run record R17, section Global routing).

=======  ==============================  ==============================
corner   R12 stock tree                  own trunk, padded
=======  ==============================  ==============================
slow     insertion 3.647 to 5.184 ns,    insertion 3.364 to 4.026 ns,
         skew 1.433 ns                   skew 0.468 ns
fast     insertion 2.056 to 3.049 ns,    insertion 1.749 to 2.251 ns,
         skew 0.926 ns                   skew 0.417 ns
=======  ==============================  ==============================

The trunk reaches the tap 1.21 ns after the port at the slow corner, against
the 2.2 ns budget above. Routed in run R18 and timed flat with the engines
(``make flat-timing``), the tree gave an insertion of 2.731 to 3.422 ns and a
skew of 0.558 ns in ``func`` mode and 0.620 ns in the scan modes at the slow
corner, and 1.197 to 1.526 ns with 0.261 and 0.290 ns at the fast corner. R14
had read 0.705 ns at slow, with the engines about 0.18 ns late against the
band, and the balancing counted the engines' insertion 0.15 ns later from
then to R20.

Run R20 read 0.664 ns at slow in every mode (run record R21, section Cause in
R20). Its band's gated tree, padded as one group, ran from channel 1's compare
gates to channel 0's block-buffer capture clock, five levels below its gate,
0.30 ns apart. And the placement estimate, with the platform's clock wire
(2.49 ohm and 0.145 fF a micron), put the groups' middles up to 0.21 ns from
where routing put them: the routed clock lies mostly on Metal3 at the tree's
double-width rule, about 0.77 ohm and 0.2 fF a micron. The 0.15 ns allowance
for the engines had made up for part of that. Since run R21 the balancing
estimates the clock wire at 0.8 ohm and 0.2 fF a micron, which put R20's
groups within 0.093 ns of their routed places (``make clock-groups-probe``),
pads each gate's tree on its own, counts the engines at the view's middle,
legalises the delay cells before each measurement and holds the target of its
first fine step. R21's figures are in the run record R21 and the README.

The picture ``runs/pictures/r18_top_clock.png`` shows the nets of ``clk`` as
flight lines: the trunk along the south margin and up the centre column, the
tap at the array centre, and the branch up to the band.

Inside the engine the tree builder takes its root, tree and leaf buffers as
``sg13g2_buf_8`` since release 1.3 (``flow/lzmf_engine/backend.mk``). The
stock choice was ``sg13g2_buf_16`` at every level, whose own internal power
was 6.0 mW of the engine's 8.95 mW of clock network in release 1.2 (run R22).
Leaves of ``sg13g2_buf_4`` saved more, but the macros' clock slew rose to
0.31 ns and a link macro's data pin missed hold at the fast corner (run R23).
Release 1.3 also adds 29 clock gates in each engine and 29 in the top, whose
trees the builder balances inside the engine and the top's script pads as
groups of their own.

The builder's balancing buffers (``delaybuf_*``) pad a clock gate's pin to the
register tree without counting the levels below the gate, and it leaves a few
flops on inner nets of the tree beside the leaf buffers. On run R29's routed
engine that spread the clock pins from 1.528 to 1.880 ns at the slow corner:
eleven such flops came first, and nine history parity groups, three buffer
levels below gates behind ``delaybuf_51_clk``, came last (analysis R31a). A step
after the builder (``flow/lzmf_engine/clock_balance.tcl``, from the engine's
own ``flow/lzmf_engine/post_cts.tcl`` before the shared repair) moves each flop
on an inner net to the nearest leaf with room under the fanout limit of 8, and
takes a balancing buffer out of the latest sink's path while every sink below
it, less the buffer's stage, stays at or after the earliest sink; it repeats on
the new latest sink. It adds no cell. In run R31 it moved eleven flops and took
one buffer out: the routed engine's clock pins spread from 1.633 to 1.814 ns,
each engine's own skew in flat timing fell from 0.483 to 0.304 ns and the flat
skew from 0.642 to 0.478 ns (run record R31).

In the 222-row engine the same tree left about 140 flops behind the clock
gates of ``u_link0``'s staged registers and of history parity groups 0.08 to
0.1 ns ahead of the rest (engine trial R32y, routed: 1.48 to 1.56 ns, the rest
1.58 to 1.75 ns). They set the slow view's ``min_clock_tree_path`` (1.209 ns
in run R32, R31 1.314 ns), and the top, which counts an engine at the middle
of its view's insertion, then delivered the engines' clock later against its
own groups. A third correction in the same script puts an ``sg13g2_buf_2``
ahead of the highest driver on the earliest sink's path whose sinks all stay
at or before the latest sink once delayed by it, repeats on the new earliest
sink, and takes the buffer out again if the latest sink moves. On the tree of
trial R35e it added 14 buffers and the placement estimate's spread went from
0.217 to 0.128 ns; routed, the engine's flops came 1.58 to 1.77 ns, its own
skew read 0.33 ns (R32 0.41 ns) and the slow view's ``min_clock_tree_path``
1.314 ns.

The top's balancing pads on the placement estimate in steps of one
``sg13g2_buf_2`` (about 0.12 ns), so a group may stay up to half a step off,
and routing moves the branches again. In run R32 the estimate left the
engines' clock pins within 0.056 ns of each other, and routed the checkers'
pins came 0.103 and 0.097 ns after the primaries' (1.751 and 1.760 ns against
1.648 and 1.663 ns at slow), each behind two such pads, so the checkers'
latest flops set the flat skew. The top's routed repair rounds therefore trim
the engine branches on their own extraction (``flow/lzmf_top/clock_trim.tcl``):
a late engine's branch loses one ``sg13g2_buf_2`` pad that drives only the next
stage of that branch for each whole step by which its pin follows the earliest
engine's. In trial R35e the first round read the checkers 0.094 and 0.104 ns
after ``u_ch0_primary`` and took one pad from each; the second round read the
four pins at 1.697 to 1.736 ns, and flat timing read a skew of 0.520 ns. In
run R36 both changes gave a flat skew of 0.527 ns at slow and 0.256 ns at
fast, each engine's own skew 0.313 to 0.320 ns, and a smallest flat hold of
+0.049 ns (run record R36). In release run R38 the clock trim took no pad,
the four engine pins coming within 0.051 ns of each other in the first round,
and flat timing read 0.536 ns at slow and 0.240 ns at fast, each engine's own
skew 0.309 to 0.316 ns, and a smallest flat hold of +0.045 ns (run record
R38).

Power grid
==========

Each engine has Metal1 rails along its rows, Metal5 straps across the Metal4
supply pins of its macros, and TopMetal1 straps over its full height that are
its supply pins. Signal routing in the engine stops at Metal5.

TopMetal2 is horizontal, so current from the south taps can only travel north
on TopMetal1. The top therefore continues every engine strap with its own
TopMetal1 across the south margin to the ring, across the 40 um channel and
into the band. Engines in one column share an orientation, so their straps
line up. The top also has a TopMetal1 and TopMetal2 core ring, five TopMetal2
taps per rail on the south edge, TopMetal2 straps across the die joined to
every TopMetal1 strap they cross, and Metal1 rails with straps of its own in
the band. The block buffers get Metal5 straps across their Metal4 supply pins
like the engine's macros.

The grid generator does not make those continuations by itself. It stops the
top's straps a few microns short of each engine edge and makes none between
the south engines and the ring, because the engines sit flush with the core's
south edge. The first IR probe of the top therefore found the south taps
joined to the grid only at the ring's corners, with 572 mV of drop. A script
after the grid (``flow/lzmf_top/straps.tcl``) now draws TopMetal1 from every
engine strap down to its rail's south ring bar, with TopVia2 cuts onto the
bar, and across the channel and band gaps. The same probe showed current
flowing along the engines' strap pins. The south ring bar carries the whole
current of a rail along the edge from the five taps, about 218 mA at 1.25
times the heavier load by that first estimate, which took a default activity
for the top's own cells, so the ring is wide and the TopMetal2 straps 20 um.

The ring's TopMetal1 sides are 12 um wide and 2 um apart. Its TopMetal2 bars
are 10.5 um wide and 5 um apart, the space that the kit's rule TM2.bR asks
beside a line over 5 um wide over a run of more than 50 um (section Wide
TopMetal2 lines below). Both layers span 30.5 um out from
4.5 um off the core, so the outer bar keeps its outer edge and the inner bar
its inner edge. Each tap is 12 um deep: drawn in metal, flush with
its bar's edge away from the other rail and 1.5 um deeper than the bar towards
it, so the ten tap pins keep release 1.3's boxes. The two rails' taps face each
other 2.0 um apart over their 20 um length, which TM2.b (2.0 um) allows and
TM2.bR, for runs over 50 um, leaves out.

The channel rows next to an engine's edge take no cells. The grid generator
puts no via stack onto a rail that close to the engine's obstruction, so the
outer rail of those rows was fed only along Metal1 from the ring, 1.5 mm away.
In run R12 a clock buffer in the top row of the horizontal channel was the
worst VSS point (1.99% at sign-off). Every other channel row has its rails
joined to the TopMetal1 straps that cross the channel. The tap shapes are
placed on the 5 nm manufacturing grid.

The grid generator also adds a strap of its own where a supply shape has
nothing above it. With the TopMetal2 straps at an offset of 20 um only a VDD
strap crossed the horizontal channel, so it added a 5 um VSS strap there,
4.48 um from the VDD strap, where wide lines need 5.0 um (the one DRC error of
runs R13 and R14). At an offset of 30 um a VSS and a VDD strap each cross about
10 um of the channel and no strap is added (trial R15a). Since release 1.3 the
offset is derived from the channel's position: the VSS strap is centred 0.24 um
below the channel's south edge, as R15a's 30 um put it at 226 engine rows, and
the VDD strap lies half a pitch above it. Over the 39.9 um channel that gives
9.76 um of VSS and 12.34 um of VDD at any row count, and an offset of 14.88 um
at 222 rows. ``make floorplan-checks`` requires exactly one 20 um strap of
each rail over the channel, with 5 to 15 um of it inside. On trial R32t's top
floorplan with the old 30 um offset the check fails, with VSS wholly over the
channel and a 5 um VDD strap that the grid generator added beside it.

Up to run R17 the top's drop at 1.25 times was 1.79% on VDD and 1.71% on VSS,
against its share of 1.25%, worst in the band. A what-if on R17's grid
(run record R17, section IR drop) showed that the drop lies along the engines'
TopMetal1 straps, which carry each rail's current about 1.8 mm north from the
south ring to the band: widening the top's own straps in the margin, channel
and band by 2 um a side took off 0.8 mV, widening the engines' straps by as
much took off 6.1 mV. The top therefore overlays each engine strap with its own
TopMetal1, 4 um wider a side (14 um), drawn by ``flow/lzmf_top/straps.tcl``
after the grid. The primaries' straps over the checkers' pin spans keep their
6 um, since the checker nets that go straight up take TopMetal1 there (section
Routing budget above); the script finds the spans from the south engines'
north-edge pins and leaves 20 of the 152 straps as they are. In run R18 the
drop at 1.25 times is 1.08% on VDD and 1.02% on VSS at the top, and global
routing still ended with no gcell over.

IR drop
=======

The limit is 2% per rail at 1.25 times the heavier of the sustained workload
and a concurrent memory test of all macros. Static drop scales with current,
so at the simulated power the limit is 1.6%. The drops of the two levels add,
and the top carries every engine's current from the south edge, so the top
gets the larger share.

=======  ===========  =============  ===========  =============
level    simulated    1.25 times     simulated    1.25 times
         power        power          (1.20 V)     (1.20 V)
=======  ===========  =============  ===========  =============
engine   0.6%         0.75%          7.2 mV       9.0 mV
top      1.0%         1.25%          12.0 mV      15.0 mV
sum      1.6%         2.0%           19.2 mV      24.0 mV
=======  ===========  =============  ===========  =============

Both workloads draw about 90 to 95 mA a rail (*estimate*, *SRAM Liberty*
energies and an estimate of the logic). At 95 mA the top's 12 mV allows an
effective 0.126 ohm from the taps to the farthest engine strap pin. If an
engine draws a fifth of the rail (19 mA, *estimate*), its 7.2 mV allows about
0.38 ohm from its TopMetal1 pins to its farthest cell.

Sign-off holds each level to its share at the power of the workload run. Our
IR script takes the heavier of the workload and the memory test, scales it by
1.25 and adds the drops of the two levels along the worst path.

=======  ======================  ======================  ==========================
level    VDD at 1.25 times       VSS at 1.25 times       run
=======  ======================  ======================  ==========================
engine   0.691 mV (0.058%)       0.560 mV (0.047%)       R18 (engine of R16)
top      13.002 mV (1.083%)      12.245 mV (1.020%)      R18
sum      11.658 mV (0.971%)      11.137 mV (0.928%)      R18, to the worst engine
=======  ======================  ======================  ==========================

The top's worst points are in the band, which is fed only from the engines'
straps; the sums are taken at the worst engine's pins.

The memory test's activity comes from the gate-level run's dump. A pin that
the dump misses would take the default activity, so the script stops when more
than 1% of a level's pins are unannotated. Antenna diodes are not counted: the
simulated netlist leaves these physical cells out, they draw no power of their
own, and their nets are timed from their drivers, which the dump annotates. In
run R26 the top's dump left 491 of 48,186 pins unannotated, every one a
diode's input.

Spare cells
===========

Both levels carry clusters of spare gates, so that a logic fault found after
the base layers are made can be mended in the metal layers alone. A cluster
holds the gates that a late fix usually needs:

======================  =====  ==================================================================
cell                    count  typical use
======================  =====  ==================================================================
``sg13g2_nand2_1``      2      a missing term of an enable or a decode
``sg13g2_nor2_1``       2      the same, active low
``sg13g2_inv_1``        2      a polarity, or a reset value moved by inverting a flop's D and Q
``sg13g2_buf_2``        2      a long or heavily loaded net, or a hold delay
``sg13g2_mux2_1``       1      a select between an old and a new source
``sg13g2_a21o_1``       1      an AND-OR, a qualified set or hold term
``sg13g2_xor2_1``       1      a parity or compare bit
``sg13g2_sdfrbpq_1``    2      a register bit with reset, scan-ready
``sg13g2_tielo``        1      the low tie of the cluster's inputs
``sg13g2_tiehi``        1      the high tie, for the flops' resets
======================  =====  ==================================================================

A cluster is 244.8 um2 in one row, about 65 um long. Every input is tied
through the cluster's own tie cells (the flops' ``RESET_B`` high, everything
else low, clock pins included) and every output is left open. The spares are
created after global placement and the scan stitch, under the prefix
``spare_``, which the stitch skips. The project's chain checks skip a spare
only while its outputs are open, so a spare that a change wires in is checked
like any other cell (design review F3). They are
joined to the supply by ``global_connect`` before the gates and ties are set
dont_touch, since ``global_connect`` skips dont_touch cells. The flops stay
free, because a dont_touch flop stops the clock tree builder, and their tied
clocks keep them off the tree.

Release 1.2 kept the engine's outline, so the spares were sized to keep its
utilization within a point of 52%. Twenty clusters (4,899 um2, 1.3% of the cell area)
filled the first routed engine to 53.1%, and sixteen (3,919 um2) to 53.04%,
so it has twelve (2,939 um2, 0.8%), which route to 52.4%. Ten sit on a grid of
290 by 220 um over the band, in two rows at y = 320 and 540 um, and two in the
open east end beside the pins. The routed cell area moved by 3,700 um2 between
these runs apart from the spares, so a point of margin is not generous. Release
1.3 keeps the twelve clusters and moves the outline instead (section Release
1.3 outline).

A diode sits at each of the history macro's ``A_ADDR[3]`` and
``A_BIST_ADDR[3]`` pins, where a stricter count of the antenna rule than the
kit's read 227.5 in release 1.1, and one at ``u_link0``'s ``B_BIST_ADDR[0]``.
There the driver-aware probe read 242.1 in run R31 at a flop of the macro's
column decoder: the router had hopped the net's 293 um Metal4 trunk onto Metal5
near its driver, so the driver joined the gate side only at Metal5, and the
macro's own Metal2 (49 of the 242) is not in the router's count, which read
192. At the top
six clusters (1,470 um2) sit in the band, each at the median of the cells of a
block that a late fix would most likely touch: each channel's compare, the
TAP with the register file, each feeder and the memory-test controller.

The four IDCODE version bits come from tie pairs in ``u_revision``, one
``sg13g2_tiehi`` and one ``sg13g2_tielo`` a bit, with each bit's net on one
cell of its pair. The flow's floorplan step removes dead logic and repairs tie
fanout before any project hook, which would delete the open cell of each pair
and move the used one to its load, so a hook before the floorplan sets the
cells and their nets dont_touch. After global placement the eight cells are
placed side by side beside the TAP, in their row's orientation, and fixed
there, since the placers never flip a fixed cell. In run R20 they sit at
(983.04, 1863.54) um.

Timing repair
=============

The flow's estimates of wire run ahead of what the routed engine shows. In run
R14 the walk's window update (about 40 cells and 1.6 mm of wire across the
core) read +0.005 ns after the repair that follows the clock tree, -0.534 ns
at global routing, and -0.194 ns at sign-off. So the engine's repair after the
clock tree, where the placer can still make room, aims 0.5 ns above the setup
limit, and the repair at global routing 0.15 ns above it, which is about the
gap between the global route's estimate and sign-off on R14's final netlist
(``flow/lzmf_engine/backend.mk``). In trial R15e that path was met at
+0.107 ns.

The repair rounds after routing work on extracted parasitics. They resize and
buffer what those show, and the router then takes every net whose pins changed
afresh. The top runs four such rounds, with the layer stage between the second
and the third. Each round clears the long checker nets it sees, and routing the
changed nets again leaves a few over. More room per round made it worse: at
50% the first round changed 1,428 nets and sign-off found 7 pins and 5 drivers
over (trial R15a), against 3 and 1 at 30% in R14.

The cause is that a round times the nets it creates without wires, because
the extracted parasitics cover only the nets that existed. In trial R15d the
last round put a buf_1 400 um from the block buffer's A_DIN[32] pin, which then
read 0.81 ns against the macro's 0.595 ns. A last stage at the top
(``flow/eco_resize.tcl``) therefore only resizes. It extracts the routed
database again, gives each driver of a pin over the slew or load limit the next
drive strength until none is over, and routes the nets at the resized cells
again. On R15d's database it changed those two buf_1 to buf_2, and a fresh
extraction at 1.12 times showed no pin over.
After that it sizes cells up, and only sizes them, on the paths under 0.1 ns
of setup (``repair_timing`` with every other move turned off), which keeps
every net and so the extraction of those nets; on run R46's hold-stage
extraction three cells sized up took the SRAM data paths of the memory test
from -0.222 to +0.138 ns. The stage leaves the clock network's cells at their
sizes, and it times the fast corner as the hold stage does: every endpoint
that the sizing takes under the hold stage's margin (0.08 ns), lower than
before, gets back the old sizes of the resized cells on its path, and the
stage logs any such endpoint with no resized cell on its path
(FLW-1008, FLW-1009).

The clock tree stage locks the tree's cells once the tree is built, balanced,
repaired and legal: every cell that drives a clock net, and the SRAM clock
pins' diodes (``flow/post_cts.tcl``). No later legalisation, at global routing,
in the routed rounds or in the diode, hold and last stages, moves them; the
top's clock trim in the routed rounds may still take pad buffers out of a late
engine's branch (section Clock). The diode stages move no cell at all (section
Antenna diodes), so after the hold repair only the last stage's resized and
new cells move.

A driver that has no stronger version hands its net to an ``sg13g2_buf_8``
beside it and then drives only that buffer. In run R26 six stagger flops,
already ``sg13g2_sdfrbpq_2`` (0.6 pF), each drove a net into channel 1's
checker that the rounds' incremental global route had taken round the die's
west edge, 3.5 mm of Metal2 and Metal3 for 1 mm of pins and up to 806 fF at
the slow corner. No round buffered them, because a round's buffering works on
the pins' Steiner tree and not on the routed wire. In trial R26g on R26's routed
top, a full global route of those six nets alone put each on about 910 um of
TopMetal1 over ``u_ch0_primary``, but a full global route of all 55 nets whose
wire was more than twice their pins' half-perimeter left them round the edge,
so the stage gives them a stronger driver instead. In the hold stage and this
stage every cell that the repair did not change stays where it is during
legalisation, so only the nets of new and resized cells are routed again. The
last stage makes its edits inside the global router's incremental window,
which routes again only the nets that change after it opens: in run R31's
first attempt the edits came before it, and a handed flop's new net came out
with no wire. The stage now stops on any net that it routes again and that
comes back without a wire (FLW-0959).

The engine has no such last stage, so its rounds guard against the same
cause. They hold data slews to 0.56 ns (``ECO_MAX_TRANSITION`` 0.8 less the
30% margin), so that a one-size gate on a long wire gets a buffer: engine trial
R33t then read +0.180 ns of setup where R32y, at 0.7 ns, read +0.048 ns with an
``sg13g2_o21ai_1`` at 0.70 ns on its worst path. They buffer with
``sg13g2_buf_2`` and larger (``ECO_DONT_USE``): in run R36 the third round's
``sg13g2_buf_1`` cells on the reset tree and ahead of
``u_history.u_macro/A_BIST_WEN`` gave sign-off -0.182 ns from ``rst_n`` and
0.803 ns of slew at that pin, and engine trial R37e and release run R38,
without them, passed (setup +0.104 ns).
And a buffer at the pin takes the loads of each SRAM output whose net passes
the view's 64 fF less 30% (``ECO_MACRO_MAX_CAP``), which ``repair_design``
counts but cannot mend: trial R33t left ``B_DOUT[22]`` at 65.07 fF
(``flow/eco.tcl``, ``flow/lzmf_engine/backend.mk``).

Before the last stage both levels repair hold once more
(``flow/eco_hold.tcl``). The rounds time both corners on one extraction at
1.12 times, sign-off's slow scale, while sign-off times the fast corner at
0.88 times, where data arrives earlier. In run R26 the rounds left 0.05 ns of
hold in their own timing; sign-off's fast corner read +0.001 ns at a block
buffer's data pin, and flat timing -0.014 ns from ``in0_valid`` into
``u_ch0_buffer.beat_valid``. The hold stage times the fast corner at 0.88
times (the repair's extraction with its capacitance unit changed): in analysis
R26h on R26's routed top that read +0.001 ns and +0.030 ns on those two paths. Its margin is
0.08 ns at the top, which keeps the stream input above release 1.2's smallest
flat hold of +0.028 ns, and 0.045 ns in the engine, where R26 read +0.017 ns at
a link macro's address pin with ten macro pins under 0.045 ns
(``flow/flow.mk``). The stage runs twice, the second pass on the first one's
extraction, and gives each pin still under its margin a delay cell of its own
if the pin keeps the level's setup margin with it. It reads its extraction
again before it looks for those pins, since the repair leaves the global
router's estimates in their place: in engine trial R33t the second pass read
``u_link1`` ``B_DIN[4]`` at +0.060 ns on the estimates and found nothing, where
the extraction and sign-off read +0.028 ns. In run R36 the top's stage put a
delay cell at ``u_reg_clock_reset_sync.release_n``'s SCD (+0.037 ns, 0.349 ns
of setup with it). In release run R38 it put one at ``u_regs.u_ack_sync.q``'s
SCD (+0.010 ns, 0.386 ns of setup with it), and the engine's sign-off reads
+0.046 ns of hold, at ``u_link1`` ``B_DIN[17]``.

Antenna diodes
==============

The router's antenna count (``check_antennas``) ends at a macro's pin: the
wire and the gates inside an SRAM or an engine are not in it. The project's
antenna check on the GDS (``make antenna-check``) sees them, and counts a
driver or a diode only from the metal on which it joins the gate's net. On
release 1.6's engine it read 228.6 at two gates inside ``u_history``'s SRAM on
the net of its ``B_ADDR[1]`` pin, against the limit of 200 (run R45a).

Every SRAM input pin therefore has an antenna diode (``sg13g2_antennanp``) of
its own within 30 um, and so has every engine input pin and every gate that an
engine output drives, except the engines' clock pins, which lie in the
channel between the engines without rows. The diodes come in three places:

* The clock tree stage gives each SRAM clock pin its diode as soon as the
  tree is built, before the engine's tree corrections, the repair and the
  legalisation of that stage (``flow/clock_diodes.tcl``). The diode is a load
  of the leaf net whenever the tree is timed or balanced.
* At the top, the step before global routing puts a diode at each engine
  input pin and at each gate that an engine output drives, and legalises
  (``flow/lzmf_top/antennas.tcl``).
* After the routed repair rounds, stage ``5_4_diodes`` gives every SRAM and
  engine signal input pin, and every gate that an engine drives, a diode where
  none on its net lies within 30 um, and stage ``5_4_diodes_last`` does the
  same after the hold repair for the pins that a delay cell took onto a net of
  its own (``flow/eco_diodes.tcl``). A pin's diode goes on the free site
  nearest to a point three rows out from the macro edge that holds the pin; a
  gate's diode on the free site nearest to its cell. No other cell moves
  (``flow/diodes.tcl``), so only the nets that gained a diode are routed
  again, with the router's antenna repair after. These stages put no diode on
  a clock net, and stop if an SRAM clock pin has none within 30 um.

The detailed placer cannot place the diodes alone: with every other cell
locked it considered none of them and ``check_placement`` stopped (trial
R45e), hence the project's own search for free sites, which takes a site as
used where any placed cell, a macro with its halo or a placement blockage
covers it; ``check_placement`` judges the result.

Wide TopMetal2 lines
====================

The kit's rule TM2.bR asks 5.0 um between TopMetal2 lines where one of them is
wider than 5.0 um and their parallel run is longer than 50.0 um. The kit's
deck makes the rule as a separation between TopMetal2 and its wide parts, and
on a probe GDS it marks a wide line 3 um from a narrow one but not two 12 um
lines 2 um apart (``make topmetal2-probe``, section Scripts of our own of the
verification plan). The project's own deck ``signoff/rules/tm2_wide_space.drc``
takes every facing pair of TopMetal2 edges under 5.0 um apart over more than
50.0 um and keeps those where one edge belongs to a part wider than 5.0 um;
the sign-off command runs it at both levels (``[decks] own``) as the item
``own/tm2_wide_space`` of its drc check, which the command's help says allows
no marker. The deck's markers were seen on the probe GDS with KLayout run
directly, not inside the sign-off command. The top's ring bars are 5 um apart
(section Power grid); the engine draws no TopMetal2.

Loop timing
===========

The match-select loop takes the link entry that the link macros return late in
the cycle and drives the next address of the history and both link macros, in
one cycle. Everything else that the loop uses comes from flops.

======================================================  =========  ================
term                                                    value      source
======================================================  =========  ================
period (115 MHz)                                        8.695 ns
setup uncertainty, 3%                                   0.261 ns
link read delay at 0.2 ns clock slew and a buffer load  6.63 ns    *SRAM Liberty*
same, with the 5% derate                                6.97 ns    *SRAM Liberty*
address setup                                           -0.46 ns   *SRAM Liberty*
left after the link arrives                             1.92 ns    derived
======================================================  =========  ================

The budget is 8.695 - 0.261 - 6.97 + 0.46 = 1.92 ns, and we plan with 1.9 ns
for the link mux (one of four halves), one 2:1 select and the wires to the
address pins. The two links of a word need 18 address bits, so 16 of them use
the data pins nearest the loop and two use the far-half pins nearest the
middle. Address pins need 0.6 to 0.9 ns of hold at the slow corner
(*SRAM Liberty*), so hold buffers go on the early branch ahead of the select
and never after it.

Every other macro output has 8.695 - 0.261 - 6.97 = 1.46 ns for wire, flop
setup and any skew between the macro's clock and the capture flop's. That is
why each one is captured by a flop at the macro pins.

If placed timing shows the loop failing by more than 5% of the period
(0.43 ns), we register the link and accept two cycles a hop, and the cycle
estimate decides whether the throughput target still holds.
