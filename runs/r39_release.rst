===================================================
R39: release 1.4, the fault output in metal on 1.3
===================================================

Why
===

Release 1.3 reports divergences and parity errors only through the counters of
the register port. Release 1.4 gives the chip's safety manager a wire,
``fault``, made in metal only on release 1.3's routed top (specification,
section Fault output). Trial E1 made the change on run R38's own routed top
while the flow was written, and R39 is ``make release``, which rebuilds 1.3
from the unchanged scripts, checks the rebuild against R38's digest and makes
the change on it.

The change
==========

``eco/fault_changes.tcl`` finds every cell and net by query on the routed top.
The lines below are E1's log (``6_1_eco_metal.log``).

===============================  ============================================================
item                             found
===============================  ============================================================
events' counter loads            9 loads of the six event nets (both divergence flags, the four
                                 parity errors as the counters see them), centre
                                 (1531.7, 1896.9) um
cluster                          ``tap_regs``, 165.9 um from the centre (``ch0_compare``
                                 178.8 um, the other four 833 to 1282 um)
gates                            ``nor_0``, ``nor_1``, ``nand_0``, ``mux_0``, ``inv_0``,
                                 ``inv_1``, ``nand_1`` for the OR of the six events,
                                 ``andor_0`` for the hold term, ``buf_0`` at the port,
                                 ``flop_0`` for the register
scan link                        ``u_core_reset_sync.release_n`` to
                                 ``u_core_reset_sync.stage`` on chain 12, 108.4 um from the
                                 flop, both on ``clknet_leaf_12_clk_band_regs``
clock leaf                       7 sinks before (8 after, the fanout limit), 22 plain buffers
                                 from the ``clk`` port, no gate and no mux
reset                            ``net5145`` (4 loads), a leaf of the event registers' own
                                 reset tree (root ``_02484_``, the core reset after its
                                 synchronizer)
scan enable                      ``net6209`` (5 loads), a leaf of the ``scan_en`` tree
pin                              ``fault`` on Metal4 at x = 1499.04 um on the north edge,
                                 0.20 by 0.72 um on the 0.96 um grid of the north pins,
                                 between the TAP pins and ``reg_rst_n``
IDCODE                           bit 28 from ``u_revision.g_bit[0].u_low`` to ``u_high``
===============================  ============================================================

The nearest scan link lies on chain 12, which had 389 flops, so it grows to
390 and the longest chain stays 390. The plan expected a chain of 390 and a
longest chain of 391.

Trial E1 on R38's routed top
============================

E1 is ``make eco-top`` with ``ECO_START`` on R38's routed top (the release
1.3 database itself), in a copy made before commit b4c6dfd with that commit's
change list; its sign-off, flat timing and gate runs used the scripts and the
bench of b4c6dfd, 82d7502 and 8eba7e7, copied into it. The change and its
routing took about five minutes at 8 threads.

=============================  ==============================================================
step                           result
=============================  ==============================================================
eco-start                      R38's database matches ``eco/base_digest.txt`` (614 lines)
eco-top                        cells_added 0, removed 0, moved 0, nets_rerouted 67 (24 nets
                               changed by the list); detailed route 234, 138, 125, then 0
                               violations; 0 antenna violations, no repair needed
signoff (no ``--record``)      32 checks pass, ``record`` fails for want of a row
                               (``runs/signoff/e1_lzmf_top_eco.txt``): frozen, equiv, rtl,
                               levels, electrical, slack, DRC (2,530 s), LVS, antenna, goals
                               (cells_added 0, cells_moved 0, nets_rerouted 67); setup
                               +0.191 ns, hold +0.080 ns, 146.36 mW
bench and gatesim              the patched bench (8eba7e7): 17 of 17 on the RTL, 24 of 24 on
                               the synthesised and final netlists, the rounds with one
                               channel idle among them
signoff-engine (copy)          SIGNOFF PASS, 29 checks
floorplan-checks               every item passes; ``base_pins`` 296 of 296 in place, 1 new
                               (``fault`` Metal4 x 1499.040 um); 2,936 of 2,936 scan flops on
                               a chain, 11 spare flops left off; 30 chains, longest 390, mean
                               389.2, 0.21% over (``runs/signoff/e1_own_checks.txt``)
