=================
Verification plan
=================

The reference model computes the tokens of every block from the
specification, and the top-level testbench holds the RTL and the netlists to
those tokens bit for bit. The commit, abort and replay rules are the part most
likely to be wrong in ways that a few simulations miss, so they are also
model-checked in Murphi. Sign-off is the ``signoff`` command at each level, and
a few scripts of ours cover the targets that it does not measure.

Results go into the run table in ``runs/`` and into the status column of the
Design review.

Reference model
===============

``model/lzmf_model.py`` follows the specification's Compression and Token
format sections. It compresses a 4096-byte block at a given walk depth,
decompresses a token list, builds the stored form of a block and gives a cycle
estimate for one engine.

==================================================  ==========================================================
command                                             result
==================================================  ==========================================================
``python3 model/lzmf_model.py --self-test``         round trip and directed checks, non-zero exit on any miss
``python3 model/lzmf_model.py --workload``          ``cycles_per_byte`` on the workload case at
                                                    ``COMPARE_BYTES`` = 4, with 3 and 2 for comparison
==================================================  ==========================================================

The cycle figure is an estimate built from the pipeline in the specification.
The testbench's workload run measures the real one, and we compare the two.

``tests/cases/make_cases.py`` writes the test inputs with the model from fixed
seeds. For each case and channel there is an input file of 1024 beats per block
and a file of the expected tokens, each block ending in its end word.
``tests/cases/cases.txt`` lists each case with its block count and the depth of
each block. These files are generated and are never edited by hand.

=============  =======  ==================================================================
case           blocks   content
=============  =======  ==================================================================
``workload``   6        sensor-log records (incrementing timestamp, channel, slowly
                        varying readings with noise, status bytes), different on the two
                        channels
``random``     3        uniformly random bytes
``constant``   2        an all-zero block and a block of one repeated byte
``pattern``    2        repeats of period 1 to 7, matches starting at each byte of a
                        history word, matches cut at 258 bytes
``distance``   1        a string whose only earlier copy lies at distance 2032 (must
                        match) and another at 2033 (must not)
``depth``      3        one data set at depths 8, 2 and 15, plus cases at depth 1, 8
                        and 15 alone
``timing``     2        the two steady patterns of the specification's section Walk
                        timing, a literal pattern at depth 1 and a word pattern at
                        depth 4, each repeated after a warm-up of 128 bytes
=============  =======  ==================================================================

Testbench
=========

``tb/lzmf_tb.sv`` instantiates ``lzmf_top`` as ``dut`` and is written from the
specification and the Interface document, not from the RTL. It drives
``clk`` at 8.695 ns, ``reg_clk`` at 40 ns and ``tck`` at 50 ns with unrelated
phases, a four-phase requester on the register port and a JTAG driver on the
TAP. Every run checks the following:

* each token word against the expected tokens of its block, or against the
  stored form (``0x80001000``, 1024 raw words, end word with commit) for a
  block that went stored
* commit only on the end word of a good block, abort only on an end word of
  count 0, and no word of an attempt after its commit or abort
* the decompression of every committed block against its input
* no unknown value on an output after reset, valid held until taken and data
  stable while valid
* the divergence and block counters, read through the register port

Checking the tokens against the model, not only the round trip, matters here.
A lost chain link still decompresses correctly, but it changes the tokens.

The bench runs under the rules of the sign-off command. It has at most twelve
runs, all of them together take under 40 seconds in Verilator, and each ends in
``BENCH PASS`` or ``BENCH FAIL`` with a reason. A watchdog stops a run that
hangs. It uses no DPI and writes no files, overrides no parameters and does not
reach inside ``dut``. The engine is signed off with this bench where it stands,
at ``dut.u_ch0_primary``, and its power comes from the workload run.

Runs
----

Each run is selected by ``+test=NAME``. All twelve runs that the sign-off command allows are used.

