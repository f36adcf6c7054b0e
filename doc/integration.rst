=================
Integration notes
=================

``lzmf_top`` is delivered as one hardened block with four ``lzmf_engine``
partitions and 18 SRAM macros inside. It sits between the DMA, which feeds its
byte streams from the west, and the flash write path, which takes its token
streams on the east. It has one core clock, two slow asynchronous clocks for
the register port and the TAP, and one supply pair. Behaviour at the ports
and the register map are in the Interface document.

Ports
=====

N is 0 or 1. Every data port is registered inside the block. Ports on ``clk``
and ``reg_clk`` are launched and sampled on the rising edge, except
``reg_rdata``, which leaves ``clk`` flops and is sampled only while ``reg_ack``
is high. ``tdo`` changes on
the falling edge of ``tck``, and the other TAP inputs are sampled on the rising
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 10 20

   * - interface
     - ports
     - die edge
     - clock
     - delay outside the block
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, south end
     - \-
     - \-
   * - input stream N
     - ``inN_data[31:0]`` and ``inN_valid`` in, ``inN_ready`` out
     - west, north end
     - ``clk``
     - 3.5 ns, and 3.5 ns on ``inN_ready``
   * - token stream N
     - ``tokN_data[31:0]``, ``tokN_valid``, ``tokN_commit`` and
       ``tokN_abort`` out, ``tokN_ready`` in
     - east, north end
     - ``clk``
     - 4.3 ns, and 4.3 ns on ``tokN_ready``
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - north
     - ``reg_clk``
     - 18 ns (45% of 40 ns)
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - north
     - ``tck``
     - 22.5 ns (45% of 50 ns)
   * - scan
     - ``scan_in[29:0]``, ``scan_out[29:0]``, ``scan_en``, ``test_mode``
     - north
     - ``clk``
     - 18 ns (45% of 40 ns)
   * - fault (release 1.4)
     - ``fault`` out
     - north, beside the register port
     - ``clk``
     - 45% of the period: 3.91 ns in ``func`` and ``bist``, 18 ns in
       ``shift`` and ``capture``
   * - supply
     - ``VDD``, ``VSS``
     - south, TopMetal2
     - \-
     - \-

The minimum delay outside the block is 0 ns on every input. Each port is
timed with an ``sg13g2_buf_4`` driving it and a 10 fF load, and the chip must
stay within that drive and load.

Fault output
------------

From release 1.4 the block tells the chip's safety manager of a fault on one
wire, ``fault``. It goes high one ``clk`` cycle after the block counts a
divergence or a parity error and stays high until ``rst_n`` (the
specification, section Fault output). ``reg_rst_n`` and ``trst_n`` do not
clear it.

``fault`` leaves a flop on ``clk`` and is timed like the stream outputs, from
the mean clock arrival L at the block's registers (section Port timing). The
safety manager can sample it with a register on the same ``clk`` at that
latency, or bring it into its own clock through a two-flop synchronizer. It
is sticky, so a synchronizer costs only its own latency. In ``shift`` and
``capture`` it carries a scan chain's value, so the safety manager must ignore
it while ``test_mode`` is high.

After ``fault`` rises, software reads ``CH0_DIVERGENCES``,
``CH1_DIVERGENCES`` and ``PARITY_ERRORS`` to find the channel or the engine
that reported it, and only then applies ``rst_n``, which clears the counters
as well as ``fault``.

The path can be tested end to end at start-up, through the register port:

1. Apply ``rst_n``, wait for the sweeps and check that ``fault`` is low.
2. Write ``INJECT_TOKEN`` (a channel, mode 1 and a bit) or ``INJECT_PARITY``
   (an engine and a memory), and send a block on that channel. The injected
   fault costs the block one replay, as a real one would. A parity injection
   shows only once the engine reads and checks the word that carries it (the
   specification, section Parity).
3. Check that ``fault`` is high and that the matching counter has counted.
4. Apply ``rst_n``. ``fault`` and the counters are cleared, and traffic can
   start.

A start-up memory test can run between steps 3 and 4, since it must be
followed by ``rst_n`` anyway. Note that a memory test raises ``fault`` by
itself, because it counts two divergences on each channel, so the safety
manager must ignore ``fault`` from the start of a memory test until the
``rst_n`` that follows it.

Clocks
======

===========  ===================================  ===============================================
clock        frequency                            source and relation
===========  ===================================  ===============================================
``clk``      115 MHz in ``func`` and ``bist``,    the chip's clock generator at the lower-left
             25 MHz in ``shift`` and ``capture``  corner, or the tester in scan modes
