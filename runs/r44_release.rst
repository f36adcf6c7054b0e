=====================================================================
R44: every chain ends on a flop that a reset clears (release 1.6)
=====================================================================

Why
===

Run R43 laid out the mended register port (design review G4 and G5) and
gave SIGNOFF PASS with ``--release`` at both levels, but the four-state check
on its final netlists failed::

    scan_out                      19794    18494      727       91.0 ns
    FOUR-STATE FAIL: 727 unknown samples

In ``func`` mode ``scan_out`` shows the last flop of each chain, and chains
12, 13 and 27 of R43 ended on ``u_regs.reg_rdata[17]``, ``[1]`` and ``[12]``.
The stitch (``flow/scan_stitch.tcl``) was meant to end every top chain on a
flop with a reset (``SCAN_END_RESET = 1`` in ``flow/lzmf_top/config.mk``),
but it took a flop's reset from the cell name that synthesis gave it, and it
counted a synchronous reset (``$_SDFF*_``) as one. ``reg_rdata`` is
``$_SDFFCE_PP0P_``: its synchronous reset is the ``0`` that a write access
loads, and nothing clears it while the resets are asserted. R43 had four
chains that ended on such flops::

    12 -> u_regs.reg_rdata\[17\]$_SDFFCE_PP0P_
    13 -> u_regs.reg_rdata\[1\]$_SDFFCE_PP0P_
    26 -> u_mbist_ctrl.u_buffer_mbist.fail\[0\]$_SDFFE_PP0P_
    27 -> u_regs.reg_rdata\[12\]$_SDFFCE_PP0P_

Chain 26's output read known in the check, although no reset clears that
flop either; why it was known was not examined.

The mend
========

Commit ba4780f. ``scan_stitch::has_reset`` counts only flops built with an
asynchronous reset (``$_DFF_[NP][NP][01]_`` and ``$_DFFE_[NP][NP][01][NP]_``),
so a chain of the top ends on one of those wherever one can be found in its
own run or taken from another run of its group. Once the chains are chosen,
the stitch stops (``FLW-0916``, ``FLW-0917``) if a chain that ends on a top
``scan_out`` port has no top flop or ends on a flop that no reset clears, so
no layout can leave a port to a flop without a reset. The rule applies to all
30 chains, not to the three that R43 shows, and the fields, ``busy`` and the
synchronizers without a reset that the register port's mend added can no more
end a chain than ``reg_rdata``. The RTL, the constraints and the bench are
commit 10adb21's (run R43). The engine's stitch does not take the rule
(``SCAN_END_RESET`` is not set for it), so its stages were built again only
because the script is one of their inputs.

Before the layout, the new stitch was run by itself in OpenROAD on R43's
database ahead of global placement (``3_2_place_iop.odb``, whose cells stand
where the placement without the pins left them) with the top's settings.
It ended all 30 chains on flops with an asynchronous reset (chain 12 on
``u_ch0_replay.hold_valid``, 13 on ``u_ch0_replay.store_phase[1]``, 27 on
``u_ch0_buffer.in_ready``). A scratch copy of the script, outside the
project, in which the ends were chosen without regard to a reset (the two
places that prefer a reset turned off, the new check untouched), stopped on
the same database::

    [ERROR FLW-0917] scan: chain 3 ends on u_ch1_buffer.low_beat\[9\]$_DFF_P_, which no reset clears

The four-state check itself is unchanged: it fails on R43's final netlists
(above) and passes on R44's (below).

Run R44
=======

R44 is ``make release`` in a clean clone of commit ba4780f with an empty build
folder (20:14 to 23:02, 8 threads a stage): every stage of both levels
was built from the committed files. The engine came out as R43's (release
1.5's) layout: its synthesized netlist, its placed, clock-tree and routed
databases, its final database, DEF and netlist are equal to R43's byte for
byte, its SPEF differs only in the date line, and ``strmcmp`` finds its GDS
equal to R43's (the same command reports R43's top as different from it).
The top was built from synthesis (20:59 to 22:06). The router ended every
stage with 0 violations (``DRT-0199``), and the antenna checks found none.

R44's summary (``build/signoff.summary``, seconds) is
``runs/signoff/r44_summary.txt``, with the last flop of every top chain.
Every step passes.