=========================  ============================================================  ==================================  ============
run                        stimulus                                                      passes when                         review rows
=========================  ============================================================  ==================================  ============
``workload``               both channels, workload case, inputs always valid,            zero divergences; prints            R12, R13
                           ``tokN_ready`` always high                                    ``cycles_per_byte``
                                                                                         for the sign-off goal
``random_backpressure``    random case, random gaps on the inputs and random ready       zero divergences, every block       R1
                           on both token streams                                         round-trips
``inject_token``           ``INJECT_TOKEN`` once, until the restart, and on both         one replay, one replay, one stored  R4, R7, S1,
                           attempts, with ``tokN_ready`` low at one divergence,          block, counters agree, zero         S5, G1
                           then more than eight block attempts; on each channel          further divergences; after every
                           alone, blocks back to back around an ordinary, a              kind of commit the next block's
                           replayed and a stored commit, and mode 2 or 3 written         first token leaves 19 cycles after
                           during a stored emission or mode 3 during a replay            its first beat (at most 64),
                                                                                         ``STATUS`` shows no sweep after a
                                                                                         stored commit, and each injection
                                                                                         acts on the next block as in any
                                                                                         other commit gap
``inject_parity``          ``INJECT_PARITY`` on history, heads, link 0 and link 1 of     one replay and a compressed commit  R6, R15
                           one engine, one at a time                                     each
``reset_core``             ``rst_n`` alone in mid-traffic, traffic and a register        zero divergences, access served; a  R3, S2, G2,
                           access in the first cycle after it; writes held two           write answered before ``rst_n`` or  G4
                           ``reg_clk`` cycles past their acknowledge, with               at the first or second ``reg_clk``
                           ``rst_n`` 18 ns after the acknowledge is seen and in          edge after it falls is not made
                           every ``clk`` cycle of the transfer (``reg_clk`` 25 MHz);     again (``INJECT_TOKEN`` reads 0,
                           a write of 8 to ``CTRL`` held one or three ``reg_clk``        ``CTRL`` 4, no divergence,
                           cycles past its acknowledge, with ``rst_n`` in every          ``fault`` low), any other is
                           ``clk`` cycle of that phase and the next request, a write     served after it with ``reg_ack``
                           of 11 or a read, raised in the cycle in which the             rising after the fourth edge after
                           requester sees ``reg_ack`` low                                ``rst_n`` rises; the next request
                                                                                         is served once (a write of 11
                                                                                         holds, a read returns ``CTRL``),
                                                                                         and each request gets exactly one
                                                                                         acknowledge
``reset_reg``              ``reg_rst_n`` alone in mid-transfer, a request in the first   request served, registers kept;     G5
                           ``reg_clk`` cycle after it; a read of ``ID`` cut off by       ``CTRL`` keeps its value at every
                           ``reg_rst_n`` while the requester's reset moves the fields    point
                           to a write of 9 to ``CTRL``, from 0.5 ns after the request
                           to the cycle before its acknowledge
``reset_tap``              ``trst_n`` alone during a TAP scan, an IDCODE read from the   IDCODE reads the value of
                           first ``tck`` cycle after it                                  ``IDCODE_VERSION`` (Interface,
                                                                                         section Test access port),
                                                                                         version 6
``reset_all``              all three resets at their minimum lengths from a random       zero divergences afterwards         R3, S2
                           start state, repeated in each cycle of a register-port
                           transfer
``registers``              ``CTRL`` depth written between and inside blocks (depth       zero divergences, every register    R2
                           case), reads of every register                                reads as specified
``mbist``                  memory test started through the TAP, then ``rst_n`` and       done set, all 18 fail bits clear,   R5, S6
                           traffic                                                       traffic passes
``mbist_fault``            three memory tests, the first two with the read faults of     each test ends done with exactly    R5, S6
                           ``tb/mbist_faults.txt`` planted in the memory models,         the fail bits of its faulty
                           ``rst_n`` before the third                                    macros, ``rst_n`` clears them, the
                                                                                         third test passes
``directed``               constant, pattern and distance cases, then the timing case    bit-exact tokens, no unknown read   R13, R14, S4
                           with the input always valid and the output always ready       data used; the cycles between the
                                                                                         tokens at bytes 1024 and 3072 of
                                                                                         each timing block are those of
                                                                                         the section Walk timing
