============================================================
R41: release 1.5, three repairs of the top in a new layout
============================================================

Why
===

Release 1.4 had three faults in the RTL of ``lzmf_top`` (design review G1 to
G3): the engines were restarted again at a stored block's commit, a register
write acknowledged before ``rst_n`` was made again after it, and ``reg_rst_n``
cleared the ``clk`` side of the register handshake at any point of the
``clk`` period, ahead of enables of registers that it does not reset. The
repairs add flops and change the handshake's resets, so they were laid out
anew rather than made in metal on 1.4's routed top. The new layout takes
``fault`` into the sources, keeps every pin where release 1.4 has it, and
reads IDCODE version 6.

The repairs
===========

=====  ==================================================================  ==========
item   change                                                              commit
=====  ==================================================================  ==========
G1     ``lzmf_replay``: no restart when the stored emission's              dbf86bb
       committing end word is taken; ``lzmf_regs``: injection mode
       3 also ends at a checker restart while its channel is in
       ``STORED``
G2     ``lzmf_regs``: ``ack_taken`` (``reg_clk``, no reset) samples        dbf86bb,
       ``reg_ack`` with the requester and holds it until                   9b24668
       ``reg_req`` falls; its synchronized copy and one more
       ``clk`` flop block a second access, and a request seen
       acknowledged before ``rst_n`` is acknowledged again without
       one
G3     ``lzmf_top``: ``u_reg_reset_sync`` and ``handshake_rst_n``          dbf86bb
       removed, so ``reg_rst_n`` clears no ``clk`` flop
=====  ==================================================================  ==========

The bench's new checks of G1 and G2 and ``make rdc`` for G3 fail on commit
40e8d69 (the sources before the repairs) and pass from the repairs on
(verification plan, section Runs, and Scripts of our own). ``make rdc`` on
40e8d69::

    FAIL  reg_rst_n clk u_regs.ack_core -> u_regs.cfg_depth
    FAIL  reg_rst_n clk u_regs.u_request_sync.q -> u_regs.inject_mode
    ...
    394 crossings, 12 failures
    RDC FAIL

and on the repaired sources, with the two entries for ``u_regs.ack_taken``
that ``scripts/rdc/allowed.toml`` gives with their reasons::

    384 crossings, 0 failures, all listed in build/rdc/crossings.txt
    RDC PASS

The bench on 40e8d69 with the new checks (``signoff run --only bench``)::

    BENCH FAIL at 802282.310 ns: channel 0, block after a stored commit, STATUS just after the
    commit: register 02 reads 00000010, expected 00000000
    BENCH FAIL at 380482.310 ns: INJECT_TOKEN acknowledged before rst_n, INJECT_TOKEN: register 10
    reads 0000007a, expected 00000000

On the repaired sources the bench passes 17 of 17, coverage reads 99.8% of
lines and 99.2% of branches, and the mutants check catches 29 of 30 and 20 of
20 in control (survivor 5 in ``lzmf_token_out``, as since release 1.3).

Trial R40d: the new layout on the development build
===================================================

R40d built both levels from the repaired sources in the development build
(engine from 08:31 to 09:20, top from 09:21 to 10:19, 8 threads a stage), with
the top pins placed from ``flow/lzmf_top/pin_positions.txt``. The engine is
release 1.3's and 1.4's engine figure for figure: its sign-off (without
``--record``) passes 30 checks, setup +0.104 ns, hold +0.046 ns, 32.88 mW.
The top's sign-off failed two checks besides the record, which a run without
``--record`` cannot match:

* ``crossings``: ``reg_req`` into ``u_regs.ack_taken`` (``reg_clk``) had no
  entry. The input is named as asynchronous for its synchronizer into ``clk``,
  so its path to a ``reg_clk`` flop counts as a crossing too. It is now an
  entry of scheme other with its reason (commit f42503b).
* ``electrical``, one pin in every mode and corner::

      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_ch1_replay.hold_clk/X 16 (at most 8)

  The tree builder left out the levels between the root of
  ``u_ch1_replay.hold_clk`` and its fourth level, whose branches were short,
  so the root drove all 16 fourth-level buffers. ``split_clock_fanout`` in
  ``flow/lzmf_top/clock_tree.tcl`` now shares out the loads of any tree buffer
  over 8 among new buffers along the loads' wider spread, before the groups
  are balanced (commit f42503b)::

      [INFO FLW-0925] clkbuf_0_u_ch1_replay.hold_clk: 16 loads split among 2 buffers.

Everything else passed on R40d's top: setup +0.435 ns, hold +0.058 ns,
145.26 mW, DRC (2,895 s), LVS, antennas, IR, gate-level simulation 24 of 24.
Its flat timing passed with skew 0.574 ns at slow against the bar of
0.575 ns, and ``make floorplan-checks`` with the digest found every pin of
release 1.3 in place and ``fault`` on Metal4 at x = 1499.040 um.

Trial R40e and run R40
======================

R40e took the top from synthesis to GDS again with commit f42503b's flow
inputs, in a scratch clone whose build held R40d's engine. The split took
effect at the tree, and no clock net has more than 8 loads after it.

R40 is ``make release`` in a clean clone of commit 6b78341, with the build
folder seeded from R40e's (engine and top stages of the same input hashes,
so no stage ran again). Its own checks passed: flat timing (skew 0.534 ns at
slow and 0.253 ns at fast, smallest hold +0.045 ns, setup +0.104 ns),
floorplan checks, acceptance, four-state on RTL and netlists, views. The
engine's sign-off with ``--record`` passed 29 checks. The top's sign-off
failed ``electrical`` on one pin, and the run was stopped before its DRC::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire6936/X 300.2 fF (at most 300)

