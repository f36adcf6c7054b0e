=====================================================================
R12: flat timing in every mode, port latency, four-state on netlists
=====================================================================

These runs take the final databases, netlists and SPEF of run R12 as they
are (engine at bab0580, top at f91902f) and run the project's own checks on
them. The scripts are those of the commits named below.

Flat timing
===========

Until now ``make flat-timing`` timed ``func`` mode alone, on the flow's
nominal SPEF. Sign-off's parasitics carry the extracted capacitance times 1.12
at the slow corner and 0.88 at the fast one, with resistance unchanged, so the
flat figures were too kind at the slow corner. The check now copies each
level's SPEF with that capacitance unit and times every mode of the top's
sign-off configuration at both corners (commits 8d9fa83 and 0994ccb). A SPEF
whose unit is not the corner's factor is a miss.

OpenSTA 3.1 can hold the four modes in one session as scenes, and that
session reproduced the single-mode ``func`` figures exactly. We still run one
session for each mode and corner, two at a time, for two reasons. The SDC
helper that ``at_mean_arrival`` comes from refuses a second input delay with
a reference pin on a port, so the second mode's SDC stopped on ``in0_data``.
It also ranks the reference register against the mean of every scene loaded,
so the ``shift`` mode of a combined session took its reference from an engine
flop where a ``shift`` session of its own takes ``u_regs.reg_rdata[22]``. The
combined session was not faster either. In a probe that read the constraints
and reported the worst paths, it took 3 min 1 s for four modes, against 42 s
for one mode alone. The whole run now takes 3 min 49 s.

``func`` at the slow corner, before and after the capacitance factor:

======================  ================  ================
figure                  nominal SPEF      times 1.12
======================  ================  ================
setup WNS               -2.246 ns         -3.301 ns
hold WNS                -1.196 ns         -1.226 ns
``clk`` insertion       2.878 to 4.073    2.984 to 4.203
skew, engines and top   1.137 ns          1.157 ns
======================  ================  ================

Every mode and corner (limits: insertion 5.1 ns, skew 0.7 ns):

=======  ======  =========  =========  ===============  =========
mode     corner  setup      hold       insertion        skew
=======  ======  =========  =========  ===============  =========
func     slow    -3.301     -1.226     2.984 to 4.203   1.157
shift    slow    +0.451     +0.115     2.994 to 4.203   1.147
capture  slow    +0.451     +0.115     2.994 to 4.203   1.147
bist     slow    -5.879     -1.226     2.984 to 4.203   1.157
func     fast    +0.668     -0.203     1.390 to 1.937   0.523
shift    fast    +0.773     -0.049     1.390 to 1.937   0.523
capture  fast    +0.773     -0.049     1.390 to 1.937   0.523
bist     fast    +0.668     -0.203     1.390 to 1.937   0.523
=======  ======  =========  =========  ===============  =========

The worst paths are those that sign-off finds on the top:

.. code-block:: text

   setup   -3.301   u_ch0_compare.settle[2]$_DFF_PN0_/CLK -> u_ch0_stagger.checker_arrived[36]$_DFF_PN0_/D
   hold    -1.226   scan_lockup_28_1/GATE_N -> u_ch1_compare.tok_data[21]$_DFFE_PN0P_/SCD
   setup   -5.879   scan_en -> u_ch0_primary/u_lookahead.g_slot[1].u_gate.u_cell/SCE          (bist)
   hold    -0.049   u_ch1_buffer.beat_data[27]$_DFFE_PP_/CLK -> u_ch1_buffer.u_sram.u_macro/A_DIN[59]   (shift, fast)

Most figures equal those of the top's sign-off run to the picosecond: hold in
``func`` and ``bist`` at both corners and in ``shift`` and ``capture`` at the
fast corner, setup in ``shift`` and ``capture``, and ``func`` setup at the
fast and typical corners. Three differ. Flat ``func`` setup at the slow corner
is -3.301 ns against sign-off's -3.140 ns, ``bist`` setup is -5.879 ns against
-5.537 ns (slow) and +0.668 ns against +0.609 ns (fast), and ``shift`` and
``capture`` hold at the slow corner is +0.115 ns against -0.047 ns. Sign-off
extracts afresh with its own via resistances and times the engines through
their Liberty views, so paths that enter or leave an engine come out
differently. The skew misses only at the slow corner, and the top's own tree
gives most of it (1.065 ns).