=========================  ============================================================  ==================================  ============

Resets are applied at the minimum lengths of the specification's Clocks and
resets section.

The stored-commit rounds of ``inject_token`` and the held writes of
``reset_core`` (design review G1, G2) were written from the specification by a
second engineer, not from the repaired RTL. On commit 40e8d69, before the
repairs, ``inject_token`` fails with ``STATUS`` reading ``00000010`` after
channel 0's stored commit, and ``reset_core`` with ``INJECT_TOKEN`` reading
``0000007a`` after ``rst_n``. In a copy of the bench whose failures do not
stop the run, every later check failed there too (first token 521 cycles after
the first beat, one abort where two were due and the reverse, ``CTRL`` reading
9, ``fault`` high, and the sweep at 123, 131 and 139 ns), except the next
block's abort count in the round with mode 3 written during a replay, which
the old restart at the stored commit also ends. That check is there for a
repair that only deletes the restart. Design review G3 is covered by ``make
rdc`` (section Scripts of our own), since a zero-delay run cannot show the
race.

Register port
-------------

A monitor in every run judges ``reg_ack`` at each ``reg_clk`` edge, from the
specification's section Registers. ``reg_ack`` may change only at a
``reg_clk`` edge, except that ``reg_rst_n`` clears it at once. It must not
rise at an edge at which ``reg_req`` was low, nor stay high past the edge after
``reg_req`` is seen low, nor rise again for a request already answered, nor
be set from the third ``reg_clk`` edge after ``rst_n`` falls to the fourth
after it rises. ``reg_rdata`` must not change while ``reg_ack`` stays high. A
transfer clear of every reset must see ``reg_ack`` five or six edges after its
request.

Fault output
------------

The bench checks ``fault`` in every run. These checks were written from the
specification's section Fault output, not from the RTL.

A monitor in every run requires ``fault`` low while ``rst_n`` is asserted and
at the first two ``clk`` samples after its release, never unknown after reset,
never falling while ``rst_n`` stays high, and never rising unless the bench has
written ``INJECT_TOKEN`` (a mode other than 0) or ``INJECT_PARITY``, or started
a memory test, since the last ``rst_n``. A memory test counts two divergences
on each channel by itself, so ``fault`` is high after every memory test until
``rst_n``.

==================  ======================================================================
run                 what is checked of ``fault``
==================  ======================================================================
``inject_token``    each round starts from ``rst_n``; ``fault`` rises exactly 2 cycles
                    before the abort word of the same divergence is taken, where
                    ``tokN_ready`` allows it, and at least 2 cycles before otherwise; two
                    rounds inject on one channel while the other is idle with its banks
                    gated (design review F1); one more ``rst_n`` clears it
``inject_parity``   all 16 engine and memory pairs of ``INJECT_PARITY``, each after
                    ``rst_n``, 3 cycles ahead of the abort word; one round with the heads
                    of all four engines armed at once, so four parity errors in one cycle
                    and both channels' divergences in the next
``reset_core``      ``rst_n`` in the cycle after, in and before the cycle in which the
                    counter takes a divergence (high then cleared, never raised, never
                    raised); ``reg_rst_n`` and ``trst_n`` held across an event leave the
                    rise at the measured cycle
``reset_reg``,      the first reset with ``fault`` low, later ones with it high after an
``reset_tap``       injection; ``fault`` stays high and one divergence is counted
``mbist``,          after the memory tests and before ``rst_n``, ``fault`` agrees with the
``mbist_fault``     counters
every run           at the end of each counter check, any non-zero ``CHn_DIVERGENCES`` or
                    ``PARITY_ERRORS`` means ``fault`` high, all zero means low
==================  ======================================================================

The 2 and 3 cycles to the abort word are those of the RTL, since the
specification does not give the depth of the abort path; the netlists must
match them. Not observable at the ports: a parity error while that engine's
field is saturated (``fault`` is already high from the first error), and an
event in the cycle in which ``rst_n`` is released (the core is still held in
reset).