``reg_clk``  25 MHz                               asynchronous to ``clk`` and ``tck``
``tck``      20 MHz                               asynchronous to ``clk`` and ``reg_clk``
===========  ===================================  ===============================================

Every crossing between the three clocks is synchronized inside the block, so
the chip needs no phase relation between them. The memory test runs at speed,
so ``clk`` must be at 115 MHz while it runs.

Port timing
===========

The stream and token ports are timed from the mean arrival of ``clk`` at the
block's registers, not from the ``clk`` pin. The SDC gives the outside clock
that latency with the sign-off command's ``at_mean_arrival``, at each corner.
Counted from the pin, ``tok0_data`` would have 8.695 - 0.261 - 4.3 = 4.13 ns
for up to 5.1 ns of insertion, clock-to-output and the output buffer, which
cannot close.

This puts a requirement on the chip. The registers of the DMA and of the flash
write path that face these ports must receive ``clk`` a time L after it
reaches the ``clk`` pin of ``lzmf_top``, where L is that mean arrival. A later
outside clock (by d) takes d from the input setup slack and the output hold
slack, and an earlier one takes d from the input hold slack and the output
setup slack. The allowed window is therefore the smaller slack of each pair.

The table gives the figures of run R44 (release 1.6). They
come from ``make flat-timing`` on the final netlists of both levels in
``func`` mode, with the sign-off capacitance factor of each corner. The
typical corner was not run. The port registers are the flops that capture
``inN_data``, ``inN_valid`` and ``tokN_ready``, and those that launch
``inN_ready`` and the token outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -40 C
   * - L, mean arrival at the registers
     - 3.248 ns
     - 1.403 ns
   * - ``clk`` at the port registers, earliest to latest
     - 3.006 to 3.433 ns
     - 1.319 to 1.557 ns
   * - allowed later by
     - 0.210 ns (``in1_valid`` setup)
     - 0.154 ns (``tok1_data[16]`` hold)
   * - allowed earlier by
     - 0.518 ns (``tok0_ready`` hold)
     - 0.081 ns (``in1_data[23]`` hold)

The chip must therefore deliver ``clk`` to its registers at these ports
between 2.730 and 3.458 ns after our ``clk`` pin at the slow corner and
between 1.322 and 1.557 ns at the fast corner. The window at the fast corner
is 0.235 ns (release 1.5, run R41: 0.229 ns). Its earlier side, 0.081 ns, is set
by the hold of ``in1_data[23]`` into its port register (R41: 0.064 ns at
``in1_data[31]``), and why that side is narrow was not examined.

The insertion of ``clk`` from our pin to any register of the block, engines
included, is 2.942 to 3.523 ns at the slow corner and 1.280 to 1.557 ns at the
fast corner over every mode. The skew is 0.506 ns at slow and 0.245 ns at fast
in every mode (run R44, ``make flat-timing``; release 1.5's run R41 read 0.534
and 0.253 ns). The clock pin is on the west edge 60 um above the south-west
corner, on Metal3. The table above is what binds the chip's tree.

Resets
======

All three resets are active low and asserted asynchronously. ``rst_n`` and
``reg_rst_n`` are released synchronously inside the block, each in its own
domain. ``trst_n`` acts on the TAP directly, with ``tms`` held high across its
release. The chip may release them at any time.

=============  ==================  ============================================================
reset          minimum length      after release
=============  ==================  ============================================================
``rst_n``      4 ``clk`` cycles    the streams stay closed (``inN_ready`` low) while both
                                   engines of each channel sweep their memories, 512 cycles
``reg_rst_n``  2 ``reg_clk``       a request may be raised in the first ``reg_clk`` cycle,
               cycles              and the registers keep their values; ``reg_req`` is low
                                   while ``reg_rst_n`` is asserted, because the requester is
                                   reset with the port, and a request that it cuts off is
                                   served with its own fields or not at all
``trst_n``     2 ``tck`` cycles    the TAP is in Test-Logic-Reset with IDCODE selected, and a
                                   memory test under way runs on
=============  ==================  ============================================================

``rst_n`` abandons the blocks in progress without an end word, so the flash
path drops every word since the last commit, and the DMA sends those blocks
again from their first beat. ``rst_n`` must also be applied after a memory
test and before traffic, because the test overwrites every macro. In ``shift`` and ``capture`` the reset
synchronizers are bypassed by ``test_mode``, so the tester drives the resets
directly and must hold them released while it shifts.

Power
=====

