=====================================================================
R43: the register port's handshake mended in a new top (not released)
=====================================================================

Why
===

Release 1.5's register port had two faults (design review G4 and G5). After
``rst_n`` in the third phase of a transfer, the ``clk`` side acknowledged the
still-high request again without an access, and that acknowledge could reach
``reg_ack`` after the requester had lowered ``reg_req``, where it answered the
requester's next request: the next write was never made, and a read returned
0. And a request that ``reg_rst_n`` cut off was still served for the two or
three ``clk`` cycles of its synchronizer, with whatever fields the requester's
reset had put on the port. The mend adds flops to the top, so the top is laid
out anew. The engine is untouched.

The mend
========

=================  ============================================================  ==========
item               change                                                        commit
=================  ============================================================  ==========
G4, G5             ``lzmf_regs``: the ``reg_clk`` side takes each request with   fa9ce00
                   ``reg_write``, ``reg_addr`` and ``reg_wdata[7:0]`` into
                   ``reg_clk`` flops, hands it to ``clk`` and sets ``reg_ack``
                   from the synchronized completion while ``reg_req`` is high;
                   ``ack_taken``, ``taken``, ``taken_late`` and the
                   acknowledge without an access are gone. ``lzmf_top``:
                   ``rst_n`` reaches ``reg_clk`` through ``u_core_seen_sync``
                   and a synchronizer instead of clearing ``reg_ack``
G5                 ``busy`` (``reg_clk``, no reset) keeps the fields from        b0a4189
                   loading between edges when ``reg_rst_n`` clears the
                   handshake
constraints        the register inputs reach only ``reg_clk`` flops, so they     b0a4189
                   get the port budget (18 ns of ``reg_clk``, 45% of the
                   ``clk`` period in the scan modes) with hold checked, in
                   place of the crossing bound and the hold exception
flow constraints   the register inputs on ``clk`` at 45% of its period, as the   9fb4737,
                   scan modes time them (see trial R42)                          10adb21
=================  ============================================================  ==========

The IDCODE version stays 6: the package that holds it is also compiled into
the engine, and changing it would rebuild a partition that this change does
not change.

Tests before and after
======================

The bench's new tests (commit 6503837) pass 17 of 17 on the mended RTL. With
813cb6d's RTL every run fails at the new latency check first (the acknowledge
now comes five edges after the request, three before)::

    run/test=reset_core: BENCH FAIL at 88602.310 ns: reg_ack seen 3 reg_clk edges after the
    request for write of address 10, expected 5 or 6
    run/test=reset_reg: BENCH FAIL at 442.310 ns: reg_ack still high after the reg_clk edge at
    which reg_req was low

To see each new test fail by its own checks, a scratch copy of the bench with
the latency checks turned off and each test started straight after power-on
was run on 813cb6d's RTL (the copy is not part of the project)::

    BENCH FAIL at 1282.310 ns: rst_n 2 ns into a hold of 1 reg_clk cycles after reg_ack, then a
    write of CTRL: register 01 reads 00000004, expected 0000000b under mask ffffffff
    BENCH FAIL at 1002.310 ns: rst_n 2 ns into a hold of 1 reg_clk cycles after reg_ack, then a
    read of CTRL: the read returned 00000000, CTRL holds 00000004
    BENCH FAIL at 562.310 ns: reg_ack rose at a reg_clk edge at which reg_req was low
    BENCH FAIL at 1802.310 ns: reg_rst_n 2.5 ns after a read of ID, with the fields moved to a
    write of 9 to CTRL: register 01 reads 00000009, expected 00000006 under mask ffffffff
    BENCH FAIL at 922.310 ns: reg_rst_n 16.0 ns after a read of ID, with the fields moved to a
    write of 9 to CTRL: register 01 reads 00000009, expected 00000006 under mask ffffffff