Each check was seen to fail on a copy of release 1.4's patched RTL broken one
way at a time: ``fault`` never set, cleared by ``reg_rst_n``, cleared by ``trst_n``,
set one cycle late, without reset (``make four-state`` fails too, with 757
unknown samples), XOR in place of OR (only the four-engine round fails),
clocked behind channel 1's input-beat gate (``inject_token`` fails at the
round with channel 0 alone), behind the replay hold gate, or by ``reg_clock``.
On the patched RTL the mutants check draws 29 of 30 (survivor 5, the
queue-slot bit of ``u_ch1_checker.u_token_out``, as on the 1.3 sources) and
20 of 20 in control.

Planted faults
--------------

Faults inside the macros cannot be reached from the ports, so the memory
models in ``tb/models`` plant them on request. A fault is written
``MACRO:PORT:BIT:VALUE:TEST`` and holds one read data bit of port ``a`` or
``b`` at 0 or 1 during memory test number TEST, counted from 1 (0 keeps it on
for the whole run). MACRO is an engine instance with one of its memories
(``ch0_primary.history``) or a block buffer (``ch0_buffer``), and each model
matches it against its own instance path. Faults are given as a comma-separated
list in ``+fault=`` or one a line in the file that ``+faults=`` names.

The ``mbist_fault`` run reads ``tb/mbist_faults.txt`` and derives the expected
fail bits from the same list. A port A fault sets the fail bit of its macro. A
port B fault sets it only on a history macro, because March C- reads port B
only in the second pass over the history, so the port B fault that the list
plants on a link macro must stay unseen. Every memory of ``u_ch0_primary``,
where the engine is signed off, is faulty in one of the two tests and clean in
the other, and the buffers and the other engines carry faults too, for the
top's collection of the fail bits.

A fault that the memory test sees makes the plain ``mbist`` run fail. We keep
this case as the failing input of the memory test check, with the bench that
the sign-off bench check builds:

.. code-block:: text

   signoff run signoff/lzmf_top.toml --only bench
   build/signoff/lzmf_top/bench/obj/bench +test=mbist +fault=ch0_primary.heads:a:3:1:1 +period_ns=8.695

   lzmf_tb.dut.u_ch0_primary.u_heads.u_macro: read fault ch0_primary.heads:a:3:1:1
   BENCH FAIL at 99061.890 ns: first test: MBIST_STATUS 00021 at the end, expected done with fail bits 00000 (read 00008)

``mbist_fault`` passes on the RTL. It has not yet run on the synthesised or
final netlists.

A checker held in its sweep (S2) cannot be planted from the ports, and the
sign-off command's design check fails a bench that reaches inside the design.
The fault ``stuck_checker_sweep`` of ``signoff/lzmf_top.toml`` therefore
patches a copy of the top, so that ``u_ch1_checker`` looks to the compare and
the replay sequencer like a sweep that never ends (``sweep_busy`` high,
``in_ready`` and ``tok_valid`` low). The sign-off faults check builds the bench
on that copy and requires the ``workload`` run to fail where it passes on the
clean design. The workload run takes no injection, so it fails on the first
block that commits after an abort, and the log shows the outcome that the
replay rules give: two aborts before the block's first beat, then the stored
form.

.. code-block:: text

   signoff run signoff/lzmf_top.toml --only design,bench,faults

   channel 1 block workload_ch1[0]: abort after 0 words of attempt 1
   channel 1 block workload_ch1[0]: abort after 0 words of attempt 2
   BENCH FAIL at 32979.580 ns: channel 1 block workload_ch1[0] committed stored after 2 aborts, in a run that injects no fault

The upset of an engine's generation counter (S5) is not reachable this way
without changing the engine, so it rests on the specification's rule that
``in_restart`` resets every engine flop and on the ``inject_token`` run.

Mutants
-------