``VDD`` and ``VSS`` enter through five TopMetal2 taps per rail on the south
edge, joined to the block's core ring. The tap positions are in the block's
LEF, and are those of release 1.3: each tap is 20 um long and 12 um deep, and
a ``VDD`` tap faces a ``VSS`` tap 2.0 um above it. Chip-level TopMetal2 that
lands on the taps must keep 5.0 um from the other rail's tap and bar wherever
it runs beside them over more than 50 um with a line over 5 um wide (the kit's
rule TM2.bR); the block's own bars are 10.5 um wide and 5 um apart. The supply is 1.20 V nominal, with 1.08 V and 1.32 V at the slow and fast
corners. In run R21 (release 1.2) the block draws 176.32 mW on the sustained
workload, from the sign-off power check at the typical corner with the bench's
activity (each engine 38.67 mW), and in run R38 (release 1.3) 146.35 mW (each
engine 32.93 mW; R31 145.63 and 32.95 mW), in run R41 (release 1.5)
145.26 mW (each engine 32.88 mW), and in run R44 (release 1.6) 145.38 mW
(each engine 32.85 mW). During the memory test release 1.2 draws
134 mW (the top's own cells 32.3 mW and 25.4 mW an engine, ``make ir-drop`` in
run R21); in R31 an engine draws 18.12 mW in the memory test and the top's own
cells 23.83 mW. Release 1.2's heavier of the two for each cell gives
193 mW, or 161 mA a rail at 1.20 V.

The block's static drop limit is 2% per rail at 1.25 times that current, from
the taps to every cell inside. In run R21 ``make ir-drop`` reads at most
1.06% on VDD and 1.00% on VSS at 1.25 times, at cells in the band, which is
the farthest part of the die from the south taps, and 0.94% and 0.89% at the
engines' cells, counting both levels. The top keeps within its 1.25% share and
each engine within its 0.75%. The chip's own drop up to the taps is not part of
it and must be budgeted by the chip.

Signals are routed up to TopMetal1 inside the block, and TopMetal2 carries its
power. Chip routing over the block is limited to what its LEF leaves free.

Views
=====

The Makefile builds every view from the checkout and the installed tools.

==============  ===========================================  ==============================================
view            levels                                       variants
==============  ===========================================  ==============================================
GDS             ``lzmf_top``, ``lzmf_engine``                one
LEF             ``lzmf_top``, ``lzmf_engine``                one
Liberty         ``lzmf_top``, ``lzmf_engine``                slow, typical and fast corners
netlist         ``lzmf_top``, ``lzmf_engine``                final, with scan
SPEF            ``lzmf_top``, ``lzmf_engine``                slow with maximum RC, typical, fast with
                                                             minimum RC
SDC             ``lzmf_top``, ``lzmf_engine``                ``func``, ``shift``, ``capture``, ``bist``
scan chains     ``lzmf_top``                                 30 chains, flops in shift order
==============  ===========================================  ==============================================

The engine's LEF is our own abstract, with TopMetal1 blocked only at its
straps, and its views are those used to build the top.

The SPEF files come from one OpenRCX extraction of the final database with the
flow's IHP SG13G2 rules. The slow and fast files scale every capacitance by
1.12 and 0.88, as the sign-off command does for its maximum and minimum RC
corners, and keep the extracted resistance, so the typical file is the
extraction itself.

Scan
====

Every flop but the TAP's and the spares (``spare_*``, 24 in each engine and
12 in the top, with tied clocks) is a scan flop, on 30 chains from
``scan_in[i]`` to ``scan_out[i]``. The flop that drives ``fault`` is an
ordinary scan flop. Each engine has
seven chains, each extended by a segment of top flops, and two chains hold top
flops alone. A lockup latch sits at every
crossing between an engine and the top and between the top's clock branches.
Every chain ends on a top flop with an asynchronous reset, so ``scan_out``
is known after reset in ``func`` mode. Patterns are shifted at 25 MHz.

========================  ====================================  =================================
mode                      settings                              clocks
========================  ====================================  =================================
``shift``                 ``test_mode`` = 1, ``scan_en`` = 1    ``clk`` 25 MHz from the tester
``capture``               ``test_mode`` = 1, ``scan_en`` = 0    ``clk`` 25 MHz from the tester
========================  ====================================  =================================

With ``test_mode`` high the ``reg_clk`` registers run on ``clk``, so ``reg_clk``
need not toggle. In runs R12, R14, R17, R18, R20 and R21 chains 0 to 8 hold 388 flops and chains 9 to 29
hold 387 (0.18% over the mean), and the scan shift simulation (``make acceptance``) measured exactly those
lengths through the final netlists. The longest chain is at most 5% over the
mean, and a pattern needs as many shift cycles as the longest chain has
flops.

Chain file
----------

``make views`` hands the chains over as ``lzmf_top_chains.txt``, and those of
one partition alone as ``lzmf_engine_chains.txt``. Both come from the placed
database (``make scan-chains``), and ``make scan-shift`` shifts through every
chain of the final netlists at the length that the file gives. Each chain
begins with a header line, for example::

    chain 9 scan_in[9] scan_out[9] 387

