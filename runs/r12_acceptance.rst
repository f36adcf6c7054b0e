=====================================================
R12: hand-off views and acceptance on final netlists
=====================================================

We built the hand-off views and ran the acceptance simulations on the final
databases and netlists of run R12. The top's came from commit f91902f and the
engine's from commit bab0580. The scripts were those of ``make views`` and
``make acceptance`` as first committed (f768e29), with OpenROAD 26Q2, OpenSTA
3.1.0 and Verilator 5.046.

Views
=====

``make views`` wrote 31 files into ``build/handoff`` in 2 minutes 28 seconds,
with their sizes and SHA-256 sums in its ``MANIFEST``. The engine's LEF and its
three Liberty files are the files that the top was built with, copied byte for
byte.

We checked the views against sign-off once by hand in OpenSTA. This check is no
make target. The handed-off top netlist was linked with the engine's slow
Liberty and read with the top's slow SPEF and ``func`` SDC. It gave the same
setup slack as the R12 sign-off run (WNS -3.14 ns, TNS -8.47 ns). The engine's
netlist, slow SPEF and ``func`` SDC gave WNS -0.18 ns against sign-off's
-0.178 ns. The engine's typical SPEF is the same as sign-off's own typical
extraction in every line but the date, and its slow and fast files scale every
capacitance by exactly 1.12 and 0.88. The top's LEF reads into OpenROAD with
its 288 pins.

Acceptance
==========

``make acceptance`` took 6 minutes from an empty ``build/gate``, most of it
for the five Verilator builds, and ended with exit status 0.

=======================  ==========================================================================
target                   result
=======================  ==========================================================================
``scan-shift``           ``SCAN PASS: 7 chains, 2171 flops, longest 311, mean 310.1, 750 shift
                         cycles`` (engine alone), ``SCAN PASS: 30 chains, 11619 flops, longest 388,
                         mean 387.3, 904 shift cycles`` (top with four engines)
``mbist-gate``           ``MBIST PASS: done, all 18 fail bits clear``, done 10,464 ``clk`` cycles
                         after the start
``mbist-svf``            ``MBIST PASS: build/gate/pass/lzmf_top_mbist.svf played, all 4 compares
                         matched``
``scan-breaks``          ``SCAN BREAKS SEEN: 7 chains broken and each seen short`` (engine alone),
                         ``30 chains broken`` (top), ``28 chains broken and each seen short, 2
                         intact chains at full length`` (top over four broken engines)
``mbist-faults``         six runs, each with exactly its planted fail bits: ``15555``, ``26666``,
                         ``07878``, ``07f80``, ``38000`` and ``04444``
=======================  ==========================================================================

``scan-breaks`` plants one break in every chain of a netlist. A flop in the
middle of the chain takes its scan input from the flop two places before it,
so the chain is one flop short. The engine netlist with all seven chains
broken is shifted alone and then under the intact top. There the four engines
share the broken module, so each of the 28 top chains that passes an engine
holds one break. The top netlist with all 30 chains broken is shifted over
intact engines. The three runs fail as they must, and the judging script
requires every broken chain to measure one flop short and every other chain
its full length.

``mbist-faults`` plants stuck read bits through the memory models' ``+fault``
option and gives the bench the fail bits that must set. In runs 0 to 4 a macro
has a port A fault when bit ``run`` of its fail-bit index plus one is set, so
each of the 18 macros sets its bit in its own set of runs. Run 5 faults port B
of all 16 engine macros. March C- reads port B only on the history macros, so
exactly the four history bits (``04444``) must set. Every run also checks that
each planted fault found its macro (``9 of 9 faults planted`` and so on).

Seen to fail
============

* With ``GATE_FAULT=1`` the benches run on the broken netlists and the faults
  of run 0, and each fails. ``make scan-shift GATE_FAULT=1`` stops on its
  first run with ``SCAN FAIL: 7 errors over 7 chains``, ``make mbist-gate
  GATE_FAULT=1`` reads fail bits ``15555`` against ``00000``, and ``make
  mbist-svf GATE_FAULT=1`` reads ``00055555`` where the SVF expects
  ``00000001``.
* The judging script of ``scan-breaks``, given the intact top's shift log and
  the top's planted breaks, finds all 30 chains at full length where it
  expects one flop fewer, and exits 1.
* The memory bench run directly with a port B fault on a link macro and that macro's fail
  bit expected (``+fault=ch0_primary.link1:b:4:1:0 +expect_fail=00020``)
  reads ``00000`` and fails.
* ``make views`` with a missing top database stops before it writes anything.

Not covered
===========

The cells of the simulations have no delays, so these runs check the netlists'
function and the chain order, not timing. Shift and memory test timing is
sign-off's (``shift`` and ``bist`` modes). The chain files come from the placed
databases (``make scan-chains``), and the shift runs show that the final
netlists agree with them. ``make acceptance`` reads the flow's netlists. The
handed-off ones add the antenna diodes, and ``scan-shift``, ``mbist-gate`` and
``mbist-svf`` passed on them too, with the same lines, when given as
``ENGINE_NETLIST`` and ``TOP_NETLIST``. ``scan-breaks`` and ``mbist-faults``
were not run on them. The SVF was played
only in this bench, at 115 MHz and a 20 MHz ``tck``, with ``trst_n`` released
before it starts. The handed-off SDC files are written by ``write_sdc``, so
they carry the constraints but not the comments and reasons of the
constraint files.