The bench catches 26 of the engine's 30 drawn mutants (86.7%, bar 85%) and 16
of its 20 in control logic (80%, bar 70%), in the sign-off mutants check at
commit 457968e. The four survivors of the first draw are beyond any legal
stimulus, so no test is written for them:

=====  =========================================  ===============================================================
no.    mutant                                     reason
=====  =========================================  ===============================================================
9      ``u_heads`` held read data, bit 3 stuck    The held word is selected only in a cycle whose previous cycle
       at 0                                       read no head. The hash unit uses the captured head two cycles
                                                  after its read, and that capture always follows a read cycle,
                                                  so no output depends on the held word.
23     ``u_chain_walk.spec_total[3]`` stuck at 0  A walk is started ahead only once the current walk has issued
                                                  its last candidate, and the current walk is decided at most two
                                                  cycles later. The walk started ahead has then issued at most two
                                                  candidates, so its count never reaches eight.
25     ``u_link1`` bypass data select stuck on    A walk reads only the link entries of positions below its own,
       the held word                              and it starts after its own position's link word is written, so
                                                  every link read that the loop uses is of a word written at least
                                                  a cycle earlier. Same-word hits occur only on addresses that the
                                                  loop issues ahead of their check and then drops.
31     ``func_ok`` stuck at 1 in the link 0       It lets a pending link write through in the cycle of the
       write enable                               registered memory-test start, or in a scan mode. March C- writes
                                                  every word before reading it, and ``rst_n`` must follow a test
                                                  or a scan, and its sweep rewrites the macro.
=====  =========================================  ===============================================================

For 25 a scratch bench with a monitor on the wrappers counted 24 to 505
same-word hits a run on each link macro of ``u_ch0_primary`` and none whose
data the loop used, over the ``directed``, ``workload``, ``random_backpressure``,
``registers``, ``inject_parity`` and ``inject_token`` runs. The two speculation
mutants that only cost cycles (26, 27) are caught by the timing check of the
``directed`` run.

Extra bench
-----------

Release 1.3 adds memory enables and clock gates, and the locked bench may not
change, so the mutants that it leaves alive are answered in a bench of its
own, ``tests/bench/lzmf_extra_tb.sv`` (top ``lzmf_extra_tb``). It drives the
ports like the main bench and checks every token against the same token
rules. Both sign-off configurations declare it as an extra bench, so it
counts for the mutants and coverage checks of a recorded sign-off but not at
a release, where the main bench alone binds.

=========================  ===================================================  ==================================  ==========
run                        stimulus                                             passes when                         mutant
=========================  ===================================================  ==================================  ==========
``mbist_after_traffic``    one block per channel ending in 64 equal bytes,      both tests end done with all 18     engine 104
                           then a memory test from the TAP with no ``rst_n``    fail bits clear, every block is
                           between; ``rst_n``, random blocks and a second       committed compressed, counters
                           test; ``rst_n`` and one more block per channel       agree
``parity_skipped``         ``INJECT_PARITY`` on the link entry of a position    one abort and a compressed commit,  engine 90
                           that the parse takes as a literal with no            ``PARITY_ERRORS`` counts only
                           candidate, right after a literal with one; the       ``u_ch0_primary``
                           input is held so that this entry is the memory's
                           next write, and no later walk follows it
``test_mode_registers``    ``test_mode`` high, ``clk`` at the tester's 25 MHz,  every transfer completes and        top 24
                           ``reg_clk`` stopped, register reads and a write      ``reg_ack`` changes only after a
                                                                                rising edge of ``clk``
=========================  ===================================================  ==================================  ==========

The sign-off mutants check on the first 1.3 RTL (commit df55e3f) catches 26
of the engine's 30 drawn mutants and 16 of its 20 in control logic with the
main bench alone (run M1), and 26 and 18 with the extra bench (run M2). The
top's figures are 28 of 30 and 19 of 20 (M1), 29 and 19 (M2). After the
compare's second window was stored aligned, the engine's draw (run M3, extra
bench included) again catches 26 of 30 and 18 of 20, with the same survivors,
9 and 11 numbered 8 and 10 there. On the RTL of commit d3ceae7 (run M4) the
engine reads the same, 26 of 30 and 18 of 20, and the top 29 of 30 and 20 of
20, its only survivor 5. The main bench alone gives 86.7% and 80.0% at the
engine and 93.3% and 100% at the top there, which are the figures that bind
at a release. The survivors below change nothing that a
port shows. Mutants 23 and 25 keep the reasons given above.