which gives the chain's index, its input and output ports and its length in
flops. The length is the number of shift cycles from ``scan_in`` to
``scan_out``. The elements follow in shift order, from ``scan_in`` on, one to
a line and indented by two spaces. Each is an instance of the final netlist,
with ``/`` between the levels of hierarchy and the name spelled as in the
netlist without its Verilog escape (``u_ch0_primary/u_mbist.address[5]$_SDFFE_PP0P_``).
A lockup latch is marked ``lockup`` after its name and adds no shift cycle. An
element marked ``inverted`` receives the complement of the bit before it (run
R14 has none). Lines that begin with ``#`` are comments.

Memory test
===========

The memory test runs March C- on all 18 macros at once at 115 MHz, started and
read through the TAP. The instruction register is 4 bits.

1. Hold ``trst_n`` low for at least two ``tck`` cycles, or clock ``tms`` high
   five times, to reach Test-Logic-Reset. IDCODE is selected (each
   release's value is in the Interface document, section Test access port).
2. Shift ``0010`` (MBIST_START) into the instruction register, then shift a 1
   into the data register. Update-DR starts the test.
3. Wait for the test. The engines run two passes of 5,120 ``clk`` cycles
   (ten accesses per word over 512 words), the second one for the history's
   port B, so the test ends about 10,250 cycles (89 us) after the start.
4. Shift ``0011`` (MBIST_STATUS) into the instruction register and shift out
   the 20-bit data register. A pass reads done (bit 0) high, running (bit 1)
   low and all 18 fail bits (bits 19:2) low.
5. Apply ``rst_n`` before traffic.

``make views`` writes this sequence as ``lzmf_top_mbist.svf`` in Serial Vector
Format, with the instruction codes taken from the TAP's RTL. It resets the TAP
through Test-Logic-Reset rather than ``trst_n``, compares IDCODE, starts the
test and then waits 2,100 ``tck`` cycles and at least 105 us, which is 12,000
``clk`` cycles at 115 MHz. The status read that follows must give done alone
(``0x00001``), and a fail bit shows as a mismatch in the tester's log. In runs
R12, R14, R17, R18, R20 and R21 the gate simulation of the final netlists saw done 10,464 ``clk``
cycles after the start. A chip with other TAPs on its chain sets the file's HIR, TIR,
HDR and TDR, which are 0 for the block alone.

=========  ===========================================================
fail bit   macro
=========  ===========================================================
0, 1       block buffers of channel 0 and channel 1
2 to 5     ``u_ch0_primary``: history, heads, link 0, link 1
6 to 9     ``u_ch0_checker``, same order
10 to 13   ``u_ch1_primary``, same order
14 to 17   ``u_ch1_checker``, same order
=========  ===========================================================

Fail bits count from bit 2 of the status register. A tester that cannot wait a
fixed time reads the status until done is high. Starting the test again while
it runs has no effect.

Metal-only changes
==================

Both levels carry spare cells for a logic fix after the base layers are made:
twelve clusters in each engine and six in the top's band (the floorplan
document, Spare cells). Each cluster has two NAND2, two NOR2, two inverters,
two buffers, a MUX2, an AO21, an XOR2 and two scan flops with reset, with its
inputs on its own tie cells and its outputs open. The cells are named
``spare_<site>_<role>`` (for example ``spare_tap_regs_inv_0``), so a change
list can find the nearest cluster by name and place. The gates and ties are
dont_touch, and the flops have their clocks tied, so they are on no chain and
no clock tree until a change uses them.

The IDCODE version (bits 31:28) comes from four pairs of tie cells beside the
TAP, ``u_revision.g_bit[N].u_high`` (``sg13g2_tiehi``) and ``u_low``
(``sg13g2_tielo``). Each bit's net is on one cell of its pair, and the other
cell's output is open. A metal-only revision moves the nets of the bits that
change to the other cell of their pair, so the version that a tester reads
tells the revisions apart without a new base layer. Each release's version is
in the Interface document, section Test access port.

A metal-only change is made on the routed top's final database as a flow
variant of its own. A short change list maps the new logic onto the nearest
spares and tie pairs, since no tool computes the patch. It clears dont_touch on
the cells it uses, reconnects them and sets dont_touch again inside an
incremental global route, removes the wires of every touched net, and routes
them again in detail. Antennas are repaired by layer hopping only, since a
diode is a base-layer cell. The report and GDS steps of the flow then run on
the variant, and sign-off runs with ``[frozen]`` from the release's final
database, keeping the base layers, pins, outline and ports. The change must
also pass equivalence against the changed RTL, resynthesised. The engine's
sources include the package that holds the IDCODE, so the engine is signed off
again on the changed sources, its layout unchanged.