=====================================  ==============================  ==============================
figure                                 R43 (not released)              R44 (release 1.6)
=====================================  ==============================  ==============================
engine setup, hold                     +0.104 ns, +0.046 ns            +0.104 ns, +0.046 ns
engine power                           32.85 mW                        32.85 mW
top setup, hold (sign-off)             +0.223 ns, +0.080 ns            +0.172 ns, +0.077 ns
block power (typical, workload)        145.46 mW                       145.38 mW
top cell area                          334,660 um2                     334,200 um2
top cells after synthesis              9,121                           9,121
flat skew, slow and fast               0.445 ns, 0.249 ns              0.506 ns, 0.245 ns
flat smallest hold, setup              +0.045 ns, +0.104 ns            +0.045 ns, +0.104 ns
``fault``: setup, hold (flat)          +3.725 ns, +0.239 ns            +3.759 ns, +0.223 ns
fast port window, earlier side         0.050 ns (``in1_data[19]``)     0.081 ns (``in1_data[23]``)
slow port window, later side           0.434 ns (``tok1_data[16]``)    0.210 ns (``in1_valid``)
scan                                   30 chains of 390 or 391,        30 chains of 390 or 391,
                                       2,963 top scan flops            2,963 top scan flops
chain ends with no asynchronous reset  4 (12, 13, 26, 27)              0
four-state, final netlists             727 unknown samples             0 unknown samples
IDCODE                                 ``0x64C5A001``                  ``0x64C5A001``
=====================================  ==============================  ==============================

Both levels give SIGNOFF PASS with ``--record`` (engine 29 checks, top 31)
and ``--release`` (engine 30, top 32); the excerpts are
``runs/signoff/r44_*.txt``. The top's slack check passes in every mode and
corner, the scan modes' hold of the register inputs included, and its
crossings check passes with the 13 entries of ``signoff/lzmf_top.toml``. The
engine's sign-off reads R43's figures to the last digit. Static drop at 1.25
times: engine 0.041% (VDD) and 0.053% (VSS), top 0.856% and 0.822%, summed to
the worst engine pins 0.770% and 0.761%, against 2%.

The top's setup slack is 0.051 ns below R43's and its slow-corner port window
is narrower on the later side (``in1_valid`` setup, 0.210 ns): the new stitch
changes the chains' wiring from the global placement on, and the flow's
repair took a different course from there. Neither figure was examined
further; both are within their bars.

Flat timing (``runs/flat/r44_watch.txt``) keeps release 1.2's margins: skew
0.506 ns at slow against the bar of 0.575 ns, and smallest hold +0.045 ns
against +0.028 ns. ``make floorplan-checks`` finds every pin of release 1.3
in place and ``fault`` the one added (Metal4, x = 1499.040 um), the engine at
52.6%, 30 chains of 390 or 391 flops with 29 lockup latches, and 12 unused
spare flops left off the chains. Acceptance shifts 30 chains of 11,703 flops
and 7 engine chains, runs the memory test of all 18 macros (all fail bits
clear), plays the SVF (4 compares, IDCODE ``64C5A001``) and sees every
planted break and fault.

Four-state passes on the RTL and, with 0 unknown samples of any output, on
the final netlists::

    scan_out                      19794    18701        0
    FOUR-STATE PASS

The last flops of chains 12, 13 and 27 are now ``u_regs.parity_count[1]``,
``u_regs.done`` and ``u_regs.g_kind[2].g_channel[1].count[10]``, each with
an asynchronous reset, and so is the last flop of every other chain.

Pictures
========

``runs/pictures/r44_top.png`` is the whole top (``flow/spare_picture.tcl``,
``PICTURE_RESOLUTION=3.74``), with the spare clusters and the revision tie
pairs. ``runs/pictures/r44_top_band.png`` is the band from x = 400 um to the
east edge and y = 1,780 um to the north edge at 1 um a pixel
(``PICTURE_AREA="400 1780 3066 2173.5"``, ``PICTURE_LAYERS=""``), with the
output nets of the 30 chains' last flops in red (``PICTURE_NETS``, the
``Q`` nets of the last instance of each chain in
``build/flow/lzmf_top/chains.txt``).

Release
=======

Release 1.6 is made from commit ba4780f, run R44. The commits after it
change only documents, run records, ``runs/signoff.csv`` (written by this
run's ``--record``) and ``signoff/pending``, whose one row, this four-state
miss, is removed because it no longer fails.

Not run on R44: ``make power-breakdown``, ``make power-channels``, the
antenna probes, ``make spare-probe`` and typical-corner flat timing.