In ``shift`` mode 2,048 flops receive no clock: the history parity flops of
all four engines. Their clock gate (``sg13g2_slgcp_1``) has GATE held at 0 by
the case analysis of ``test_mode`` and SCE at 1 from ``scan_en``. OpenSTA
evaluates GCLK as constant 0 from these inputs, although the cell passes the
clock when SCE is 1, so those chains' shift paths are not timed in this mode.
The check now counts a register that no clock reaches in ``shift`` mode as a
miss. In ``capture`` the same gates really are stopped, so there it is only
reported.

Port timing
===========

In ``func`` mode the check also reports the latency that chip integration
must match at the stream and token ports. The full table per corner is in
``build/flat_timing/port_timing.txt``. At the slow corner:

.. code-block:: text

   Port timing, slow corner: outside clock latency L = 3.463 ns (mean clk arrival at the registers)
   interface dir   regs   early    late    mean   setup at                hold at
   in1       in      45   3.227   3.700   3.509   0.886 in1_valid        0.474 in1_valid
   tok0      in      71   3.309   3.712   3.511   0.157 tok0_ready       0.935 tok0_ready
   outside clock may arrive later than L by 0.157 ns (input setup, output hold)
   outside clock may arrive earlier than L by 0.474 ns (input hold, output setup)

The typical corner was run once for the Integration notes with
``make flat-timing FLAT_CORNERS=typ FLAT_MODES=func`` (L 2.235 ns, window
+0.261 and -0.281 ns). The figures of all three corners are in the
Integration notes, section Port timing.

Four-state simulation of the final netlist
==========================================

``make four-state-netlist`` runs the bench of ``make four-state`` on the top's
final netlist with the engines' final netlists, the kit's cell models and the
bench's memory models (commit a07b8e0). The kit's flop and latch models have
no delay in Icarus, so each output gets 0.1 ns in a copy made at build time.
Without it, a short run (``+beats=64 +idle=20``) took 208 tokens on channel 0
instead of 364 and aborted three blocks instead of the one injected: flops
behind deeper branches of the clock tree took their neighbours' new values,
and the primary and checker diverged. The full run takes 7 min 52 s.

Every control output is known from the first sample on, and the traffic is
cycle for cycle that of the RTL run (5,785 and 3,100 tokens, the same counts
of high samples). The run still ends in ``FOUR-STATE FAIL`` on ``scan_out``:

.. code-block:: text

   in0_ready                     19794     6054        0
   tok0_valid                    19794     6599        0
   scan_out                      19794        0    19794       91.0 ns
   reg_ack                        4302       57        0
   FOUR-STATE FAIL: 19794 unknown samples

In the RTL ``scan_out`` is tied low, because the chains are stitched in the
flow. In the netlist each bit in ``func`` mode is the last flop of its chain.
16 of the 30 chains end on a data flop without reset (for example
``u_ch1_compare.g_entry[8].stored_word[0]``, an entry of the compare queue),
and these bits stay unknown through the whole run.
The bench counts ``scan_out`` with the control outputs, so the miss stands in
the pending list.

With ``FOUR_STATE_HOLD_OFF=rst_n`` the netlist run fails as it must: every
``clk`` control output is unknown from 91 ns to the end, no token is taken,
and the run ends in ``FOUR-STATE FAIL: 738897 unknown samples``.

Seen to fail
============

* ``make flat-timing FLAT_ENGINE_NETLIST=<the flow's 6_final.v> FLAT_MODES=func
  FLAT_CORNERS=slow``: 980 SPEF lines find no antenna diode, and the check
  fails on them and on 12 partially annotated drivers.
* A ``func`` session at the slow corner given the flow's unscaled SPEF fails
  on both files (``does not carry the slow capacitance unit 1.12 PF``), and
  its figures are those of the nominal column above.
* ``make four-state-netlist FOUR_STATE_HOLD_OFF=rst_n``, as above.

Not checked
===========

The typical corner is not part of ``make flat-timing``. The port table covers
``func`` mode only, which ``bist`` shares its port budgets with. The loop path
that the Verification plan names for flat timing has no report of its own
yet. The four-state run has not been repeated with other seeds.