The method was tried on copies of release 1.2, as runs T1 (on R20) and T2 (on
R21, the release run). The trial moved the IDCODE to version 3 and made
``INJECT_TOKEN`` bit 3 reset to 1, on spares and a tie pair, and its bench and
acceptance read ``0x34C5A001``. Its other figures are in section Release
history. The trial's database is not a release. Its patch applies to release
1.2's package only, so the trial and its make targets stay at release 1.2's
commit 09e7f5f.

Release 1.4 adds ``fault`` in this way on release 1.3's routed top (run
record R39): one spare cluster of the band, ``tap_regs``, gives the gates, the
port buffer and the flop, 67 nets are routed again, and no cell is added,
moved or removed. Because it adds a pin, ``[frozen]`` keeps only the base
layers and the outline, and ``make floorplan-checks`` shows every pin of 1.3 in
its place. A digest of release 1.3's routed top (``eco/base_digest.txt``, from
run R38's database) holds each instance's master, place and orientation, the
pins and every non-metal GDS layer. ``make eco-start`` compares the rebuilt
1.3 top with it and stops on any difference, so that the change is made on the
released base layers and not on whatever a rebuild gives.

Release 1.5 lays the top out anew with ``fault`` in its sources, at release
1.4's pin positions. The change of release 1.4, its digest and its make
targets (``flow/eco.mk``, which the Makefile no longer includes) stay in
``eco/`` and ``flow/`` as they were, and run at commit d894337.

Release history
===============

Each release builds from its own commit. The table gives each release's
sign-off run, and the runs of release 1.3 that were not released.