The first three are the input of G4 (a hold of one and of three ``reg_clk``
cycles after the acknowledge, and the next request a write of 11 or a read),
the last two G5 early and late in the transfer. With the mended RTL the sweep
of held writes gives ``10 requests served after it, 25 answered before it``,
and ``make rdc`` passes with 411 crossings, three of them allowed by new
entries with their reasons (``reg_rdata`` without a reset, the core reset's
synchronizer into ``reg_clk``, ``busy``).

Trial R42
=========

R42 built the top from synthesis to GDS at commit b0a4189 in a scratch clone,
with release 1.5's engine (8 threads, 15:08 to 16:32). Its repair stages
reported 22 endpoints at -11.334 ns, the field flops' ``D`` pins::

    final |  0 |  1 |  0 |  0 |  0 | +0.0% | -11.334 | -643.1 | -246.8 | 22 | u_regs.field_addr\[6\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

In the flow's SDC ``test_mode`` is free, so ``lzmf_test_clock_mux`` also
clocks the ``reg_clk`` flops with ``clk``, and the register inputs, now given
on ``reg_clk``, met those flops under the crossing bound. No mode has that
path. A sign-off run of R42's top with the logic and timing checks then failed
hold in the scan modes at the fast corner::

    fail hold/shift/fast_1p32V_m40C: -0.023822 ns (at least 0), reg_addr[4] to
    u_regs.field_addr[4]$_DFFE_PP_/D; 13 of 6585 endpoints miss, by 0.1734 ns in all
    fail hold/capture/fast_1p32V_m40C: -0.023822 ns (at least 0), reg_addr[4] to
    u_regs.field_addr[4]$_DFFE_PP_/D; 13 of 9615 endpoints miss, by 0.1734 ns in all

The scan modes time the register inputs on ``clk`` into the flops behind the
test clock mux, and the flow had never seen that path. The flow's SDC now
gives the inputs on ``clk`` at 45% of its period, as the scan modes do, and
cuts them from the ``reg_clk`` copies of their flops (commits 9fb4737 and
10adb21). Everything else in that run passed: crossings (13 entries),
structure, electrical, clocks, corners, parasitics, SDC, exceptions,
constrained, setup +0.185 ns; and in a second run size, equivalence with the
synthesized netlist and with the RTL, and the planted fault.

A top flow of commit e00dbbe, whose SDC cut the register inputs from ``clk``
altogether, was stopped during its detailed routing once the scan-mode hold
above was found, since that SDC hides the path; it printed no figures. R43a,
the first ``make release`` of 9fb4737, stopped at the top's clock tree stage,
because ``at_mean_arrival`` gives the ``reg_clk`` input delay a reference pin
once the tree exists, and the later input delay on ``clk`` may not replace
it::

    Error: cts.tcl, 90 reg_req already has an input delay with a reference pin, which OpenSTA
    can't replace or unset: leave the port out of the earlier set_input_delay

``ports.sdc`` now takes the flow's ``register_inputs_on_clk`` and gives the
inputs on ``clk`` in the first place (commit 10adb21).

Run R43
=======

R43 is ``make release`` in a clean clone of commit 10adb21 (16:45 to 19:03),
with a build folder seeded from release 1.5's (run R41): make took the
engine's stages as they were, since their inputs are unchanged, and built the
top from synthesis (16:45 to 18:05, 8 threads a stage). The router ended every
stage with 0 violations (``DRT-0199``).

R43's summary (``build/signoff.summary``, seconds) is
``runs/signoff/r43_summary.txt``. Every step passes but
``four-state-netlist``.

=====================================  ==============================  ==============================
figure                                 R41 (release 1.5)               R43
=====================================  ==============================  ==============================
engine setup, hold                     +0.104 ns, +0.046 ns            +0.104 ns, +0.046 ns
engine power                           32.88 mW                        32.85 mW
top setup, hold (sign-off)             +0.187 ns, +0.080 ns            +0.223 ns, +0.080 ns
block power (typical, workload)        145.26 mW                       145.46 mW
top cell area                          329,820 um2                     334,660 um2
top cells after synthesis              8,986                           9,121
flat skew, slow and fast               0.534 ns, 0.253 ns              0.445 ns, 0.249 ns
flat smallest hold, setup              +0.045 ns, +0.104 ns            +0.045 ns, +0.104 ns
``fault``: setup, hold (flat)          +3.835 ns, +0.210 ns            +3.725 ns, +0.239 ns
fast port window, earlier side         0.064 ns (``in1_data[31]``)     0.050 ns (``in1_data[19]``)
scan                                   30 chains of 389 or 390,        30 chains of 390 or 391,
                                       2,938 top scan flops            2,963 top scan flops
IDCODE                                 ``0x64C5A001``                  ``0x64C5A001``
=====================================  ==============================  ==============================

Both levels give SIGNOFF PASS with ``--record`` (engine 29 checks, top 31)
and ``--release`` (engine 30, top 32); the excerpts are
``runs/signoff/r43_*.txt``. The top's slack check passes in every mode and
corner, the scan modes' hold of the register inputs included, and its
crossings check passes with the 13 entries of ``signoff/lzmf_top.toml``. The
engine's layout is R41's, and its sign-off reads the same setup, hold, cell
area and wire length. Its power differs by 0.03 mW: the power check takes the
bench's workload activity, and the bench's register transfers now take five
``reg_clk`` edges (the cause was not examined further). Static drop at 1.25
times: engine 0.041% (VDD) and 0.053% (VSS), top 0.869% and 0.820%, summed to the worst engine pins 0.771% and 0.762%, against 2%.

Flat timing (``runs/flat/r43_watch.txt``) keeps release 1.2's margins: skew
0.445 ns at slow against the bar of 0.575 ns, and smallest hold +0.045 ns
against +0.028 ns. ``make floorplan-checks`` finds every pin of release 1.3
in place and ``fault`` the one added (Metal4, x = 1499.040 um), the engine at
52.6%, 30 chains of 390 or 391 flops with 29 lockup latches, and 12 unused
spare flops left off the chains. Acceptance shifts 30 chains of 11,703 flops
and 7 engine chains, runs the memory test of all 18 macros (all fail bits
clear), plays the SVF (4 compares, IDCODE ``64C5A001``) and sees every
planted break and fault. Four-state passes on the RTL.

The miss: four-state on the final netlists
==========================================

``make four-state-netlist`` fails::

    scan_out                      19794    18494      727       91.0 ns
    FOUR-STATE FAIL: 727 unknown samples

In ``func`` mode ``scan_out`` carries the last flop of each chain. Chains 12,
13 and 27 end on ``u_regs.reg_rdata[17]``, ``[1]`` and ``[12]``. Since commit
fa9ce00 no reset clears ``reg_rdata``, so that a read answered at the first or
second ``reg_clk`` edge after ``rst_n`` falls returns what its access read,
and these three outputs stay unknown from the first release until the first
register read loads them. Every other output of the check is known after
reset, and the RTL check passes because the RTL has no chains. The other
flops without a reset that the mend adds (the fields, ``busy`` and the three
synchronizers) do not end a chain in R43.

Mending it changes the top again and needs a new layout. Either ``reg_rdata``
takes ``rst_n`` again, and a read answered in those first two edges returns 0,
or the chains' outputs do not depend on flops that no reset clears. Neither
was done in this run. The miss stands in ``signoff/pending``, and R43 is not
released.

Pictures: ``runs/pictures/r43_top.png`` is R43's whole top with the spare
clusters (green), and ``runs/pictures/r43_top_band.png`` the band around the
register file at 0.5 um a pixel, x 1,200 to 1,800 um and y 1,780 um to the
north edge, with the nets of the register port's handshake and field flops,
``reg_req`` and ``reg_ack`` to their pins, and the ``fault`` flop's output in
red (``flow/spare_picture.tcl``).

Not run on R43: ``make power-breakdown``, ``make power-channels``, the
antenna probes and typical-corner flat timing. R43 is not a build from an
empty folder: the engine's stages were built in run R40d and taken by R41 and
R43 unchanged, from the same inputs as commit 10adb21's.