=====  ================================================  ===============================================================
no.    mutant                                            reason
=====  ================================================  ===============================================================
9      link port A enable of a walk, the issued count    The enable then also holds in some cycles after the walk has
       rounded down to even                              issued the candidate whose link is its last. Those words are
                                                         captured and dropped, because a walk never follows the link of
                                                         its last candidate.
11     ``u_link0`` held bypass word loaded in every      The held word is selected only in a cycle whose previous cycle
       cycle                                             read nothing, and the loop uses link data only in the cycle
                                                         after its own read. In the memory test no write is staged, so
                                                         the bypass is never selected.
92     ``u_link0`` read flag held high                   The wrapper then takes a fresh bypass decision in every cycle.
                                                         It differs from the held one only after cycles without a read,
                                                         whose link output nothing uses, and during the memory test no
                                                         write is staged, so the macro output is selected as before.
93     walk flag left set when a walk runs out of        The flag stays set only while the held entry fails its check,
       candidates                                        and that entry cannot pass again before the next walk start
                                                         replaces it. No candidate is followed, and the only effect is
                                                         port A enabled for reads that are dropped.
105    ``start_pending`` of ``u_ch0_primary`` held       It drives only the port A enables of the history and links,
(top)  while the walk is idle or has no walk ahead       which then read in more cycles. The words are captured and
                                                         dropped, because every word that the walk uses is read in the
                                                         cycle before its use.
5      bit 3 of the fourth slot of                       The slot is written this way only while it is free, because a
(top)  ``u_ch1_checker``'s token queue cleared when a    valid fourth word means a full queue, which takes no push. The
       word goes to a lower slot                         stale word can reach the checker's ``tok_data`` only with
                                                         ``tok_valid`` low, and the top compares token data only on a
                                                         fire.
=====  ================================================  ===============================================================

The power-only survivors (9, 11, 92, 93, 105) can be seen only in the power
figure, which no bench run judges. The sign-off's prover did not replace them
as equivalent. At the engine level it cuts the macros out, so their read data
is free, and it found a difference at the wrappers' outputs for 11, 92 and 93
and reached its frame limit on 9 (``mutants/proofs`` of run M1). At the top it
reports a loop or a cell that it cannot model and tried none.

Murphi models
=============

Two models check the commit, abort and replay rules at the smallest size at
which events collide, with blocks of two or three tokens, a FIFO of two words
and two words in flight.

=============================  ===============================================================
model                          what it checks
=============================  ===============================================================
``model/replay_messages.m``    the messages between the replay sequencer, the two engines, the
                               compare and the output stream, with a divergence possible in any
                               cycle of either attempt. Checks ownership of the block buffer,
                               the committed data, order, at most two attempts before stored,
                               and deadlock. An unexpected message is an error.
``model/replay_pipeline.m``    the sequencer's pipeline cycle by cycle: two stagger stages, the
                               compare register, the FIFO and its room rule, the mask after a
                               flag, and backpressure as a free input. Checks that no token is
                               dropped or repeated, that one fault costs one divergence per
                               attempt, and that the FIFO never overflows.
=============================  ===============================================================

``make model`` builds both with rumur, compiles the generated C with ``-O2
-mcx16`` and fails on any error. It runs outside CI. A model that runs past
five minutes is cut down, and what it leaves out is stated here once it has
run. Each counterexample becomes a testbench case. At commit 7415bb9 both
models pass, with 125,840 and 350,049 states.

Scripts of our own
==================