The top's last repair stage (``flow/eco_resize.tcl``) timed its extraction as
it was, so a net between 268 and 300 fF passed there and failed at sign-off's
1.12 times the extracted capacitance. The stage now reads a copy of its
extraction with ``C_UNIT`` 1.12 (commit 840d4d6)::

    [INFO FLW-0955] max_capacitance violators: 3, as the timer counts.
    [INFO FLW-0953] wire6933/X: wire6933 sg13g2_buf_1 to sg13g2_buf_2.
    [INFO FLW-0953] wire6936/X: wire6936 sg13g2_buf_1 to sg13g2_buf_2.
    [INFO FLW-0953] wire6938/X: wire6938 sg13g2_buf_1 to sg13g2_buf_2.
    [INFO FLW-0954] 3 cells resized or buffered (0 buffers), 6 nets routed again.

R40e's database is R40's, and neither printed sign-off figures (R40's top run
was stopped after its electrical failure), so their rows in ``runs/runs.rst``
carry the router's count alone. The router ended every stage of R40d, R40e and
R41 with 0 violations (``DRT-0199``).

Run R41
=======

R41 is ``make release`` in a clean clone of commit fed100a, with R40's build
folder, so that make ran again only what commit 840d4d6 changed: the top's
last repair stage, its GDS and the chains, then every sign-off step and own
check. Stages and the runs that built them:

==========================================  ==========================================
stages                                      built in
==========================================  ==========================================
engine, synthesis to GDS and views          R40d (its synthesis again at 09:21 with
                                            IDCODE version 6, netlist unchanged)
top, synthesis to the hold stage            R40e
top, last repair stage, GDS, chains         R41
==========================================  ==========================================

R41's summary (``build/signoff.summary``, seconds)::

    engine-final pass 1 s
    engine-abstract pass 0 s
    top-final pass 1 s
    scan-chains pass 2 s
    floorplan-checks pass 8 s
    four-state pass 21 s
    acceptance pass 368 s
    flat-timing pass 386 s
    views pass 179 s
    four-state-netlist pass 589 s
    signoff-engine pass 1254 s
    release-engine pass 556 s
    signoff-top pass 3056 s
    release-top pass 690 s
    ir-drop pass 714 s

=====================================  ==========================  ==========================
figure                                 R39 (release 1.4)           R41 (release 1.5)
=====================================  ==========================  ==========================
engine setup, hold                     +0.104 ns, +0.046 ns        +0.104 ns, +0.046 ns
engine power                           32.88 mW                    32.88 mW
top setup, hold (sign-off)             +0.191 ns, +0.080 ns        +0.187 ns, +0.080 ns
block power (typical, workload)        146.17 mW                   145.26 mW
top cell area                          332,469 um2                 329,820 um2
flat skew, slow and fast               0.536 ns, 0.246 ns          0.534 ns, 0.253 ns
flat smallest hold, setup              +0.045 ns, +0.104 ns        +0.045 ns, +0.104 ns
``fault``: setup, hold (flat)          +3.682 ns, +0.288 ns        +3.835 ns, +0.210 ns
fast port window, earlier side         0.085 ns                    0.064 ns (``in1_data[31]``)
scan                                   30 chains of 389 or 390     30 chains of 389 or 390,
                                                                   2,938 top scan flops
IDCODE                                 ``0x54C5A001``              ``0x64C5A001``
=====================================  ==========================  ==========================

Flat timing (``runs/flat/r41_watch.txt``) keeps release 1.2's margins: skew
0.534 ns at slow against the bar of 0.575 ns, and smallest hold +0.045 ns
against +0.028 ns. ``make floorplan-checks`` finds every pin of release 1.3
in place and ``fault`` the one added (Metal4, x = 1499.040 um), the engine at
52.6%, 30 chains of 389 or 390 flops with 29 lockup latches, and 12 unused
spare flops left off the chains. Acceptance shifts 30 chains of 11,678 flops
and 7 engine chains, runs the memory test of all 18 macros (all fail bits
clear), plays the SVF (4 compares, IDCODE ``64C5A001``) and sees every
planted break and fault. Four-state passes on the RTL and the final
netlists, with ``fault`` among the control outputs.

Both levels give SIGNOFF PASS with ``--record`` (engine 29 checks, top 31)
and ``--release`` (engine 30, top 32); the excerpts are
``runs/signoff/r41_*.txt``. Static drop at 1.25 times: engine 0.041% (VDD)
and 0.054% (VSS), top 0.873% and 0.825%, summed to the worst engine pins
0.769% and 0.760%, against 2%.

Open, found on reading the change again: ``reg_req`` now also reaches
``u_regs.ack_taken`` on ``reg_clk``, and ``ports.sdc``'s existing
``set_false_path -hold -from`` the register inputs covers that path inside one
clock. Only the reason in the crossing entry argues it safe (a capture one edge
early clears the flop a cycle sooner); no proof or bench assertion covers it
yet. Giving ``reg_req`` a ``reg_clk`` input budget for that path changes the
top's constraints and needs a new top run.

Not run on R41: ``make power-breakdown``, ``make power-channels``, the
antenna probes (``make antenna-probe``, ``make antenna-probe-driver``) and
typical-corner flat timing. R41 is not a build from an empty folder: each
stage was built from scratch once, in the run that the table above names,
from the same inputs as commit fed100a's.