flat-timing                    every session passes (``runs/flat/e1_watch.txt``)
acceptance                     SCAN PASS, 30 chains, 11,676 flops, chain 12 390; MBIST PASS;
                               the SVF's IDCODE compare reads ``54C5A001``
views                          ``fault`` in the top's LEF, Liberty, netlist, SPEF and the SDC
                               of all four modes
four-state-netlist             FOUR-STATE PASS on E1's final netlist with the patched bench;
                               ``fault`` sampled 19,794 times, never unknown
=============================  ==============================================================

Release run R39
===============

R39 is ``make release`` in a clean clone of commit 8eba7e7, with its own
empty build folder, each flow step and sign-off at 8 threads and three steps
side by side (``SIGNOFF_JOBS`` 3), from 23:22 to 02:36 (194 minutes); ``make release`` ended with exit status 0. Its engine is
R38's byte for byte (final netlist and DEF) and so is its rebuilt 1.3 top
(final netlist), and its changed top is E1's byte for byte (final netlist and
DEF), so the change's figures above are R39's. Step results are in
``runs/signoff/r39_summary.txt``.

=============================  ======  =========================================================
step                           result  figures
=============================  ======  =========================================================
engine-final                   pass    3,073 s (R38 2,534 s, beside other runs this time)
top-final                      pass    4,814 s
eco-copy                       pass    the copy with ``eco/fault.patch``; resynthesis 8,945 cells
eco-top                        pass    265 s; ``eco-start``: the rebuilt top matches
                                       ``eco/base_digest.txt`` (614 lines); cells_added 0,
                                       removed 0, moved 0, nets_rerouted 67; 0 router and 0
                                       antenna violations
eco-signoff-engine             PASS    29 checks (``--record``); setup +0.104 ns, hold +0.046 ns,
                                       32.88 mW (R38 32.926 mW: the patched bench's workload run
                                       ends with three more counter reads)
eco-release-engine             PASS    30 checks with ``--release``
eco-signoff-top                PASS    32 checks (``--record``), 2,812 s: frozen, equiv, rtl,
                                       levels, gatesim 24 of 24, DRC (2,716 s), LVS, antenna,
                                       electrical, constrained, sdc; goals cells_added 0 and
                                       cells_moved 0, nets_rerouted 67; setup +0.191 ns, hold
                                       +0.080 ns, 146.17 mW
eco-release-top                PASS    33 checks with ``--release``, ``record`` among them (18 of
                                       18 figures within the record's bars), 672 s
eco-floorplan-checks           pass    engine 52.6%; top ``base_pins`` 296 of 296 in place, 1 new
                                       (``fault`` Metal4 x 1499.040 um); 2,936 of 2,936 scan flops
                                       on a chain, 11 spares left off; 30 chains, longest 390,
                                       0.21% over, 29 lockups
eco-flat-timing                pass    skew 0.536 ns slow, 0.246 ns fast; hold +0.045 ns; setup
                                       +0.104 ns; ``fault`` setup +3.682 ns, hold +0.288 ns
                                       (``runs/flat/r39_watch.txt``); port window as R38's (slow
                                       later 0.130, earlier 0.496 ns; fast 0.145, 0.085 ns)
eco-acceptance                 pass    SCAN PASS 30 chains, 11,676 flops, 908 shift cycles (chain
                                       12: 390); every planted break seen (chain 12 reads 389
                                       against 390); MBIST PASS within 10,464 cycles; the SVF's 4
                                       compares match, IDCODE ``54C5A001``
eco-four-state, -netlist       pass    RTL and final netlists, ``fault`` a control output
eco-ir-drop                    pass    engine 0.490 mV VDD, 0.642 mV VSS; changed top 10.854 mV
                                       VDD (0.905%), 10.020 mV VSS (0.835%); sums to the worst
                                       engine pins 0.774% and 0.765% (R38 10.862, 10.028 mV;
                                       0.775%, 0.766%)
