==========================================
Clock tree of the top on R12's placement
==========================================

R12's top left ``clk`` to the flow's stock tree builder. Flat timing of the
routed levels then gave 1.137 ns of skew across engines and top and 1.037 ns
in the top alone, against the specification's 0.7 ns (R12: the top routed to GDS, first pass, section
Whole sign-off run). The trunk and branches of the clock plan were not built.
This run builds them on R12's placed top (``3_place.odb`` of commit f91902f)
and compares the two trees on that same placement. Only the tree step was run
(ORFS ``do-4_1_cts`` with ``PRE_CTS_TCL`` set to
``flow/lzmf_top/clock_tree.tcl``, 2 threads); nothing was routed.

Cause
=====

The stock builder treats ``clk`` as one net of 1,786 loads. It put the four
engine pins, the block buffers' clocks and the 34 clock gates on one H-tree and
the band's flops on another, and its repeater for the long wire from the port
landed in the horizontal channel (R12's ``wire7132`` at x 545 um). It knows the
engines' internal insertion from their view but balanced them only roughly
(63 delay buffers), and the 14 lockup latches at the array centre came last,
through the band's tree.

Fix
===

The hook places its own trunk and branches first. The port drives the first
trunk buffer at the foot of the centre channel directly, since no row lies
along the south margin. A repeater beside the south engines' clock pins feeds
the tap buffer at the array centre, and the tap drives one buffer beside each
engine's clock pin, one for the band and one for the centre latches. The tree
builder then builds only the band's trees, the gated and test-mux nets behind
them, the centre latches and ``tck`` (``-clk_nets``, 38 nets, with the flow's
cluster size and buffer distance).

Three things of the tree builder did not serve and are worked around.

* With listed nets its latency balancer times every sink from the net it was
  given, finds no such path and balances nothing (1,001 warnings of this kind,
  then none inserted)::

    [WARNING CTS-0179] No paths found for pin u_ch0_buffer.beat_count\[0\]$_DFF_PN0_/CLK.
    [INFO CTS-0036]  inserted 0 delay buffers

  The hook therefore pads every group to the latest one after the tree is
  built, with delay cells ahead of the group's root. The groups are each
  engine branch, the centre latches, each tree that the band net drives and
  each block buffer's clock pin.
* ``-repair_clock_nets`` only repairs the nets of the clock ports. Its one
  repair here was a repeater on the trunk's first wire (1.55 mm against a
  limit of 1.47 mm), and the detailed placement after the tree then moved a
  cell by 708.6 um, against 40.7 um without the flag. The flag is left out,
  and ``reg_clk`` and ``tck`` had no long wire in that run.
* A second ``clock_tree_synthesis`` in the same session stopped with CTS-0065
  in its characterisation. The hook therefore wraps the flow's own call and
  balances right after it.

The balancing log on R12's placement, slow corner, middle of each group's
late arrivals::

    [INFO FLW-0936] Clock groups at 1.756 to 3.877 ns: 8 sg13g2_dlygate4sd3_1 added.
    [INFO FLW-0936] Clock groups at 3.049 to 3.856 ns: 1 sg13g2_dlygate4sd3_1 added.
    [INFO FLW-0936] Clock groups at 3.315 to 3.856 ns: 12 sg13g2_buf_2 added.
    [INFO FLW-0936] Clock groups at 3.649 to 3.853 ns: 7 sg13g2_buf_2 added.
    [INFO FLW-0936] Clock groups at 3.756 to 3.853 ns: 0 sg13g2_buf_2 added.

Before the padding the centre latches came first (1.76 ns), then the block
buffers' clock pins (2.73 and 2.80 ns), the engines (2.92 ns with the view's
middle internal insertion), the gates' tree (3.51 ns) and the band's register
tree last (3.88 ns). The band is the late side, not the engines, because its
register tree spans the whole 2.9 mm band in 13 to 14 levels.

Results
=======

