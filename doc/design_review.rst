=============
Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
lockstep scheme. Each row below is a fault that was shown with a failing case,
together with the change that removed it and the test or run that must show
the change works. Rows R1 to R15 come from the first review and rows S1 to S6
from a second one. Severity is blocking (the design cannot work), serious
(wrong results, false replays or a test escape in some traffic) or minor (a
budget or margin that was wrong).

The status column gives the result of the newest run that covers each row. The run names are those of the Verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - ``tok0_ready`` is low for one cycle. The primary holds token 10 while
       the checker holds token 8, so the compare flags a false divergence,
       and tokens already past the stagger are lost.
     - blocking
     - Token ready passes the stagger like every checker input. A token FIFO
       follows the compare, and the primary's ready means room for every
       token in flight.
     - ``random_backpressure``, with zero divergences and a round trip of
       every block. Model ``replay_pipeline``.
     - bench run passes (signoff bench check, commit e56f8c1); model passes
   * - R2
     - A register write lowers the walk depth in mid-block. The primary stops
       a walk at hop 6 and the checker at hop 4, so the tokens differ with no
       fault present.
     - serious
     - Configuration is sampled at block start together with the staggered
       restart.
     - ``registers``, with depth changes between and inside blocks and zero
       divergences.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R3
     - After ``rst_n`` both engines end their sweep in the same cycle, so the
       checker's ``in_ready`` rises two cycles early and the first block after
       each reset is replayed.
     - serious
     - One ``rst_n`` synchronizer at the top. The checker's reset release
       passes the stagger.
     - ``reset_core`` and ``reset_all``, with zero divergences.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R4
     - A lasting checker fault from cycle D is flagged at D+1, D+2 and D+3
       before the restart reaches the compare, so the block goes stored with
       no replay.
     - serious
     - After a flag the compare is masked until the restarted checker's
       outputs reach it. One fault counts once per attempt.
     - ``inject_token``: injection until the restart gives one replay and a
       compressed commit, injection on both attempts gives a stored block.
       Model ``replay_pipeline``.
     - bench run passes (signoff bench check, commit e56f8c1); model passes
   * - R5
     - The memory test has no capture register for port B reads or for the
       link macros' port A, and a direct compare does not fit in the 1.5 ns
       left after a 6.97 ns read.
     - serious
     - March C- writes through port B and reads through port A. Every port A
       output is captured by flops at the macro pins, link macros included.
     - ``mbist`` on RTL and on the final netlists, all 18 fail bits clear,
       plus a planted fault that sets one fail bit.
     - bench runs ``mbist`` and ``mbist_fault`` pass on RTL (commit 77b99d4), the second with
       planted read faults and exact fail bits
   * - R6
     - Parity errors of the heads and links cannot be produced from the
       ports, so 12 of the 16 engine parity checks go untested.
     - serious
     - ``INJECT_PARITY`` inverts the parity of the next write to a chosen
       engine's history, heads, link 0 or link 1.
     - ``inject_parity``, one injection per memory, each ending in one
       replay.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R7
     - The 3-bit generation wraps every 8 attempts. Stale entries left by a
       diverging attempt differ between the engines and read as valid 8
       attempts later.
     - serious
     - History, heads and links are swept after reset, after each divergence
       and at each generation wrap.
     - ``inject_token`` followed by more than eight block attempts with zero
       further divergences.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R8
     - The checkers' 200 nets to the band find no TopMetal1 over the
       primaries, because the stock abstract blocks the whole layer, and the
       40 um centre channel has about 120 usable tracks.
     - blocking
     - The engine's LEF is written by our own abstract step, with TopMetal1
       blocked only at the straps. Straps take at most a quarter of the
       engine's width.
     - First global route of the top, with the overflow on TopMetal1 and in
       the centre channel.
     - closed: run R14 routes the checkers' nets over the primaries on TopMetal1, with no gcell
       over capacity and no router violation (row C1)
   * - R9
     - With TopMetal2 horizontal the top has no vertical supply path across
       the south margin and the channels. A sheet model gives 12.7 to 13.7 mV
       against the top's 12 mV share.
     - serious
     - Top TopMetal1 continues every engine strap across the margin, the
       channel and the band.
     - First IR run of the top at both workloads, showing current through
       the engines' strap pins. The IR script at 1.25 times.
     - closed: run R14's top passes the sign-off IR check on both rails, with current through the engines'
       strap pins; in run R18, with the engines' straps overlaid 14 um wide by the top, ``make ir-drop`` at
       1.25 times reads 1.08% and 1.02% at the top against its 1.25% share (row C7)
   * - R10
     - An engine outline of 1,420 x 840 um gives 44.5% utilization instead
       of 52%.
     - minor
     - The outline is derived as macro area plus cell area over 0.52.
     - ``check_floorplan`` on the placed and on the routed engine.
     - 52.0% routed (run R14), after the engine was widened by one strap pitch when run R09
       read 55.9% and lost two rows when run R12 read 50.7%
   * - R11
     - The loop budget of 2.1 ns used the smallest-slew Liberty entries.
       At real slews it is 1.92 ns, 18 address bits do not fit on the 16
       nearest pins, and hold buffers for 0.6 to 0.9 ns of address hold
       would land in the late path.
     - minor
     - Budget 1.9 ns. Two address bits use the nearest far pins. Hold
       padding goes ahead of the select.
     - Placed timing of the loop path at the slow corner, recorded in the
       run table.
     - met: loop slack +0.178 ns at placement in run R07
   * - R12
     - A candidate at byte 3 of its word yields one byte from one read, so a
       hop costs two cycles at half of all alignments.
     - serious
     - Port B reads the next history word in the following cycle. The cycle
       estimate charges port B conflicts.
     - ``workload``, ``FIGURE cycles_per_byte`` within target, against the
       reference model's estimate.
     - met: 1.993 cycles per byte (bench, commit e56f8c1) against the model's estimate of 1.74
   * - R13
     - In a run of zero bytes port B writes a link word while port A starts
       the walk in the same word. The macro returns an undefined word in
       silicon, while the kit model returns the old word and simulation
       passes.
     - serious
     - Wrappers serve a same-word read from the written data held in flops.
       Their simulation model drives X on a same-word read during a write.
     - ``directed`` (constant and distance-1 cases) and ``workload``, no X
       on any read that is used, zero divergences.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R14
     - With the lookahead written into the 2 KB history ahead of the current
       position, a candidate at distance 2047 reads bytes of the block's
       future. Both engines emit the same wrong match.
     - serious
     - The longest distance is 2032, enforced in the walk and in the model.
     - ``directed`` (distance case, 2032 matches and 2033 does not) and the
       round trip of every block.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - R15
     - The loop reads history at an unqualified link. A stale word with
       injected bad parity then raises parity again in the replay, and the
       block goes stored.
     - minor
     - Parity is checked only on accepted candidates, one cycle later.
     - ``inject_parity`` on the history, ending in one replay and a
       compressed commit.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - S1
     - ``tok0_ready`` is low with five tokens of a block queued when the
       engines diverge. An abort on a separate wire reaches the flash path
       ahead of them, so the old tokens and the replay's tokens are stored as
       one block. A commit raised with tokens still queued closes the block
       early.
     - blocking
     - Commit and abort are flags of end words and travel through the token
       FIFO in order under valid and ready. The failed attempt's tokens that
       have not reached the FIFO are dropped, and the block buffer is freed
       only when the commit is taken (specification, sections Token format
       and Replay and stored blocks).
     - ``inject_token`` with ``tokN_ready`` held low at the divergence, and
       the bench's check that no word of an attempt follows its commit or
       abort. Model ``replay_messages``.
     - bench run passes (signoff bench check, commit e56f8c1); model passes
   * - S2
     - A checker's sweep-done signal sticks low. The compare is never enabled,
       so the primary's tokens are committed unchecked, or the channel waits
       and hangs.
     - serious
     - The compare runs from reset in every cycle, sweeps included, and
       compares ``sweep_busy`` and ``in_ready``. A stuck sweep is a
       divergence, and the second one sends the block stored
       (specification, section Channel data flow).
     - ``reset_core`` and ``reset_all`` (sweeps compared with zero false
       divergences), and the fault ``stuck_checker_sweep`` of the top's
       sign-off configuration, which holds one checker in its sweep for the
       ``workload`` run. Model ``replay_pipeline`` with a fault during the
       sweep.
     - reset runs pass (commit e56f8c1); with the checker held in its sweep, channel 1's first block
       is committed stored after two aborts (signoff faults check of the top, commit 457968e); model
       passes
   * - S3
     - Port delays measured from the ``clk`` pin leave 4.13 ns on
       ``tok0_data`` for up to 5.1 ns of insertion, clock-to-output and the
       output buffer, so the ports fail. Giving the outside clock a matched
       latency in the SDC alone passes sign-off but binds nobody outside the
       block.
     - blocking
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the SDC). Chip integration must clock the DMA
       and the flash write path with that latency, per corner (Integration
       notes, section Port timing).
     - Sign-off timing of the routed top (port budgets and port register
       skew), and the port timing report of ``make flat-timing``, whose
       latency figures are entered in the integration notes.
     - entered for run R12: the clocks check passes, and the integration notes give L (3.463 ns
       slow, 1.557 ns fast) with a positive window at every corner, 0.31 ns wide at the fast
       corner; R12 is not signed off, so the figures are taken again from the next routed top
   * - S4
     - Positions 4k and 4k+1 share a link word. Port B writes link 4k+1 while
       the walk reads link 4k in the same word. A wrapper that serves only the
       written half returns a wrong or undefined link 4k, so matches are lost
       and the engines can differ in silicon.
     - serious
     - The hash unit writes whole link words, with the other half held in
       flops, and the wrapper serves both halves of a same-word read
       (specification, section Pipeline).
     - ``directed`` (constant and distance-1 cases) with tokens checked
       bit-exact against the reference model, which a lost link fails.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - S5
     - A soft error moves the primary's generation from 2 to 6. The replay
       passes, but the counters stay unequal, so each later wrap sweeps one
       engine alone and causes a new divergence until ``rst_n``.
     - serious
     - ``in_restart`` resets every engine flop, the generation included,
       before the sweep (specification, section Restart).
     - ``inject_token`` followed by more than eight block attempts with zero
       further divergences. The upset itself cannot be made from the ports.
     - bench run passes (signoff bench check, commit e56f8c1)
   * - S6
     - The memory test reads the history only through port A, but the
       function also reads history through port B. A part with a defective
       port B read path passes test and replays in use.
     - serious
     - The history macros get a second March C- pass that writes through
       port A and reads through port B, included in the macro's fail bit
       (specification, section Test access port and memory test).
     - ``mbist`` on RTL and final netlists, plus a planted fault in the port
       B read data that sets the history fail bit.
     - bench run ``mbist_fault`` plants port B read faults on the history macros and sees them,
       and one on a link macro that port B never reads in the test (commit 77b99d4)