.. list-table::
   :header-rows: 1
   :widths: 12 12 6 12 58

   * - release
     - commit
     - run
     - IDCODE
     - sign-off
   * - 1.0
     - 3a535b4
     - R17
     - ``0x14C5A001``
     - SIGNOFF PASS at both levels; the own IR check missed (top 1.79% against
       1.25%)
   * - 1.1
     - d87075d
     - R18
     - ``0x14C5A001``
     - SIGNOFF PASS at both levels in ``--record`` and ``--release``, every own
       check passes
   * - 1.2
     - 09e7f5f
     - R21
     - ``0x24C5A001``
     - SIGNOFF PASS at both levels in ``--record`` (engine 29 checks, top 31),
       every own check passes, release 1.1's skew and hold margins kept (a
       first run, R20 at 7b6939d, read 0.664 ns of skew)
   * - 1.3, first run
     - 39d93ef
     - R26
     - ``0x44C5A001``
     - engine SIGNOFF PASS (29 checks); top SIGNOFF FAIL on ``electrical`` (6
       loads, 8 slews over); floorplan-checks, flat-timing and ir-drop fail;
       power 145.60 mW (goal 150) and 32.95 mW an engine (goal 33)
   * - 1.3, not released
     - 6475e5b
     - R29
     - ``0x44C5A001``
     - SIGNOFF PASS at both levels in ``--record`` (engine 29 checks, top 31);
       power 145.48 mW (goal 150) and 32.95 mW an engine (goal 33);
       floorplan-checks fails on the engine's utilisation (50.5%); flat hold
       +0.047 ns keeps 1.2's margin, flat skew 0.642 ns does not (1.2: 0.575
       ns)
   * - 1.3, not released
     - 711ee52
     - R31
     - ``0x44C5A001``
     - SIGNOFF PASS at both levels in ``--record`` (engine 29 checks, top 31);
       power 145.63 mW (goal 150) and 32.95 mW an engine (goal 33); flat skew
       0.478 ns and hold +0.034 ns keep 1.2's margins; floorplan-checks fails
       on the engine's utilisation (50.5%)
   * - 1.3, not released
     - 9404017
     - R32
     - ``0x44C5A001``
     - engines of 222 rows; engine SIGNOFF FAIL on ``slack`` alone (setup
       -0.032 ns; engine trial R32y at e109492: SIGNOFF PASS, +0.048 ns); top
       SIGNOFF FAIL on ``levels`` alone (30 checks pass, setup +0.210 ns, hold
       +0.080 ns); power 145.78 mW (goal 150) and 32.79 mW an engine (goal 33);
       floorplan-checks passes (engine 51.9%); flat hold +0.050 ns keeps 1.2's
       margin, flat skew 0.641 ns does not
   * - 1.3, not released
     - 83da211 (b6ef0ea)
     - R36
     - ``0x44C5A001``
     - first ``make release`` of 1.3; engine SIGNOFF FAIL on ``slack`` (setup
       -0.182 ns from ``rst_n``) and ``electrical`` (a slew of 0.803 ns at a
       history macro pin), both from its last round's ``sg13g2_buf_1`` buffers
       (engine trial R37e at dba40a7: every check passes, setup +0.104 ns, hold
       +0.046 ns); top SIGNOFF FAIL on ``levels`` alone (30 checks pass, setup
       +0.039 ns, hold +0.080 ns); power 146.36 mW (goal 150) and 32.90 mW an
       engine (goal 33); floorplan-checks passes (engine 52.4%); flat skew
       0.527 ns and hold +0.049 ns keep 1.2's margins
   * - 1.3
     - 33319ff (e3a408f)
     - R38
     - ``0x44C5A001``
     - SIGNOFF PASS at both levels in ``--record`` (engine 29 checks, top 31)
       and ``--release`` (engine 30, top 32), every own check passes; power
       146.35 mW (goal 150) and 32.93 mW an engine (goal 33); engine 52.6% in
       222 rows; engine setup +0.104 ns (bar +0.05 ns), hold +0.046 ns; flat
       skew 0.536 ns and hold +0.045 ns keep 1.2's margins
   * - 1.4
     - 8eba7e7
     - R39
     - ``0x54C5A001``
     - the fault output in metal on 1.3's routed top; SIGNOFF PASS at the
       engine and the changed top in ``--record`` (engine 29 checks, top 32)
       and ``--release`` (engine 30, top 33), every own check passes; cells
       added, removed and moved 0, 67 nets routed again; power 146.17 mW and
       32.88 mW an engine; flat skew 0.536 ns and hold +0.045 ns as 1.3
   * - 1.5
     - fed100a
     - R41
     - ``0x64C5A001``
     - a new layout of the top with three repairs of 1.4's RTL (design review
       G1 to G3) and ``fault`` in the sources, every pin at 1.4's position;
       SIGNOFF PASS at both levels in ``--record`` (engine 29 checks, top 31)
       and ``--release`` (engine 30, top 32), every own check passes;
       top setup +0.187 ns, hold +0.080 ns; power 145.26 mW and 32.88 mW an
       engine; flat skew 0.534 ns and hold +0.045 ns
   * - 1.6
     - ba4780f
     - R44
     - ``0x64C5A001``
     - the register port's handshake mended (design review G4, G5) and every
       top chain ending on a flop with an asynchronous reset (G6), in a new
       layout of the top, every pin at 1.4's position; both levels built from
       an empty folder, the engine equal to 1.5's; SIGNOFF PASS at both
       levels in ``--record`` (engine 29 checks, top 31) and ``--release``
       (engine 30, top 32), every own check passes; top setup +0.172 ns,
       hold +0.077 ns; power 145.38 mW and 32.85 mW an engine; flat skew
       0.506 ns and hold +0.045 ns
   * - 1.6 with antenna diodes, not released
     - 082ebe7
     - R46
     - ``0x64C5A001``
     - release 1.6's sources with a diode beside every SRAM and engine input
       pin and every gate an engine drives (``flow/eco_diodes.tcl``); SIGNOFF
       PASS at both levels in ``--record`` (engine 29 checks, top 31); the
       antenna check on the GDS passes at both levels (0 gates); engine setup +0.083 ns, hold
       +0.047 ns; top setup +0.322 ns, hold +0.060 ns; power 145.58 mW and
       32.87 mW an engine; flat skew 0.587 ns and hold +0.016 ns miss 1.2's
       margins (0.575 ns, +0.028 ns); ``--release`` passes at both levels
       (engine 30 checks, top 32), ``make release`` as one command not run
   * - 1.6 with antenna diodes and the ring mended, not released
     - 49de37a
     - R47
     - ``0x64C5A001``
     - R46's sources with the ring's TopMetal2 bars 10.5 um wide and 5 um
       apart (TM2.bR), the taps at release 1.3's boxes, and the own
       TopMetal2 deck in sign-off; built from an empty folder; SIGNOFF PASS at both
       levels in ``--record`` (engine 29 checks, top 31), the own deck's item
       passing; figures equal to R46's; ``--release`` not run
   * - 1.6 with the clock tree and hold paths kept, not released
     - 0044c80
     - R48
     - ``0x64C5A001``
     - R47's sources with the SRAM clock pins' diodes in the clock tree
       stage, the tree's cells locked from there on, diode stages that move
       no cell, and a last stage that keeps the hold stage's margin; built from
       an empty folder; engine SIGNOFF PASS in ``--record`` (29 checks, setup
       +0.156 ns, hold +0.047 ns, 32.88 mW) and antenna check 0 gates; the top
       not laid out to the end

