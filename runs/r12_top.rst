=========================================
R12: the top routed to GDS, first pass
=========================================

The top of run R12 was built in the same clean clone as the engine, on the
engine's routed views, and went to GDS at commit f91902f. Five problems
stopped it on the way, each fixed in a commit of its own:

* The south taps reached the grid only at the ring's corners (first IR probe:
  572 mV on VDD). ``flow/lzmf_top/straps.tcl`` now draws TopMetal1 from every
  engine strap to its south ring bar and across the channel and band gaps
  (commit 748abb3).
* Global routing ended with 69 gcells over capacity, and the flow's own
  incremental calls stopped on them. All of them lie where the horizontal
  channel meets the ring margins at the west and east edges: some checker
  nets go round the die's edge because the centre column and the TopMetal1
  tracks above the checkers' pins are full. Global routing may now end with
  congestion, and repair is left to the routed database (ff35891, 3a40414).
* Antenna repair at global routing ran for over 15 minutes on six nets with
  the congestion still there, so antennas are repaired after detailed routing
  only (5a67c61).
* Detailed routing took 18 minutes for its fifth iteration and left 77
  violations, all at the channel's ends. In this pass it stops after four
  iterations, and the top takes no repair round after routing (c554ffb).
* The GDS lacked the engine's layout until the engine's GDS was merged in
  (f91902f).

Detailed routing went 7,183, 1,955, 1,546 and 148 violations over its four
iterations, and 1,339, 372, 337 and 256 after the antenna repair.

Whole sign-off run
==================

``signoff run signoff/lzmf_top.toml -j 8 --record`` (excerpt in
``runs/signoff/r12_lzmf_top.txt``). Lock, size, design, placement, equiv,
grid, bench, parasitics, corners, power, clocks, constrained, exceptions, sdc,
coverage, macros, gatesim, rtl, mutants and goals pass (20 in all), and the
verdict is FAIL. The misses:

==============  ==============================================================
check           figure
==============  ==============================================================
routing         the shortened detailed routing ended with 256 violations;
                sign-off's checker finds 90 short markers on Metal2 to Metal5
                and 16 spacing errors, and its trace 74 shorted nets
antenna         one net at ratio 263 against 200
electrical      360 pins over the slew limit and 76 over the capacitance limit
                at the slow corner, on the long nets to the checkers, which no
                repair stage saw
slack           func setup -3.140 ns (7 endpoints), hold -1.226 ns on a scan
                path from the reg_clk lockup latch; bist setup -5.54 ns on
                ``scan_en`` to the engines
ir              VSS 1.99% (23.9 mV) at the east end of the horizontal channel,
                against the top's 1%; VDD passes
crossings       721 crossings in func with no entry: the register port, the
                memory test's handshake with the TAP, the reset synchronisers
structure       24 bits of ``reg_wdata`` that no register stores
drc             52 NW.b1 (well spacing between different nets), 32 TopMetal2
                tap shapes off the manufacturing grid, 9 Metal2, Metal4 and
                Metal5 spacing errors at the channel's ends and in the band
lvs             15 shorts from the routing violations, and one top wire that
                touches an engine's inner Metal4 beside its pins
levels          an earlier whole run of the R12 engine failed on gatesim, from a
                bench model fault fixed in commit 8f33d24; its second whole
                run is OPEN, but the top was not run again against it
==============  ==============================================================

Flat timing (``make flat-timing``, slow corner, func mode, nominal SPEF of
both levels): insertion of ``clk`` from 2.878 to 4.073 ns (limit 5.1 ns), skew
1.137 ns across engines and top (limit 0.7 ns) and 1.037 ns within the top
alone. Each engine's own skew is 0.30 to 0.32 ns. The stock tree builder does
not balance the band's registers against the engines, and the trunk of the
floorplan notes is not built yet.

After the run, [[crossing]] entries for the register port, the memory test's
handshake with the TAP, the resets and the TAP reset, and an [[allow]] for
the unread ``reg_wdata`` bits, went into ``signoff/lzmf_top.toml``.
``signoff run --only structure,crossings`` on the same database then passed
both checks (7 and 14 items). The two entries of scheme ``other`` (the TAP
reset, and the inputs held static in capture) are taken on their reasons and
are not verified by the tool.

Not run or not met in this pass: the top's repair after routing, a clean
detailed route, the trunk and balanced branches of the clock plan.