These cover the acceptance tests and the targets that the sign-off command does
not measure. Each runs in ``make signoff``, and a miss stands in
``signoff/pending`` under its own key until it passes.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - script
     - what it does
     - where
   * - scan shift simulation
     - Shifts a pattern through each of the 30 chains of the final netlists
       in ``shift`` mode and compares it at the outputs. Checks the chain
       count and that the longest chain is at most 5% over the mean.
     - ``make signoff``
   * - four-state simulation
     - A short Icarus run on the RTL and the final netlist from unknown
       state. After reset no control output (``inN_ready``, ``tokN_valid``,
       ``tokN_commit``, ``tokN_abort``, ``scan_out``, ``reg_ack``, ``tdo``,
       ``fault``) may be unknown, nor ``tokN_data`` and ``reg_rdata`` while
       their qualifier is high.
     - ``make signoff``
   * - flat timing
     - OpenSTA on the final netlists of both levels with each level's
       parasitics, every mode at the slow and fast corners. Reports setup and
       hold slack across the hierarchy, insertion (at most 5.1 ns), skew over
       engines and top (at most 0.7 ns) and the loop path. Then
       ``scripts/flat_timing/margins.py`` holds each session's FIGURES line
       to the design review's margins (finding P5): skew at most 0.575 ns at
       the slow corner and hold at least +0.028 ns in every session; a
       missing, doubled or unparsed line fails.
     - ``make signoff``
   * - ``check_floorplan``
     - Holds the placed design and the flow settings to the floorplan and
       scan targets: utilization by our measure, keep-outs, pin sides, macro
       orientation, channels of at most 40 um, one VSS and one VDD TopMetal2
       strap over the horizontal channel, chains and routing layers. The
       strap test was seen to fail on a top floorplan with the old 30 um
       offset at 222 rows (trial R32t).
     - CI and ``make signoff``
   * - IR at 1.25 times
     - Takes the heavier of the workload and the memory test, scales its
       current by 1.25 and adds the drops of both levels. Passes at 2% per
       rail.
     - ``make signoff``
   * - antennas on the GDS
     - The kit's antenna deck, edited at run time as the sign-off command's
       help gives (section closing, ihp-sg13g2), on each level's GDS with the
       macros' and engines' own metal and gates: a driver or a diode
       protects a gate only from the metal on which it joins the net.
       ``scripts/antenna_check.py`` fails on every item, except a cumulative
       metal ratio up to 220 against the limit of 200, which it lists as
       standing; a report it cannot read or a value it cannot parse fails.
     - ``make signoff``
   * - TopMetal2 space beside a wide line
     - ``signoff/rules/tm2_wide_space.drc``, a KLayout deck that the sign-off
       command runs as an own deck at both levels: every facing pair of
       TopMetal2 edges under 5.0 um apart over a run of more than 50.0 um,
       where one edge belongs to a part wider than 5.0 um (the kit's rule
       TM2.bR, which the kit's deck does not mark between two wide lines).
       It is the item ``own/tm2_wide_space`` of the sign-off command's drc
       check, which by the command's help allows no marker (a failing run of
       it inside the command was not made; the probe below runs the deck in
       KLayout directly).
     - ``make signoff``
   * - reset-domain crossings
     - Yosys reads the top's RTL in functional mode (``test_mode`` and
       ``scan_en`` at 0, engines and macros as black boxes). For each reset
       port it finds the flops whose asynchronous clear the port can reach,
       and lists every path from such a flop through logic into a flop of the
       same clock that the port does not clear. Each listed crossing must
       match an entry of ``scripts/rdc/allowed.toml``, which gives its reason,
       and every entry must match something.
     - CI (``make rdc``)

The acceptance test of a TAP-started memory test on the final netlists is the
``mbist`` run, which the sign-off command repeats on the synthesised and final
netlists.

Each of these checks can be shown to fail:

* ``make spare-probe`` renames one spare flop of the routed engine and must see
  the chain check fail on it.
* ``make four-state FOUR_STATE_HOLD_OFF=rst_n``, and the same for
  ``four-state-netlist``.