Measured by ``flow/lzmf_top/clock_latency.tcl`` with one corner loaded a
session, func mode, placement parasitics and the 5% derates of the
constraints. An engine's flops count at its pin's arrival plus the view's
``min_clock_tree_path`` (early) and ``max_clock_tree_path`` (late) of the
rising edge: 1.147 and 1.321 ns slow, 0.548 and 0.638 ns fast. Skew credits
back the spread of the path two sinks share, as flat timing does. The stock
tree is R12's ``4_cts.odb``, which the same step reproduces exactly.

======================================  ==============  ==============
``clk``, ns                             R12 stock tree  own trunk
======================================  ==============  ==============
slow, insertion min to max              3.647 to 5.184  3.364 to 4.026
slow, spread                            1.536           0.661
slow, skew                              1.433           0.468
slow, engines' flops, min to max        3.684 to 4.388  3.489 to 3.916
fast, insertion min to max              2.056 to 3.049  1.749 to 2.251
fast, skew                              0.926           0.417
worst register clock pin slew, typical  0.599           0.107
hold buffers of the repair after it     454             265
setup after that repair                 -0.569          -0.092
clock buffers                           928 and 63      845, 11 own
                                        delay buffers   and 28 pads
======================================  ==============  ==============

Both the insertion limit of 5.1 ns and the skew limit of 0.7 ns are met on
this placement at both corners. The first trunk wire carries 0.242 pF, and
the first buffer sees 0.86 ns of slew at the slow corner (0.79 ns typical),
which the chip's clock driver must allow for. The one setup miss left after
the repair is on ``u_regs.u_ack_sync.q`` in both trees.

``runs/pictures/clock_tree_top.png`` shows the nets of ``clk`` as fly lines on
the own trunk, and ``runs/pictures/r12_top_clock_stock.png`` the stock tree,
both from ``flow/clock_picture.tcl`` at 2 um a pixel.

Not run or not met
==================

* Nothing after the tree step was run. Global and detailed routing, flat timing
  of the routed levels (``make flat-timing``) and the sign-off command's
  clock checks on this tree are still to come. The figures above rest on
  placement parasitics.
* The padding is computed from slow-corner late arrivals only. The fast corner
  was measured afterwards, not balanced.
* The last buffer step leaves the group middles 0.10 ns apart.
* The latches at the array centre sit behind 2.1 ns of delay cells, which a
  change of the engine view or of the band's tree moves again. The hook
  recomputes it on every run.
* The flow wiring is not part of this run: the top needs ``PRE_CTS_TCL =
  $(FLOW_DIR)/lzmf_top/clock_tree.tcl``, and the stamp of its tree step needs
  the hook among the top's back-end inputs.

Both the hook and ``clock_latency.tcl`` stop on an engine view without the
clock tree path (a copy of the slow view with ``min_clock_tree_path`` renamed,
given to the tree step as ``BLOCK_SLOW_LIBS`` and to the report as its view)::

    [ERROR FLW-0934] .../lzmf_engine_slow.lib: no min_clock_tree_path on clk
    Error: clock_latency.tcl, 42 build/badviews/lzmf_engine_slow.lib: no min_clock_tree_path on clk

Commands, from the repository with R12's top results copied into ``build/``::

    make -f $FLOW_HOME/Makefile NUM_CORES=2 LZMF_ROOT=$PWD DESIGN_CONFIG=$PWD/flow/lzmf_top/config.mk \
        WORK_HOME=build/flow/lzmf_top VIEWS=$PWD/build/flow/views TOP_VERILOG_FILES="..." \
        PRE_CTS_TCL=$PWD/flow/lzmf_top/clock_tree.tcl do-4_1_cts
    LATENCY_ODB=.../4_1_cts.odb LATENCY_CORNER=slow LATENCY_VIEWS=build/flow/views \
        openroad -no_splash -exit flow/lzmf_top/clock_latency.tcl
    PICTURE_ODB=.../4_1_cts.odb PICTURE_PNG=clock.png PICTURE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
        openroad -no_splash -exit flow/clock_picture.tcl