Release 1.6 is made from commit ba4780f, run R44 (run record R44), ``make
release`` in a clean clone with an empty build folder. It mends release 1.5's
register port as the specification, section Registers, states it (the
acknowledge comes five ``reg_clk`` edges after the request, three in release
1.5), and its chains end as section Scan above states. The IDCODE version
stays 6, because the package that holds it is also compiled into the engine.
Run R43, a first layout of the mend, was not released (run record R43).

Release 1.5 is made from commit fed100a, run R41 (run record R41). The engine
is release 1.3's, figure for figure, and the top is laid out anew from the
repaired sources with release 1.4's pins.

Release 1.4 is made from commit 8eba7e7, run R39 (run record R39), on the
base layers of release 1.3: ``make release`` rebuilt 1.3 and found it equal to
R38's digest before the change.

Release 1.3 is released from commit e3a408f, run R38. R38 is ``make release``
in a clean clone of the release candidate 33319ff, which is commit e3a408f
with ``signoff/pending`` emptied (run record R38). It gives SIGNOFF PASS with
``--release`` at both levels (engine 30 checks, top 32) and every own check
passes. Release 1.3 lowers the power on the sustained workload at the typical
corner from 176.32 to 146.35 mW for the block and from 38.67 to 32.93 mW an
engine, at 115 MHz, with every bench run at its 1.2 cycle count and the
testbench locked. Its engine outline follows its cells: 222 rows
(1,472.16 x 846.72 um) instead of 226, filled to 52.6%, and a die of
3,065.76 x 2,173.50 um (1.41:1). Sign-off reads engine setup +0.104 ns and
hold +0.046 ns, top setup +0.192 ns and hold +0.080 ns. Flat timing keeps
release 1.2's margins: skew 0.536 ns at slow (bar 0.575 ns) and smallest hold
+0.045 ns (bar +0.028 ns). R38's final netlists are byte for byte those of
trials R37e and R37t, and so are the engine's routed and tree databases.

Run R36 (``make release`` of the earlier candidate 83da211, commit b6ef0ea,
run record R36) was release 1.3's first release run. It met the flat margins,
but its engine's sign-off failed on setup (-0.182 ns from ``rst_n``) and on a
slew of 0.803 ns at ``u_history.u_macro/A_BIST_WEN``, both through
``sg13g2_buf_1`` buffers of its last repair round. Commit dba40a7 keeps the
engine's rounds to ``sg13g2_buf_2`` and larger.

Run R32 (commit 9404017, run record R32) first built the 222-row outline:
utilisation 51.9%, engine setup -0.032 ns, flat skew 0.641 ns.

Run R31 (commit 711ee52), in release 1.2's outline of 226 rows, gave SIGNOFF
PASS at both levels (engine setup +0.012 ns, hold +0.031 ns, top +0.402 and
+0.043 ns), flat skew 0.478 ns and hold +0.034 ns, and 145.63 mW and 32.95 mW
an engine, but 50.5% of engine utilisation (run record R31).

Release 1.2, run R21 (run record R21, ``runs/signoff/r21_*``), gave SIGNOFF
PASS at both levels, the engine with 29 checks (setup +0.061 ns, hold
+0.022 ns) and the top with 31 (setup +0.448 ns, hold +0.040 ns), and every
own check passed. It adds spare clusters at both levels (twelve an engine, six
in the top) and takes the IDCODE version from tie pairs, so that a fault found
after the base layers are made can be mended in metal. The metal-only method
was tried on a copy of R21 (run T2): 0 cells added, removed or moved, 41 nets
routed again, ``[frozen]`` passes, and the trial configuration gave SIGNOFF
PASS with 32 checks (T2b, ``runs/signoff/t2b_lzmf_top_eco.txt``). Release
1.2's figures are in run record R21.

The RTL is frozen at commit bab0580. Two changes were made since, each with
its reason in its commit message. ``COMPARE_BYTES``, which no unit read, was
removed from the package (the synthesised engine is identical before and
after, and R14 was built after it), and for release 1.2 the TAP takes its
version bits from ``lzmf_revision``'s tie pairs (commit bb4d879), the hand-off
need of a metal-programmable revision. Release 1.3 changed the RTL for power
(commits df55e3f, e7eb029, d3ceae7 and 39d93ef, each with the breakdown's
figures as its reason): memory enables from flops, clock gates, held compare
windows and IDCODE version 4. Every bench run keeps its 1.2 cycle count.