* ``four-state-netlist`` on run R43's final netlists, whose chains 12, 13 and
  27 end on ``reg_rdata``, which no reset clears: 727 unknown samples of
  ``scan_out``. The stitch's own end check (``FLW-0917``, ``flow/scan_stitch.tcl``)
  stops on R43's database ahead of global placement when the ends are chosen
  without regard to a reset, in a scratch copy of the script (run record R44).
* ``make antenna-check-engine`` on release 1.6's engine GDS, built again
  (run R45a): two gates at 228.6 (``runs/r45_antenna.rst``). The same report
  passes with ``ANTENNA_CHECK_STAND=230``, and an empty report fails.
* ``make topmetal2-probe`` runs the TopMetal2 deck on a small GDS with five
  pairs of 200 um lines (``scripts/probes/topmetal2_probe.py``) and requires a
  marker on the two that break TM2.bR, two 12 um lines 2 um apart and a 12 um
  line 3 um from a 3 um one, and none on the top's ring bars with their taps,
  on two 12 um lines 5 um apart or on two 3 um lines 2 um apart. It then runs
  the kit's deck, TopMetal2 table, on the same GDS and prints its count: one
  item, the 12 um line beside the 3 um one.
* ``make scan-shift mbist-gate mbist-svf GATE_FAULT=1``. ``scan-breaks`` and
  ``mbist-faults`` plant their faults themselves.
* ``make ir-drop IR_SCALE=40``. For the memory-test annotation, the engine's
  scope on the top's database: ``scripts/ir/memory_test_power.tcl`` run so on
  R26's data fails with 47,468 pins unannotated.
* ``make flat-timing FLAT_ENGINE_NETLIST=<the flow's 6_final.v>``, which lacks
  the antenna diodes that the SPEF names.
* ``make flat-margins-probe``, in CI: the margins' judge must fail on run
  R47's FIGURES lines (``runs/flat/r47_watch.txt``) with exactly six misses,
  skew 0.587 ns in the four slow sessions and hold +0.016 ns in ``shift`` and
  ``capture`` at the fast corner, pass on release 1.6's (run R44,
  ``runs/flat/r44_watch.txt``), and fail on R44's lines with one session's
  line taken out.
* ``make rdc`` on the sources of commit 40e8d69, where ``reg_rst_n`` cleared the
  ``clk`` side of the register handshake, fails on twelve crossings from
  ``u_regs.ack_core`` and ``u_regs.u_request_sync.q`` into ``cfg_depth`` and
  the injection registers. A missing file, a Yosys error, an unknown reset
  port, a truncated netlist and an allow entry that matches nothing each fail
  it too.

Sign-off
========

``signoff`` judges each level from its configuration, ``signoff/lzmf_engine.toml``
and ``signoff/lzmf_top.toml``, which include the locked limits. The engine is
run first, because the top's run requires a passing run of each hardened block
on the same GDS and RTL.

==========  ===========================================================================
group       what it covers here
==========  ===========================================================================
function    every bench run on the RTL, and on the synthesised and final netlists from
            random start states, coverage of 90% of lines and branches, and mutants
logic       size against the planned cells, equivalence of final and synthesised
            netlists and of the final netlist with the RTL, structure, and the
            clock-domain crossings between ``clk``, ``reg_clk`` and ``tck``
timing      setup and hold in every mode at the slow and fast corners with extracted
            parasitics and 5% derates, port budgets from the mean clock arrival, port
            register skew, slew, capacitance and fanout, and a reason on each exception
layout      placement, macros, the supply grid, routing, antennas, power on the workload
            run and static IR drop against each level's share
decks       DRC with no waiver and LVS
project     the lock, the throughput goal from ``FIGURE cycles_per_byte``, the levels
            and the run record
==========  ===========================================================================

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants
from the first landing whose bench passes and coverage from RTL freeze on. It
also runs ``signoff run --early`` on each level and ``check_floorplan``, and
takes the engine through global placement. ``make signoff`` rebuilds every
level from a clean checkout, runs the command on both and then the scripts
above. The design is signed off when one such run gives ``SIGNOFF PASS`` at
both levels and every script passes.