Closure findings
================

The first full pass (run R12) was read class by class, and each finding below
was fixed at its cause in run R13. The status gives the newest run's result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 26 10

   * - No.
     - Finding
     - Fix
     - Covered by
     - Status
   * - C1
     - About 104 nets of each checker leave it on 91 um of its north edge,
       and the global router sees no TopMetal1 over the primaries, so nets go
       round the die's edge (99 gcells over, 256 router violations).
     - Pins spread over the open end of the edge. TopMetal2 stays in the
       global router's range, which opens TopMetal1 over the engines, and a
       last stage routes again every net left on TopMetal2. Routing budget in
       the floorplan document.
     - Global and detailed routing of the top, sign-off routing check.
     - closed: run R17, global routing with no gcell over after 13 extra iterations once the clock delay cells left the primaries' clock pins (R16 and a trial had failed there), no congestion allowance and no iteration cap, every router pass ends with 0 violations, sign-off routing and antenna checks pass; run R18, with the engines' straps overlaid wider, routes with no gcell over after 20 extra iterations and 0 detailed-routing violations
   * - C2
     - The engine's outputs were sized for 10 fF, and a checker's port net
       carries about 0.3 pF (6.9 ns of slew at the top).
     - The engine's outputs are constrained with 0.3 pF.
     - Sign-off electrical check at both levels.
     - closed: run R17, the top's electrical check passes at every corner; the last repair stage (resize only) found no pin over the limits; run R18 likewise, after the last stage resized one buf_1 at the block buffer's A_DIN[45] to buf_2
   * - C3
     - The stock tree leaves 1.137 ns of skew across the levels.
     - Own trunk, branches and padding as a tree hook
       (``flow/lzmf_top/clock_tree.tcl``).
     - ``make flat-timing``.
     - closed: run R17, ``make flat-timing`` gives insertion 2.734 to 3.419 ns at slow and 1.197 to 1.523 ns at fast over every mode, skew 0.549 ns (func) and 0.613 ns (scan modes) at slow, 0.259 and 0.286 ns at fast; picture ``runs/pictures/r17_top_clock.png``; run R18: insertion 2.731 to 3.422 ns at slow and 1.197 to 1.526 ns at fast, skew 0.558 and 0.620 ns at slow, 0.261 and 0.290 ns at fast
   * - C4
     - Flat timing covered func mode only, on nominal parasitics.
     - Every mode at slow and fast with sign-off's capacitance factors.
     - ``make flat-timing``.
     - closed: ``make flat-timing`` times every mode at slow and fast (run R14)
   * - C5
     - ``scan_en`` was free in the memory test and timed at 115 MHz (bist
       setup -5.54 ns), and its change between shift and capture was timed in
       no mode.
     - The specification holds ``scan_en`` low in the memory test, and the
       capture mode leaves it free against the tester's clock.
     - Sign-off slack and sdc checks.
     - closed: run R14, bist setup met; capture times ``scan_en`` against the tester clock
   * - C6
     - The top had no repair after routing, and the engine's repair was held
       to footprints.
     - Two repair rounds on the routed top; footprints free and no buffer
       removal at both levels.
     - Sign-off slack and electrical checks.
     - closed: run R17, four repair rounds and a last resize-only stage (``flow/eco_resize.tcl``); the top's sign-off slack and electrical checks pass in every mode and corner; run R18 likewise
   * - C7
     - VSS read 1.99% at a clock buffer in the horizontal channel, whose outer
       rail no via stack reached, and the tap shapes were off the grid.
     - No cells in the channel rows beside an engine, taps on the 5 nm grid,
       drop maps from ``make ir-drop``; since R18 each engine strap overlaid
       by top TopMetal1 4 um wider a side, except over the checkers' pin
       spans.
     - Sign-off IR and DRC checks, ``make ir-drop``.
     - closed: run R18, sign-off IR passes at both levels and ``make ir-drop`` reads the top at 1.08% (VDD) and 1.02% (VSS) against its 1.25% share, the engine at 0.06% against 0.75%, the sums at 0.97% and 0.93% against 2%; R17 had read the top at 1.79% and 1.71%, the drop lying along the engines' 6 um straps (run record R17, section IR drop); drop maps of R17 and R18 in ``runs/pictures``
   * - C8
     - Well spacing at the block buffers' sides, a top wire on an engine's
       inner Metal4, one antenna net.
     - Keep-outs of 2.4 um beside the buffers, abstract openings that stop at
       the pin, antenna repair at global routing.
     - Sign-off DRC, LVS and antenna checks.
     - closed: run R17, DRC (R14's TopMetal2 spacing error gone with the straps moved), LVS and antenna checks pass at both levels; run R18 likewise; a stricter antenna probe, which sign-off does not make, lists two gates over 200, one inside the engine's history macro (run records R17 and R18, section Antenna probe)
   * - C9
     - Engine setup -0.178 ns, and two SRAM data pins at 0.81 ns of slew
       behind a buf_1 that the repair could not resize.
     - Repair after routing free to change footprints.
     - Sign-off slack and electrical checks of the engine.
     - closed: run R16, the engine's whole sign-off and its release run pass (setup +0.107 ns, hold +0.023 ns), with the repair after the clock tree aimed 0.5 ns and the one at global routing 0.15 ns above the limit
   * - C10
     - Engine mutants 24 of 30 against a bar of 26.
     - A timing case whose cycle counts the specification derives, and the
       survivors that no legal stimulus reaches listed with reasons.
     - Sign-off mutants check of the engine.
     - closed: run R14, 26 of 30 (86.7%), the four survivors listed with reasons in the verification plan
   * - C11
     - Review rows S2, S3, the four-state run on the final netlist, R8 and R9
       were open.
     - The stuck-sweep fault, the port timing table, ``make
       four-state-netlist``, and the runs of C1 and C7.
     - As in those rows.
     - S2 and S3 closed (stuck-sweep fault, port timing table, now of run R18); ``make four-state-netlist`` passes on R17's and R18's final netlists; R8 and R9 closed by C1 and C7
   * - C12
     - The engine read 50.7% against 52%.
     - Two rows fewer, and whole Metal4 tracks across.
     - ``make floorplan-checks``.
     - closed: 52.0% routed (run R14)


Release 1.2 findings
====================

Spare cells and a metal-programmable revision were reviewed in the same way
before release 1.2 was built. The status gives the result of release runs
R20 and R21 and of the metal-only trials T1 and T2 on copies of them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The IDCODE is a constant, so synthesis folds the version field, and
       tie cells added at placement drive nothing. The floorplan step removes
       dead logic and repairs tie fanout before the first project hook, which
       deletes the open cell of each pair and moves the used one to its load.
     - serious
     - The TAP takes the version bits as an input from ``lzmf_revision``, four
       tie pairs in the RTL. A hook before the floorplan sets dont_touch on the
       pairs and their nets, and a script places them side by side beside the
       TAP. Release 1.2 is built again from synthesis.
     - Routed top of R19, the trial's change list.
     - closed: runs R20 and R21 (the release run), the routed top holds the four tiehi and four tielo cells of ``u_revision`` side by side at (983.04, 1863.54) um, each bit's net on one cell of its pair; trial T1 moved bit 28 to the tiehi of its pair with no cell added (cells_added 0)
   * - E2
     - The chain check requires every scan flop on a traced chain, so about 40
       spare flops of an engine read as on none, and CI and ``make
       floorplan-checks`` fail at both levels.
     - serious
     - One prefix (``spare_``) for every spare, skipped by the stitch's flop
       list and by the scan and chain checks. The integration notes say which
       flops are on no chain.
     - ``make floorplan-checks`` on R19, ``make spare-probe``.
     - closed: runs R20 and R21 (the release run), ``make floorplan-checks`` passes with 24 spare flops in each engine and 12 in the top left off the chains; ``make spare-probe`` on R20's engine renamed one spare flop and the chain check failed on it
   * - E3
     - OpenDB refuses to connect a pin of a dont_touch instance, and
       ``global_connect`` skips dont_touch cells, so spares marked before a
       later ``global_connect`` keep open supply pins.
     - serious
     - Spares are tied and joined to the supply before dont_touch is set; the
       revision ties are let go while the grid's ``global_connect`` runs. The
       change list clears dont_touch on what it uses, reconnects and sets it
       again.
     - LVS and grid of R19, the trial's sign-off.
     - closed: runs R20 and R21 (the release run), LVS and grid pass at both levels with the spares in; trial T1's change list cleared and set dont_touch on every cell and net it rewired (OpenDB also refuses to disconnect from a dont_touch net), and its sign-off with ``[frozen]`` is recorded: 31 checks pass, ``levels`` and ``record`` fail for reasons outside the change (run record R20, section Metal-only trial); trial T2 on R21 signed the engine off again in its copy and ran with ``--record``, and both checks passed under their pending rows, which were taken out; run again without them (T2b) the trial's sign-off gives SIGNOFF PASS with 32 checks (run record R21, section Metal-only trial)
   * - E4
     - At a reach of 100 um the spares take 2.4% of the engine's cell area and
       utilization goes to 53.5%; rows added to bring it back move the
       horizontal channel off the TopMetal2 straps from three rows on.
     - serious
     - The engine keeps its outline and the spares are sized to keep the
       utilization within a point of 52%.
     - ``make floorplan-checks`` on R19, top DRC and die-area goals.
     - closed: runs R20 and R21 (the release run), engine utilization 52.4% with twelve clusters (twenty read 53.1% and sixteen 53.04% in development runs), the outline kept, top DRC and the die-area goals pass
   * - E5
     - Release 1.2 would read the same IDCODE as 1.1, so either release's
       memory-test SVF passes on the other, and a bench that holds its own
       copy of the value fails on a changed version.
     - moderate
     - Release 1.2 reads version 2 (``0x24C5A001``) and the trial moves it to
       3. Every bench and the SVF writer take the value from
       ``IDCODE_VERSION`` in ``rtl/lzmf_pkg.sv``.
     - Acceptance and bench on R19, the trial's bench and acceptance.
     - closed: runs R20 and R21 (the release run), the bench, the gate-level memory test and the SVF read ``0x24C5A001``; trial T1's patched bench and ``make eco-acceptance`` read ``0x34C5A001``, and the patched memory-test bench on the unchanged netlist fails on the IDCODE

Release 1.3 findings
====================

The power recovery of release 1.3 was reviewed in the same way before its
RTL changed. The status gives the result of run R26, of run R29 where the
repair stages after routing changed for the last items, and of the runs
before them (R22 to R23c, mutant runs M1 to M4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Port A of the history and link macros reads in every cycle. An enable
       "only when the read is used" depends on ``entry_valid`` of link data
       that arrives at 6.97 ns, and MEN's setup is 0.32 ns, which leaves
       1.14 ns against the 1.26 ns that the select alone needs (engine slack
       +0.061 ns in release 1.2).
     - serious
     - A port is enabled from flops that say a read can be used in the cycle
       (a walk issuing, a start possible, an extension with length left),
       never from its read data. The loop's speculative reads stay.
     - Placed timing at slow of the loop and of every new enable, and the
       routed engine's sign-off.
     - closed: run R26, the engine's sign-off passes with setup +0.116 ns and hold +0.017 ns; port A reads in 98.6% (history) and 95.4% (links) of the cycles; the enables first took the walk's state flops and set those paths 0.184 ns short (trial R23c)
   * - P2
     - The compare's word operands are the history capture flops, which are
       also the March C- read data. Held while no candidate is compared, they
       stay held through the whole memory test, and the first r0 reads a
       stale word, so a good macro fails.
     - serious
     - Only the window operands are held (stage 2, stage 3 and extension
       windows behind clock gates); the capture flops load in every cycle.
     - The locked bench's memory-test run and ``make acceptance`` on the
       final netlists.
     - closed: run R26, the locked bench's memory-test runs pass at both levels on RTL and on the synthesised and final netlists, and ``make acceptance`` passes (done within 10,464 cycles, all 18 fail bits clear, SVF matched)
   * - P3
     - The engine catches 26 of 30 mutants, at the bar, both benches hold
       twelve runs and the bench is locked. A mutant that only disables a
       power control changes no port and survives unless the proof ends, so
       one such draw fails the bar, and a test in a bench of its own does not
       count at the release bars.
     - serious
     - Mutants run on the first 1.3 RTL before any layout. Survivors that a
       port can show get a test in ``tests/bench/lzmf_extra_tb.sv``; the
       README states that it counts for ``--record`` only.
     - ``signoff run --only mutants`` at both levels on the first 1.3 RTL
       (M1) and after each RTL change (M2 to M4).
     - closed: M1 on the first 1.3 RTL before any layout, engine 26 of 30 and 16 of 20 with the locked bench (bars 26 and 14); the extra bench catches engine 90 and 104 and top 24 (M2); survivors 9, 11, 92, 93 and 105 change no output and are listed with reasons in the verification plan; R26's recorded sign-off passes the mutants check at both levels
   * - P4
     - The timer weighs Liberty ``when`` terms as if MEN and REN on one net
       were independent, so a port enabled half the time reads low, and the
       engine figure comes from ``u_ch0_primary`` alone while channel 1 runs
       another log.
     - serious
     - REN tied high on read-only ports. The macros' share checked against
       access counts and Liberty energies (``make power-breakdown``), and
       channel 1's primary measured on its own activity
       (``make power-channels``), the aim judged on the heavier.
     - Power record of 1.3 with both estimates and both channels.
     - open: REN is tied high on every read-only port and the timer now weighs port A exactly; by access and Liberty energies the write-only port B of the heads and link macros and the history's port B draw 3.37 mW an engine more than the timer gives (``make power-breakdown`` on R26), which puts an engine at about 36.3 mW against the 33 mW aim; channel 1's primary draws 31.23 mW against channel 0's 32.94 (``make power-channels``), so channel 0, which sign-off measures, is the heavier
   * - P5
     - The plan's bars (skew 0.620 ns, hold +0.005 ns) are release 1.1's,
       while R21 reads 0.575 ns and +0.028 ns, so a 1.3 layout could give
       away 1.2's margin and still pass. Fewer delay and hold cells at the
       top trade against the skew for about 0.6 mW.
     - moderate
     - The bars are R21's figures, and the top's balancing stays as in R21.
     - ``make flat-timing`` of the 1.3 release run.
     - open: run R47's ``make flat-timing`` reads a skew of 0.587 ns at slow (bar 0.575 ns) and a smallest hold of +0.016 ns at fast in ``shift`` and ``capture`` (bar +0.028 ns), where release 1.6 (R44) read 0.506 ns and +0.045 ns; R47's diode stages legalised every placed cell after the clock tree and the hold repair. ``make flat-timing`` now fails on these margins (``scripts/flat_timing/margins.py``, seen to fail on R47's figures by ``make flat-margins-probe``). The flow of commit 0044c80 locks the tree's cells and moves no cell in the diode stages; its top was not laid out to the end in run R48, so it is not measured

Later changes to the architecture get the same review, and their findings are
added to a table of their own.

Release 1.3 outline findings
============================

The engine outline of release 1.3 was reviewed in the same way before its
first layout. The status gives the result of release run R38, which made
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - At 222 rows the horizontal channel moves 15.12 um south under
       TopMetal2 straps kept at trial R15a's 30 um offset. The VSS strap then
       lies wholly over the channel and the VDD strap beyond it, so only one
       rail crosses and the grid generator adds its own 5 um strap beside the
       other, the DRC error of runs R13 and R14. Two 20 um straps with 5.0 um
       of wide-metal space need 45 um, so no strap can stay off the channel
       either.
     - serious
     - R15a's rule is kept: one VSS and one VDD strap each lie about 10 um
       over the channel, with the offset derived from the channel's position
       (14.88 um at 222 rows). ``make floorplan-checks`` tests both overlaps.
     - Top DRC of the release run, and the floorplan check failing on an
       offset that leaves one rail off the channel.
     - closed: release run R38 (``make release`` of the candidate 33319ff, commit e3a408f; release 1.3) derives the offset of 14.88 um, with VSS 9.76 um and VDD 12.34 um of their 20 um straps over the channel; its ``make floorplan-checks`` passes and its top DRC passes with ``--release`` (run record R38). The same check fails on a floorplan with the old 30 um offset (trial R32t: VSS wholly over the channel, a 5 um VDD strap of the grid generator's). Release run R36 read the same overlaps
   * - O2
     - The power plan kept "utilization within a point of 52% in the 1.2
       outline" as a bar while the outline moves, so one stated bar always
       fails.
     - minor
     - The bar reads 51.0 to 53.0% in the outline derived from the 1.3 cells.
       The pending row goes when the release run meets it.
     - ``make floorplan-checks`` of the release run.
     - closed: release run R38's ``make floorplan-checks`` reads 52.6% (363,297 um2 of cells over 690,515 um2) and passes at both levels, with ``signoff/pending`` empty (run record R38; R32 51.9%, R36 52.4%)

Release 1.4 findings
====================

These findings concern the fault output of release 1.4, made in metal on
release 1.3's routed top. Each row closes with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The fault flop's clock pin is joined to the nearest leaf, which can be
       a gated branch (the replay and block-buffer staging banks sit behind
       ``lzmf_clock_gate`` since 1.3) or the ``reg_clk`` side of the test
       clock mux. A one-cycle divergence or parity pulse in a cycle when that
       gate is closed gives the flop no edge, so ``fault`` stays low while the
       counter counts. Flat timing passes either way. A leaf chosen by
       distance may also not be the branch of the flop's chain neighbours,
       which would need a lockup latch that the spares do not hold.
     - serious
     - The clock pin joins an ungated ``clk`` leaf, with no gate or mux
       between root and leaf, on the branch of the flop's two chain
       neighbours. The change script traces the flop's clock path and stops
       before routing on a gate, a mux or another branch.
     - The patched bench on the changed top's final netlist, raising
       ``fault`` on an event of the other channel while its replay bank is
       idle. The change script's trace seen to stop once on a gated leaf.
     - closed: the leaf is ``clknet_leaf_12_clk_band_regs``, 22 plain buffers
       from ``clk``, shared by both chain neighbours (runs E1 and R39); the
       gate-level runs of the patched bench pass on the changed top's
       netlists, the rounds with one channel idle among them (E1 24 of 24,
       R39's sign-off); ``make eco-clock-probe`` stops with FLW-0806 at
       ``u_ch0_buffer.u_beat_gate.u_cell`` before routing
   * - F2
     - ``make signoff`` rebuilds 1.3 and applies the change to that rebuild,
       and ``[frozen]`` compares the changed copy with the same rebuild. If
       the tools or the thread count drift, the rebuilt base differs from the
       released masks and ``[frozen]`` still passes, so the metal masks would
       not fit 1.3's base layers.
     - serious
     - A digest of 1.3's routed top (each instance's master, place and
       orientation, the pins and each non-metal GDS layer) is committed from
       R38's database (``eco/base_digest.txt``). ``make eco-start`` compares
       the rebuilt start with it and stops on any difference.
     - The digest comparison in the release run, and a start with one
       instance moved seen to fail it.
     - closed: R39's rebuilt top matches the digest (614 lines) and its
       top netlist is R38's byte for byte; ``make eco-start-probe`` fails on
       bucket 3a with ``_05610_`` moved by one site
   * - F3
     - The project's scan, chain and spare checks skip cells by the
       ``spare_`` prefix and expect spare flops on tied clocks. 1.4 puts a
       spare flop on a chain and on the clock tree, so the chain check
       reports 390 flops against the definition's 391, or a broken chain, or
       leaves the flop out silently.
     - moderate
     - A spare is skipped only while it is unused (outputs open), never by
       its name alone. A used spare is checked like any other cell.
     - ``make floorplan-checks`` and ``make acceptance`` on the changed top,
       counting 391 on that chain and shifting through the new flop.
     - closed: R39's changed top has 2,936 of 2,936 scan flops on a chain,
       11 unused spares left off; the nearest link was on chain 12 of 389
       flops, which now counts 390 (not 391 as planned), and acceptance
       shifts it at 390 and sees its planted break at 389; ``make
       spare-probe`` fails on a used spare flop at both levels
   * - F4
     - 1.3's constraints stay as they are, so ``fault`` has no output delay
       in any mode (an unconstrained endpoint at sign-off). Adding it to the
       shared constraint files instead fails 1.3's build and CI on a
       constraint that matches nothing, and the handed-off SDC then lacks the
       pin.
     - moderate
     - The ``eco/`` patch adds ``fault``'s output delay, 45% of the ``clk``
       period, in all four modes to the copy's constraints, and the copy's
       SDC is the one handed off.
     - The ECO configuration's ``constrained`` and ``sdc`` checks on the
       changed top, and a hand-off SDC that names ``fault``.
     - closed: ``constrained`` and ``sdc`` pass on the changed top (E1, R39);
       R39's hand-off SDC of each of the four modes sets ``fault``'s output
       delay (3.9127 ns max in func)

Release 1.5 findings
====================

These faults were found in release 1.4's sources after its release. Release
1.5 mends them in a new layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A block goes stored after two aborts. When its committing end word is
       taken into the FIFO, the sequencer restarts both engines again, so
       the next block waits for a second sweep (its first token 521 cycles
       after its first beat instead of 19). The extra restart also spends a
       mode 2 injection written during the stored emission, and counts as
       the first restart of a mode 3 one.
     - serious
     - No restart at the stored commit. Mode 3 also ends at a checker
       restart while its channel is in ``STORED``, so one written during a
       replay still ends with that block.
     - ``inject_token``: first-token delays after each kind of commit,
       ``STATUS`` after a stored commit, modes 2 and 3 written during a
       stored emission and mode 3 during a replay, on each channel.
     - closed: fails on 40e8d69, passes from commit dbf86bb on (run R41)
   * - G2
     - The requester keeps ``reg_req`` high after it has seen ``reg_ack``,
       and ``rst_n`` comes in between. ``rst_n`` clears the ``clk`` side of
       the handshake, which then serves the still-high request again, so
       ``INJECT_TOKEN`` or ``CTRL`` holds a write that was made before the
       reset.
     - serious
     - Release 1.5 recorded on ``reg_clk`` that the requester had seen
       ``reg_ack`` and acknowledged the request again without an access
       (see G4). Since commit fa9ce00 the ``reg_clk`` side answers each request
       once, keeps the answer across ``rst_n`` and sees ``rst_n`` only
       through a synchronizer, and the ``clk`` side makes no access after
       ``rst_n`` until the ``reg_clk`` side has settled.
     - ``reset_core``: held writes with ``rst_n`` after the acknowledge is
       seen and in every ``clk`` cycle of the transfer.
     - closed: fails on 40e8d69, passes from commit 9b24668 on (run R41)
   * - G3
     - ``reg_rst_n`` clears the ``clk`` side of the handshake at any point of
       the ``clk`` period, while ``access`` enables registers that only
       ``rst_n`` resets. A write in its access cycle can leave a register
       with a mix of old and new bits, and clearing the two handshake flops
       in the wrong order repeats a held write.
     - serious
     - ``reg_rst_n`` clears no ``clk`` flop. The ``clk`` side follows
       ``reg_req``, which the requester lowers in its own reset.
     - ``make rdc``, which lists every reset-domain crossing of the top's
       RTL against its allow list.
     - closed: ``make rdc`` fails on 40e8d69 with twelve crossings into
       ``cfg_depth`` and the injection registers, and passes from commit
       9b24668 on

Findings after release 1.5
==========================

These faults were found in release 1.5's sources after its release, and G6
in the first layout of their mend. Release 1.6 (run R44) holds the mend of
all three.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G4
     - ``rst_n`` comes while the requester holds ``reg_req`` after seeing
       ``reg_ack``. The ``clk`` side acknowledges the still-high request
       again without an access, and the acknowledge reaches ``reg_ack``
       after ``reg_req`` has fallen, where the requester takes it for its
       next request. That write is never made, and a read returns 0.
     - serious
     - ``reg_ack`` is set and cleared on ``reg_clk`` only, while ``reg_req``
       is high, for a request taken and not yet answered. ``rst_n`` reaches
       ``reg_clk`` through a synchronizer instead of clearing ``reg_ack``,
       so the requester and the port never see it differently, and no
       acknowledge without an access is needed.
     - ``reset_core``: writes held one or three ``reg_clk`` cycles past
       the acknowledge, ``rst_n`` in every ``clk`` cycle of that phase and
       the next request raised as ``reg_ack`` is seen low; the bench-wide
       register port monitor.
     - closed: fails with 813cb6d's RTL, passes with the RTL of commit
       fa9ce00 on; laid out in release 1.6 (run R44)
   * - G5
     - ``reg_rst_n`` cuts a request off before the register file has seen
       it, and the requester's reset moves ``reg_write``, ``reg_addr`` and
       ``reg_wdata``. The synchronized request still lasts two or three
       ``clk`` cycles and is served with the moved fields, a write that no
       request carried.
     - serious
     - The ``reg_clk`` side takes the fields into ``reg_clk`` flops with the
       request, and the ``clk`` side reads only those. ``reg_rst_n`` clears
       neither them nor any ``clk`` flop.
     - ``reset_reg``: a read of ``ID`` cut off by ``reg_rst_n`` with the
       fields moved to a write of ``CTRL``, at 38 points from 0.5 ns after
       the request to the cycle before its acknowledge.
     - closed: fails with 813cb6d's RTL, passes with the RTL of commit
       fa9ce00 on; laid out in release 1.6 (run R44)
   * - G6
     - The scan stitch ends a top chain on a flop that only a synchronous
       reset clears: three chains of the mend's first layout (run R43) end
       on ``reg_rdata``, which has no reset since G4's mend. In ``func``
       mode ``scan_out`` shows that flop, and it is unknown after reset
       until the first register read.
     - minor
     - The stitch counts only flops with an asynchronous reset as ending a
       chain, for every chain of the top, and stops (``FLW-0917``) if a
       chain would end on any other flop.
     - ``make four-state-netlist``, which samples ``scan_out`` in ``func``
       after reset.
     - closed: fails on R43's final netlists (727 unknown samples), passes
       on R44's (release 1.6)