eco-views                      pass    ``fault`` in the top's LEF, Liberty, netlist, SPEF and the
                                       SDC of all four modes (3.9127 ns max in func and bist,
                                       18 ns in shift and capture)
=============================  ======  =========================================================

Before and after
================

============================  =================  ==================
figure                        R38                E1 and R39
============================  =================  ==================
``fault`` setup slack         no ``fault``       +3.682 ns (func, slow); +4.140 ns (fast)
``fault`` hold slack          no ``fault``       +0.689 ns (func, slow); +0.288 ns (fast)
sign-off setup, hold (top)    +0.192, +0.080 ns  +0.191, +0.080 ns
flat setup, smallest hold     +0.104, +0.045 ns  +0.104, +0.045 ns
flat skew, slow and fast      0.536, 0.240 ns    0.536, 0.246 ns
fast insertion, latest sink   1.489 ns           1.496 ns (the fault flop)
leaf driver arrival, slow     3.019 to 3.337 ns  3.030 to 3.349 ns
leaf driver arrival, fast     1.345 to 1.487 ns  1.350 to 1.492 ns
nets rerouted                 \-                 67
chain 12                      389                390
block power                   146.35 mW          146.36 mW (E1), 146.17 mW (R39)
============================  =================  ==================

The leaf driver is ``clkbuf_leaf_12_clk_band_regs/X``; the new flop's clock pin
reads 3.034 to 3.354 ns at the slow corner and 1.353 to 1.496 ns at the fast
one. R38's figures come from ``make flat-timing FLAT_MODES=func`` on R38's
databases, whose skew and hold equal the R38 record.

Probes
======

- ``make eco-start-probe`` on R38's top moved ``_05610_`` (``sg13g2_nand2_1``)
  by one site; ``eco-start`` stopped on bucket 3a.
- ``make eco-clock-probe`` planned the change on the scan link
  ``u_ch0_buffer.beat_data[18]`` to ``beat_data[0]``; the change list stopped
  before any routing with FLW-0806, ``clknet_3_5__leaf_u_ch0_buffer.beat_clock``
  reaching ``u_ch0_buffer.u_beat_gate.u_cell`` (``sg13g2_slgcp_1``), not the
  ``clk`` port.
- ``make spare-probe`` on R38's databases: with a spare flop's Q wired to a
  load, chain_flops failed (engine 2,185 of 2,186, top 2,935 of 2,936); with Q
  open, it passed.
- ``base_pins`` failed on R38's top against a digest with ``reg_ack``'s box
  shifted by 0.96 um, without pin lines, and with no digest file.
- ``make flat-timing FLAT_WATCH=no_such_pin`` (func, fast, R38) failed with
  "watched no_such_pin is neither a pin nor a port".
- ``make antenna-probe-driver`` on E1's top GDS (a probe, not a sign-off item)
  lists the same 8 items as on R38's: the two gate polygons inside each
  engine's ``u_history`` at a summed ratio of 228.6 (``B_ADDR[1]``, run record
  R38, section Antenna probe). The 67 nets that the change routed again add
  none.

Left open and not run
=====================

- The nearest scan link is on a chain of 389 flops, so the stitched chain
  counts 390, not the 391 of the plan; the longest chain stays 390.
- ``flow/spares.tcl`` still says in its header that the chain checks skip the
  spares by their prefix. It is an input of 1.3's flow stages, whose hashes
  would change with it, so it stays as 1.3 built it; the checks themselves
  judge spares by use (``scripts/check_floorplan.tcl``).
- A memory test counts two divergences a channel by itself, so ``fault`` is
  high after every memory test until ``rst_n`` (specification, section Fault
  output; integration notes, section Fault output).
- From release 1.3, listed with R38's figures and unchanged by R39: the
  driver-aware antenna probe's two gates on ``B_ADDR[1]`` inside each
  engine's ``u_history`` (228.6, also on E1's changed top), the fast-corner
  port window's earlier side of 0.085 ns (``in1_data[29]``), and the
  staggers' clock power, 0.472 mW over R31's.
- Not run on R39: ``make power-breakdown``, ``make power-channels``, the
  strict-diode antenna probe, flat timing at the typical corner.