Power by release
----------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - group (mW, typical corner, workload)
     - engine, 1.2 (R21, 09e7f5f)
     - engine, 1.3 (R38, e3a408f)
     - top's own cells, 1.2
     - top's own cells, 1.3
   * - macros
     - 17.133
     - 17.244
     - 0.370
     - 0.372
   * - clock network
     - 8.952
     - 5.287
     - 11.076
     - 8.004
   * - registers
     - 7.862
     - 5.934
     - 9.242
     - 5.423
   * - combinational logic
     - 4.726
     - 4.461
     - 0.939
     - 0.849
   * - total
     - 38.674
     - 32.926
     - 21.626
     - 14.647
   * - block, four engines and the top
     - \-
     - \-
     - 176.320
     - 146.351

The groups are sign-off's, split by ``make power-breakdown`` (run R22 on R21's
sign-off folders, 09e7f5f, and run R38's, e3a408f, in
``runs/power/r38_engine_breakdown.txt`` and
``runs/power/r38_top_breakdown.txt``). Channel 1's primary draws 31.21 mW on
its own activity against channel 0's 32.93 mW (``make power-channels`` on
R38's final netlists, e3a408f, ``runs/power/r38_channels.txt``), so the engine
figure is the heavier channel's.

Release 1.4 (run R39) draws 146.17 mW for the block and 32.88 mW for
``u_ch0_primary`` at sign-off. Its layouts draw as 1.3's, and the patched
bench's workload run ends with three more register reads, which moves the
engine's figure. ``make power-breakdown`` was not run on R39.

Release 1.5 (run R41) draws 145.26 mW for the block and 32.88 mW for
``u_ch0_primary`` at sign-off. Its engine is 1.3's, and its top is laid out
anew. ``make power-breakdown`` and ``make power-channels`` were not run on
R41.

Release 1.6 (run R44) draws 145.38 mW for the block and 32.85 mW for
``u_ch0_primary`` at sign-off, on release 1.5's engine layout, built again
from its sources, and a new top. Why the engine reads 0.03 mW below
release 1.5 on the same layout was not examined; the bench's register
transfers take longer since the register port's mend. ``make
power-breakdown`` and ``make power-channels`` were not run on R44.

Counted by access instead of the timer's weighing of the macros' ``when``
terms, an engine draws about 36.3 mW (1.2: 42.6 mW), because the write-only
ports of the heads and link macros have MEN and WEN on one net (run record
R26).

Open items
==========

Release 1.6 (run R44) is the latest release. The antenna check on the GDS
(``make antenna-check``), which counts the metal and gates inside the SRAM
macros and the engines and lets a driver or a diode protect a gate only from
the metal on which it joins the net, fails on its engine: two gates inside
``u_history``'s SRAM on the net of its ``B_ADDR[1]`` pin at a cumulative ratio
of 228.6 from Metal4 against the limit of 200 (up to 220 may stand; run R45a,
``runs/r45_antenna.rst``). Sign-off's antenna check and the kit's unedited
deck pass release 1.6.

The flow of the current commit mends that and is not released. The items
below state where it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - figure and what it means for integration
   * - antennas on the GDS
     - the current flow's engine (run R48) passes ``make antenna-check`` with
       no gate listed (``runs/antenna/r48_lzmf_engine.txt``); its top has not
       been checked. On the flow before it, run R47's top passed with no gate
       listed, engines and macros included (``runs/antenna/r47_*.txt``).
   * - top layout of the current flow
     - not finished: in run R48 the top's flow stopped at its first routed
       diode stage (four pairs of overlapping diodes, mended since), so the
       top's sign-off, flat timing and the checks of the top's layout have
       not been run on it (run record R48).
   * - flat skew and hold
     - on run R47's layout ``make flat-timing`` meets its limits (skew 0.7
       ns, hold 0) and misses the design review's margins: skew 0.587 ns at
       the slow corner (bar 0.575 ns) and a smallest hold of +0.016 ns at the
       fast corner in ``shift`` and ``capture`` (bar +0.028 ns), from
       ``scan_in[28]`` into ``u_regs.u_done_sync.stage``'s scan input. Release
       1.6 read 0.506 ns and +0.045 ns. ``make flat-timing`` now fails on the
       margins too. The current flow keeps the clock tree's cells and the
       hold-repaired paths in place after their stages (floorplan and
       clocking, sections Antenna diodes and Timing repair); its figures are
       not measured yet.
   * - TopMetal2 wide-line space (TM2.bR)
     - met: the ring's TopMetal2 bars are 5 um apart, and the own deck
       (``signoff/rules/tm2_wide_space.drc``) in the sign-off command's drc
       check marks nothing at either level in R47 and at the engine in R48.
       Chip TopMetal2 beside the block's taps and bars is the chip's to space
       (section Power).
   * - release
     - no ``signoff run --release`` or ``make release`` has been run on the
       current flow.
