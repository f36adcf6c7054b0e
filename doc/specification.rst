===========================================
landerneau-lzmf specification
===========================================

landerneau-lzmf is the LZ77 match finder of the event-recorder storage
controller. It compresses two channels of sensor logs in 4 KB blocks on their
way to flash. Each channel has a primary and a checker engine that run the same
hash-chain search, the checker two cycles behind, and the top compares their
outputs in every cycle. A block on which the engines disagree is compressed
again from its first byte, and after a second disagreement it is sent stored.

The block is built in IHP SG13G2 at 115 MHz as four identical hardened
partitions (``lzmf_engine``) under one top (``lzmf_top``). This document is the
specification of record. Names of levels, instances, clocks, resets, modes and
ports are binding, because the sign-off limits use them.

.. contents::
   :local:
   :depth: 1

Names
=====

========================================  ==========================================================
item                                      name
========================================  ==========================================================
top level and module                      ``lzmf_top``
partition and module                      ``lzmf_engine``
engine instances                          ``u_ch0_primary``, ``u_ch0_checker``, ``u_ch1_primary``,
                                          ``u_ch1_checker``
clocks (SDC name equals the port)         ``clk`` core, ``reg_clk`` register port, ``tck`` TAP
resets, active low                        ``rst_n``, ``reg_rst_n``, ``trst_n``
modes                                     ``func``, ``shift``, ``capture``, ``bist``
========================================  ==========================================================

Compression
===========

This section defines the token stream exactly. The RTL, the reference model in
``model/`` and the testbench all follow it, and the tokens of a block depend
only on its bytes and on the walk depth in force at the first beat of the
attempt that emits them (the block's first attempt or its replay). Timing and
backpressure change cycle counts, never tokens.

Blocks
------

A block is exactly 4096 bytes, which is 1024 beats of the 32-bit input stream.
Byte ``b[4k+j]`` of a block travels in bits ``8j+7:8j`` of beat ``k``, so the
stream is little-endian. Positions run from 0 to ``N-1`` with ``N = 4096``.

Hash
----

Every position ``p`` with ``p <= N-3`` has a 9-bit hash of its three bytes::

    h(p) = ((b[p] << 1) ^ b[p+1] ^ (b[p+2] << 5) ^ (b[p+2] >> 3)) & 0x1FF

All operands are taken as unsigned integers before the mask.

Chains
------

Positions are inserted in order, every position from 0 to ``N-3``, whatever the
parse does with them. Inserting ``p`` sets ``prev(p)`` to the newest earlier
position of the same block with the same hash (none if there is no such
position) and makes ``p`` the newest position of ``h(p)``. Positions of earlier
blocks never appear in a chain.

Parse
-----

The parse starts at ``p = 0`` and repeats until ``p = N``:

1. If ``N - p < 3`` the token is a literal of ``b[p]`` and ``p`` advances by 1.
2. Otherwise the walk visits the candidates ``c1 = prev(p)``,
   ``c2 = prev(c1)`` and so on. It stops before a candidate that does not
   exist, before a candidate at a distance ``p - c`` over ``MAX_DISTANCE``
   (2032), and after ``DEPTH`` candidates.
3. Each visited candidate ``c`` has a probe window
   ``W(c) = min(8 - (c mod 4), N - p)`` and a probe length ``L(c)``, the
   number of leading bytes with ``b[c+i] = b[p+i]`` for ``i < W(c)``. The
   comparison may run past ``p`` (``c + i >= p``), which is how runs of equal
   bytes match at distance 1.
4. A candidate whose probe length equals its window is a full probe. The walk
   stops at the first full probe, and its match is extended: the comparison
   goes on from ``i = W(c)`` while ``b[c+i] = b[p+i]``, up to a total length of
   ``min(MAX_LENGTH, N - p)``.
5. Without a full probe the best candidate is the one with the longest probe
   length, the nearest (first visited) on a tie.
6. If the chosen length is 3 or more the token is a match of that length and
   distance ``p - c``, and ``p`` advances by the length. Otherwise the token is
   a literal of ``b[p]`` and ``p`` advances by 1.

After the last token of a block the engine emits an end token.

=================  ======  ==========================================================
constant           value   origin
=================  ======  ==========================================================
``N``              4096    block size
``MIN_LENGTH``     3       shortest match
``MAX_LENGTH``     258     longest match
``MAX_DISTANCE``   2032    2048-byte history less the 16-byte lookahead (see below)
``DEPTH``          1..15   ``CTRL.depth`` sampled at an attempt's first beat, 0 taken as 1; reset 4
=================  ======  ==========================================================

The history holds the last 2048 bytes received, and it is written on the input
side while up to 16 bytes wait in the lookahead beyond the byte being
compared. A candidate farther than 2032 bytes could therefore read bytes that
have already been overwritten by the block's own future, and both engines would
emit the same wrong match, which lockstep cannot see. The walk and the model
reject it.

Throughput and walk depth
-------------------------

Each channel must average at most two cycles per input byte on the sustained
workload. Nearly all of an engine's time goes to the walk, one candidate a
cycle, so the reset depth is set from the cycle model
(``python3 model/lzmf_model.py --workload --depth D``, an estimate) on the
sensor-log workload of ``tests/cases``:

=====  ===========================  ==========================
depth  cycles per byte, slower      bytes covered by matches,
       channel (estimate)           channel 0 and 1
=====  ===========================  ==========================
4      1.74                         58% and 64%
6      1.97                         65% and 64%
8      2.21                         65% and 65%
=====  ===========================  ==========================

Depth 6 and 8 cover up to seven points more of channel 0 but leave no margin
for the RTL's own overheads, so ``CTRL.depth`` resets to 4. Software may raise it where the
input rate allows.

Token format
============

Tokens are 32-bit words. Bits 31:30 give the kind.

======  ============  ==========================================================================
kind    name          fields
======  ============  ==========================================================================
``00``  literal       ``[7:0]`` the byte; other bits zero
``01``  match         ``[24:16]`` length, 3 to 258; ``[10:0]`` distance, 1 to 2032; other bits zero
``10``  stored        ``[12:0]`` byte count (4096); followed by 1024 raw words of the block,
                      little-endian as on the input
``11``  end           ``[12:0]`` byte count, 4096 for a committed block and 0 for an abort
======  ============  ==========================================================================

On the top's token stream ``tokN_commit`` is high on the end word that closes a
good block, and ``tokN_abort`` is high on the end word (count 0) that cancels
every word since the last commit. Both are qualified by ``tokN_valid`` and
``tokN_ready`` like the data. A block's words always leave in order, and no word
of an attempt follows its commit or abort. The flash path keeps the words after
a commit, discards them at an abort, and the block that follows an abort is the
same block again: compressed on the replay, or stored after the second
divergence.

Example: the 8-byte prefix ``41 42 43 41 42 43 41 42`` of a block gives
literal ``0x00000041``, literal ``0x00000042``, literal ``0x00000043`` and
match length 5 distance 3 ``0x40050003`` (the match runs past its own start).

Engine
======

The engine receives a block as 32-bit beats and returns its tokens. Its ports
are listed in ``doc/interface.rst``. It holds four kit SRAMs behind wrappers:

=============  ================================  ====================================================
instance       kit cell                          content
=============  ================================  ====================================================
``u_history``  RM_IHPSG13_2P_512x32_c2_bm_bist   bytes ``p..p+3`` of ``p mod 2048``, word ``p[10:2]``
``u_heads``    RM_IHPSG13_2P_512x16_c2_bm_bist   one entry per hash value
``u_link0``    RM_IHPSG13_2P_512x32_c2_bm_bist   ``prev`` of positions with ``p[1] = 0``
``u_link1``    RM_IHPSG13_2P_512x32_c2_bm_bist   ``prev`` of positions with ``p[1] = 1``
=============  ================================  ====================================================

A link word at address ``p[10:2]`` holds the entries of two positions: bits
15:0 for ``p[0] = 0`` and bits 31:16 for ``p[0] = 1``. Heads and link entries
are 16 bits:

=========  ================================================================
bits       field
=========  ================================================================
``15``     parity, so that the 16 bits have even parity
``14:12``  generation, 1 to 7; 0 marks an invalid entry
``11:0``   position within the block
=========  ================================================================

An entry is valid when its generation equals the engine's current generation.
The generation starts at 1 after a reset or restart and advances at each block
end. At the end of a block with generation 7 the engine sweeps its memories
and starts again at 1, because entries of the old generation 1 would otherwise
read as valid.

Sweep
-----

After ``rst_n``, after ``in_restart`` and at a generation wrap, the engine
writes all 512 words of its four macros through port B: heads and links with
invalid entries of correct parity, history with zeros. The sweep takes 512
cycles, during which ``sweep_busy`` is high and ``in_ready`` is low. The history
parity flops are cleared by the same events. The SRAMs power up with random
contents, so the sweep is what makes the primary and the checker equal.

Restart
-------

``in_restart`` is a synchronous soft reset. In the cycle after it every control flop
of the engine holds its reset value, the generation and the history parity
flops included, and the sweep starts. The data flops at the macro pins and in
the wrappers have no reset, because nothing reads them before they are
written again. The top uses it after every
divergence, so one transient fault in an engine's state costs one replay.

Pipeline
--------

Input beats enter a 16-byte lookahead ring and are written from it to the
history through port B, one word a beat, in a cycle in which port B does not
read. ``in_ready`` is high when the lookahead
has room for four bytes, no sweep is running and the block's 1024 beats have
not all arrived.

The hash unit inserts one position a cycle once its three bytes have arrived.
It reads the head through port A of ``u_heads``, writes the new head through
port B, and writes the link entry through port B of ``u_link0`` or
``u_link1`` one cycle after the read. It writes whole link words: the first
position of a word is written with the other half invalid, the second with the
first half held in flops. A head read of the hash written in the same cycle is
served from the written value.

The hash unit also keeps a copy of the link entries it wrote for the 16
newest positions, parity included, in flops. The walk takes its first
candidate from that copy instead of a link read, which saves one cycle per
token. Once the port is free, the next walk starts at the position that the
best match so far predicts, from registered data. It is kept if the decision
lands there and dropped otherwise, and when that position has no candidate
its literal follows one cycle later. The end word waits until every position
of the block is inserted.

The match-select loop issues one candidate a cycle. In each cycle it takes the
link entry that the link macros return, checks generation, distance and depth,
and drives the next address of the history and of both link macros. The link
read is late in the cycle (about 6.97 ns after the clock at the slow corner,
derated), so everything else that the loop uses comes from flops. The history
word of candidate ``c`` arrives together with its link entry. The next history
word (``c[10:2] + 1``) is read through port B in the following cycle. These
reads have priority over input writes, which wait in the lookahead ring. The
comparator checks up to 4 bytes of a candidate a cycle against the lookahead,
and after a full probe extends the match one history word a cycle through
port A. The compare width is fixed at 4 bytes, one history word, and is not a
parameter. It is the widest of the 2 to 4 bytes that the requirements allow.

A wrapper serves a read of the word that its port B writes in the same cycle
from the written data, one cycle later, as the macro's own output is undefined
in that case. The wrapper stages port B's write in every cycle in which its
user may write, and takes the previous read's address from the match-select
loop, which rebuilds it from the link capture flops, so the selection is ready
early and no late address lands on a flop. The 18 word-address bits of a link
word sit on the data pins between the junction of the two link macros and
their address pins.

Memory enables and clock gating
-------------------------------

The loop's next address comes from link data late in the cycle, and whether a
read is used is known only in the next cycle, so port A of the history and
link macros cannot be enabled by the read itself. Each port is enabled instead
from flops, in every cycle in which a read can be used. Reads that turn out
unused are dropped after capture, as before. Port A of every two-port macro is
read-only in function, so its ``REN`` is tied high and ``MEN`` alone enables
it. The timer weighs a Liberty ``when`` term of two pins as if they were
independent, and with ``MEN`` and ``REN`` on one net it would put a port that
reads half the time at a quarter of its read energy.

==============  ================================================================
port            enabled in function
==============  ================================================================
history A       a walk is issuing, a walk may start, or an extension has length left
link A          a walk is issuing a candidate whose link entry can still be
                followed (issued count + 1 below the depth), or a walk may start
heads A         a position is inserted
history B       an input write, a second-word read or a sweep write
heads, link B   a write
==============  ================================================================

A walk may start only while the block is open and either its position's first
entry is of the current generation or a candidate is ready at one of the next
nine positions. Every start needs one of these, so the enable is a superset of
the reads that a start makes. The walk's state flops, which begin its longest
paths, drive none of these enables.

Register banks that load on an enable sit behind ``lzmf_clock_gate``, and each
gate's enable comes from flops through a few gates, because the gate's setup
is checked at its own early clock. A gate may open in cycles in which its
bank keeps its value, never the other way round. ``scan_en`` holds every gate
open in shift, and in capture a gate follows its enable like any other logic.

================================  =====  ==================================================
registers                         bits   gate opens
================================  =====  ==================================================
recent link entries (16 banks)    256    the entry of that position is written, or reset
held link entry                   16     the first position of a link word is written
stage 2 window                    64     a candidate is issued
stage 3 window, aligned           32     stage 2 holds a candidate
extension window                  32     the first extension stage is valid
staged port B write (4 wrappers)  25-41  a write may be due
bypass word (4 wrappers)          16-32  a read follows a staged write
memory-test sequencer and access  --     the test is starting or running, or reset
lookahead ring (4 slots)          128    a beat is accepted into the slot, or reset
history parity (16 groups)        512    a word of the group is written
================================  =====  ==================================================

Only the compare's window operands are held while no candidate is compared.
The history capture flops load in every cycle, because they also carry the
memory test's read data, and a held capture would make the first read of the
test return a stale word.

Walk timing
-----------

The hash unit inserts one position a cycle, and the walk at a position starts
only once that position's link entry and the eight bytes from it are written,
so no block takes less than one cycle a byte. Above that floor the walk sets
the pace. A walk checks one candidate a cycle from the cycle after it starts. A probe that ends in the
candidate's first history word is decided in the next cycle, and one that
needs the second word a cycle later. Once the walk has issued its last
candidate, the walk at the predicted position is started ahead as soon as
that position is ready in the same sense, and it is kept when the decision
lands there. It starts from a copy of the next positions' links taken a cycle
earlier, so nothing is started ahead in the first cycle after the position
moves.

Two steady patterns give figures that the testbench checks on the timing
case, with the input always valid and the output always ready, as the cycles
between the tokens that start at bytes 1024 and 3072:

* At depth 1, groups of eight bytes: a match of three whose copy is
  word-aligned, then five literals, each with a single candidate that differs
  in its first byte. A walk starts from idle in cycle 0, checks its candidate
  and starts the next position's walk ahead in cycle 1, decides the literal
  and keeps that walk in cycle 2, when the kept walk checks its candidate,
  and decides the second token in cycle 3. The position has just moved, so
  the next walk starts from idle in cycle 4. Two tokens take four cycles, and
  a group of six tokens takes 12 cycles (1.5 cycles a byte).
* At depth 4, groups of sixteen bytes: a match of five (A) whose four
  candidates all probe five bytes, then a full probe of seven bytes that is
  extended to eleven (B). A's walk takes seven cycles: its start, four checks
  and two cycles for the second word of the last probe. A's best length is
  known by then, so B's walk is started ahead and kept. B takes seven more
  cycles, three checks until its first candidate's full probe is known and
  four of extension. These 14 cycles fit in the 16 in which the hash unit
  inserts the group, so the group takes 16 cycles (one cycle a byte).

Parity
------

The history has one parity flop per word, written with the word. Parity is
checked on the history words of each candidate that passes the walk's validity
checks, on every head read of the hash unit, and on every link entry that the
walk uses, one cycle after the read. Reads that the loop issues speculatively
and then discards are never checked. The second history word of a candidate is checked only when it is compared.
A parity error raises ``par_err`` for one cycle, and one bad word can raise it
more than once. Tokens are not changed by it.

``cfg_inject_parity[m]`` held high for one cycle inverts the parity bit of the
next write to memory ``m`` (0 history, 1 heads, 2 link 0, 3 link 1), so the top
can reach every parity checker without reaching inside the engine. An
injection during a sweep is seen only on the heads, because history and link
words are always written again before anything reads them.

Configuration
-------------

``cfg_depth`` is sampled when the first beat of a block is accepted and holds
for the whole block. A replay samples it again with its first beat. A register
write in mid-block therefore reaches the primary and the checker at the same
point of their streams.

Top
===

Channel data flow
-----------------

Beats of ``inN_data`` are written into the channel's block buffer, a
single-port 512x64 macro that holds a whole 4 KB block. The feeder reads the
buffer and drives the primary's input. Every checker input is the primary's
input delayed by exactly two registers in the stagger: stream, restart, token
ready, configuration and reset release. The primary's outputs (``tok_valid``
and ``tok_ready`` taken together, ``tok_data``, ``tok_end``, ``in_ready``,
``sweep_busy`` and ``par_err``) are delayed by two registers too and compared
with the checker's in every cycle. The compare runs from reset on, during
sweeps as well, so a checker that stops or never finishes its sweep is
flagged like any other fault.

Compared tokens enter a token FIFO of 16 words ahead of the output stream. The
primary's ``tok_ready`` is high only while the FIFO has room for every token
already in flight (stagger, compare and FIFO write, eight words), so output
backpressure never drops a token and never stalls the two engines on different
tokens.

The input of a new block is accepted once the previous block's commit has been
accepted on the token stream. Until then ``inN_ready`` is low.

The top's register banks that load on an enable are clock-gated as in the
engine, one gate a bank, with enables from flops. A gate may open in cycles in
which its bank keeps its value.

==============================  =====  ==================================================
registers (each channel)        bits   gate opens
==============================  =====  ==================================================
feeder prefetch words (2)       128    the word's read data returns
feeder input word               32     a beat is taken
buffer input beat               32     a beat is accepted
buffer low beat                 32     an even beat is registered
buffer read capture             64     a read was issued
replay held word                64     a stored read returns
token FIFO entries (16)         544    the entry is written
token output word               32     a word waits in the FIFO or is held
held output word                34     a word waits while the output is taken
block counters (4)              64     the counted event
parity error counters (2)       16     a parity error below saturation
==============================  =====  ==================================================

The memory-test sequencer of the block buffers is gated like the engine's.

Divergence
----------

The channel flags a divergence when a compared output differs or when either
engine raises ``par_err``. ``in_ready``, ``sweep_busy``, the token fire and
``par_err`` are compared in every cycle, and ``tok_data`` and ``tok_end`` only
on a fire, because an engine's idle token register holds no defined value.
Both engines' outputs are registered on arrival at the hub, and the primary's
pass the two stagger registers after that. The flag is registered two cycles
after the checker's token leaves its partition, inside the four-cycle limit. After a flag the compare is masked until
the restarted checker's outputs reach it, so one fault counts as one divergence
per attempt.

Replay and stored blocks
------------------------

``lzmf_replay`` keeps one state per channel:

=================  =====================================================================
state              behaviour
=================  =====================================================================
``FIRST``          first attempt; compared tokens go to the FIFO
``REPLAY``         second attempt after one divergence
``STORED``         after a divergence in ``REPLAY``: the block is emitted stored
=================  =====================================================================

On a divergence the sequencer drops the failed attempt's tokens that have not
yet entered the FIFO, writes an abort word into the FIFO behind the tokens
already there, and restarts both engines (the checker through the stagger).
The feeder then starts again from the block's first beat, and the engines
sweep before they accept it. In ``STORED`` the sequencer writes a stored word,
the 1024 raw words from the block buffer and a committing end word. The
engines were restarted at the divergence that entered ``STORED``.

A divergence flagged while no block is open (for example a checker that
never finishes its sweep after ``rst_n``) counts against the next block. In
``STORED`` the block's input is accepted into the buffer and emitted stored
without waiting for either engine.

A block ends with the committing end word. The buffer is released when that
word is accepted on ``tokN``, and the next block's input is accepted from then
on. Input beats of the current block that arrive during a replay or stored
emission are written to the buffer as usual.

Replay rules
------------

The replay protocol was model-checked in Murphi before ``lzmf_replay`` was
written (``make model``: ``model/replay_messages.m`` for the messages between
sequencer, engines, compare, FIFO, buffer and flash path, and
``model/replay_pipeline.m`` for the pipeline cycle by cycle). The naive reading
of the rules above failed in the models in the ways listed below, and these
rules are what the models hold to:

* An attempt is open from reset and from each buffer release, not from its
  first beat. A divergence during a sweep costs the attempt, so the stream may
  begin with an abort, or have an abort directly behind a commit.
* An abort waits for a free FIFO slot, and up to two can be pending. The
  primary's ``tok_ready`` is low while an abort is pending, and the stored
  emission waits until none is. The channel's state changes at the flag, not
  when the abort is written.
* The primary's ``tok_ready`` is high only when no abort is pending and the
  registered FIFO count plus the words in flight plus one is at most the FIFO
  depth. Words that the mask will drop count until they are dropped.
* The restart is registered. The mask covers the compare cycles from one after
  the flag to the restart latency plus one plus the two stagger stages plus any
  other register stage that both engines' outputs pass before the compare, and
  it blocks FIFO writes as well as flags. It waits for the checker's restart,
  not the primary's.
* The feeder has its own beat pointer, which stops after beat 1023. It returns
  to beat 0 only at an abort (the same block again) or at buffer release (the
  next block). It stays idle between the end word and the release.
* The stored emission reads beat ``i`` only once beat ``i`` has been written to
  the buffer. It starts as soon as the aborts are written, without waiting for
  the mask or the sweep.
* In ``STORED`` a divergence only restarts the engines. No abort is written,
  and the emission goes on.
* Between the committing end word entering the FIFO and its being taken, a
  divergence restarts both engines and nothing else: no abort and no change of
  state.
* Release, when the commit is taken, sets the state to ``FIRST`` and the feeder
  to beat 0 without restarting the engines. The engines are restarted at the
  divergence that enters ``STORED``, not again at the stored commit.
* Compare words, aborts and stored words never meet at the FIFO's one write
  port.
* Every divergence flag counts in ``CHn_DIVERGENCES``, those in the commit gap
  and in ``STORED`` included.

The models are small (two or three beats a block, a FIFO of two or three
words, a sweep of two cycles). They leave out token contents and walk delays,
generation-wrap sweeps, configuration sampling, the injection logic, buffer
port arbitration, ``rst_n`` in mid-traffic and faults in the top's own logic.

Registers
---------

The register file is in the ``clk`` domain. The register port is a four-phase
handshake from ``reg_clk``: the requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the register file answers
with ``reg_ack`` (and ``reg_rdata`` stable while ``reg_ack`` is high), the
requester lowers ``reg_req`` and the register file lowers ``reg_ack``. The map
and the fault injection controls are in the Interface document, section
Register map.

Each request is served once. The register port's ``reg_clk`` side takes a
request at the first ``reg_clk`` edge at which it sees ``reg_req`` high and the
request not yet answered, and at that edge it takes ``reg_write``,
``reg_addr`` and ``reg_wdata[7:0]`` into ``reg_clk`` flops. It then raises its
request to the ``clk`` side, which makes the access once, reading the
request's fields only from those flops and only while its synchronized
request is high. The access's completion crosses back into ``reg_clk``, and at
the next edge the ``reg_clk`` side answers: ``reg_ack`` rises, if ``reg_req``
is still high. ``reg_ack`` falls at the first ``reg_clk`` edge at which
``reg_req`` is low. So ``reg_ack`` changes only at ``reg_clk`` edges, rises
only while ``reg_req`` is high and only for a request not yet answered, and the
requester sees it high five ``reg_clk`` edges after the edge at which it raised
``reg_req`` (six when a synchronizer resolves a cycle late, seven for a
request raised at the first ``reg_clk`` edge after ``reg_rst_n`` is released),
and low again at the second edge after the one at which it lowered
``reg_req``. A request raised in the first ``reg_clk`` cycle after the
requester sees ``reg_ack`` low is taken like any other.

``rst_n`` resets the ``clk`` side at once. The ``reg_clk`` side sees the core
reset through a synchronizer: from the third ``reg_clk`` edge after ``rst_n``
falls until the fourth edge after it rises (each one edge later when a
synchronizer resolves late), it holds ``reg_ack`` low, answers nothing and
withdraws its request from the ``clk`` side. After ``rst_n`` the ``clk`` side
makes no access until it has seen the ``reg_clk`` side enter and leave this
state. Hence, for a request that is high across ``rst_n``:

- If it was answered before ``rst_n``, it is not served again, and
  ``reg_ack`` does not rise again for it.
- If ``reg_ack`` rises for it at the first or second ``reg_clk`` edge after
  ``rst_n`` falls, its access came before ``rst_n``. It is not served again.
  Its write does not hold, since ``rst_n`` resets the registers, and a read
  returns the value that its access read.
- Otherwise ``reg_ack`` rises for it only after the fourth edge after
  ``rst_n`` rises, for an access made after the release: the request is served
  once, and its write holds. So is a request raised while ``rst_n`` is
  asserted. If such a request had its access before ``rst_n``, the reset undoes
  it, and the access is made again after the release.

``reg_rst_n`` resets the ``reg_clk`` side at once, as the requester's own
reset lowers ``reg_req``. It clears no ``clk`` flop and not the fields' flops,
so a request that ``reg_rst_n`` cuts off is either not served or served with
its own fields, in the two or three ``clk`` cycles that the ``clk`` side takes
to see its request withdrawn. A register changes only by a write that a
request carried.

Fault output
------------

``fault`` tells the chip's safety manager of a divergence or a parity error
on one wire, so that it need not poll the counters. Release 1.4 added it in
metal on release 1.3's routed top. From release 1.5 it is part of the sources
and of the layout.

``fault`` comes straight from one flop in the ``clk`` domain, through the port
buffer that every port has. The flop is set at the ``clk`` edge at which a
counter takes an event: a divergence that ``CHn_DIVERGENCES`` counts, on
either channel, or a parity error that ``PARITY_ERRORS`` counts, from any
engine. A parity error also sets it while that engine's field is saturated at
0xFF and no longer counts. ``fault`` is therefore high from the first cycle
after the event's cycle at the counters' inputs, which is the cycle in which
the counter shows its new value. The latency is exactly one ``clk`` cycle.
For example, a divergence flag at the counters' inputs in cycle n gives
``CH0_DIVERGENCES`` its new value and ``fault`` high in cycle n+1.

Once set, ``fault`` stays high until ``rst_n``. The flop is reset by the core
reset after its synchronizer, so ``fault`` is low while ``rst_n`` is asserted
and in the first cycle after its release (the synchronizer releases the core
two ``clk`` edges later). ``reg_rst_n`` alone and ``trst_n`` alone leave it
unchanged. Faults injected through ``INJECT_TOKEN`` and ``INJECT_PARITY``
raise it like any other, so software can test the path end to end and then
apply ``rst_n``, as it already must after a memory test. An event during a
memory test is counted and raises ``fault`` too. Every memory test counts two
divergences on each channel by itself, so ``fault`` is high after any memory
test until ``rst_n``.

The flop is clocked by ``clk`` with no clock gate, because an event is a
one-cycle pulse that a closed gate would miss. In ``shift`` and ``capture`` the
flop is on a scan chain, and ``fault`` carries the chain's value. ``fault`` is
a control output for the four-state check. Its output delay is the general
port budget, 45% of the ``clk`` period in every mode (``func``, ``bist``,
``shift`` and ``capture``), with no exception.

Test access port and memory test
--------------------------------

An IEEE 1149.1 TAP on ``tck`` has IDCODE, BYPASS and two memory-test
instructions. ``MBIST_START`` starts the five March C- engines together at
115 MHz: one at the top for the two block buffers and one in each engine for
its four macros. ``MBIST_STATUS`` reads done and one fail bit per macro. On the
two-port macros March C- writes through port B's test inputs and reads through
port A's. The history macros get a second pass that writes through port A and
reads through port B, because the function reads history through port B as
well. Read data is compared one cycle after the flops at the macro pins.

A memory test overwrites every macro. Functional operation during a test is
undefined, and ``rst_n`` must be applied after it before traffic. ``rst_n``
stops a memory test under way. A start whose Update-DR comes less than three
``tck`` cycles before ``rst_n`` can run after the reset instead.

Clocks and resets
=================

===========  ============  ===============================================================
clock        frequency     domain
===========  ============  ===============================================================
``clk``      115 MHz       engines, buffers, compare, replay, register file, memory test
``reg_clk``  25 MHz        the register port's request, fields and acknowledge
``tck``      20 MHz        the TAP
===========  ============  ===============================================================

The three clocks are asynchronous to each other. Every crossing goes through
``lzmf_sync`` (two flops), and held data crosses only under a synchronized
qualifier: the request's fields, in ``reg_clk`` flops, under the synchronized
request; ``reg_rdata`` under ``reg_ack``; the memory-test status under its
synchronized done.

=============  ================  ===========================================================
reset          minimum length    what a reset of this domain alone does
=============  ================  ===========================================================
``rst_n``      4 ``clk`` cycles  resets the core and the ``clk`` half of the register
                                 handshake; ``inN_ready`` and ``tokN_valid`` are low until it
                                 is released, and the streams stay closed until both
                                 engines of a channel have swept (512 cycles); the
                                 ``reg_clk`` half holds ``reg_ack`` low from the third
                                 ``reg_clk`` edge after ``rst_n`` falls until the fourth
                                 after it rises, and a register request still high then is
                                 served after it unless it was answered first (section
                                 Registers); ``rst_n`` abandons the blocks in
                                 progress without an end word, so the flash path drops
                                 every word since the last commit, and the DMA sends those
                                 blocks again from their first beat
``reg_rst_n``  2 ``reg_clk``     resets the ``reg_clk`` half of the register handshake
               cycles            (``reg_ack`` low at once), and the ``clk`` half follows its
                                 withdrawn request; ``reg_req`` is low while ``reg_rst_n`` is
                                 asserted, because the requester is reset with the port;
                                 registers keep their values; a request that it cuts off is
                                 served with its own fields or not at all; a request may be
                                 raised in the first ``reg_clk`` cycle after release
``trst_n``     2 ``tck`` cycles  resets the TAP to Test-Logic-Reset with IDCODE selected; a
                                 memory test under way runs on and its status stays readable
=============  ================  ===========================================================

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
``lzmf_reset_sync`` in their own domain. ``rst_n`` also enters ``reg_clk``
through a second ``lzmf_reset_sync``, which catches a reset shorter than a
``reg_clk`` cycle, and the register file takes it from there through
``lzmf_sync``, so that ``reg_ack`` changes only at ``reg_clk`` edges and the
requester and the register port never see it differently (section Registers).
``reg_rst_n`` clears no ``clk`` flop, so a register write in its access cycle
completes whatever the phase of ``reg_rst_n``. ``trst_n`` acts on
the TAP directly, asserted and released asynchronously as IEEE 1149.1 defines
it, so the TAP takes the first ``tck`` edge after release; ``tms`` is held high
across the release. ``test_mode`` bypasses the reset synchronizers and puts the
``reg_clk`` registers on ``clk``. The engines receive a synchronous reset from
a flop behind the top's ``rst_n`` synchronizer in ``clk``, the checker's released
two cycles after the primary's through the stagger.

Port timing
-----------

The stream ports are timed from the mean arrival of ``clk`` at their port
registers, at each corner, and the SDC gives the outside clock that latency
(``at_mean_arrival``). The 3.5 ns and 4.3 ns budgets therefore hold only if
chip integration clocks the DMA and the flash write path with the same
latency. The figures are in the integration notes, section Port timing.

Modes
=====

===========  ==========================  ============================================================
mode         clk                         settings
===========  ==========================  ============================================================
``func``     115 MHz                     ``test_mode = 0``, ``scan_en = 0``; clock gates by enable
``shift``    25 MHz from the tester      ``test_mode = 1``, ``scan_en = 1``; gates open
``capture``  25 MHz from the tester      ``test_mode = 1``, ``scan_en = 0``
``bist``     115 MHz                     ``test_mode = 0``, ``scan_en = 0``; memory test running
===========  ==========================  ============================================================

The tester lowers ``scan_en`` between the last shift cycle and the capture
pulse. The capture mode's constraints leave ``scan_en`` free, so that this
change is timed against the tester's clock with the 45% input budget. The
memory test is started and read through the TAP, and the tester holds
``scan_en`` low throughout.

Scan
====

Every flop but the TAP's is a scan flop. There are 30 tester chains: each
engine has seven chains of equal length, each extended at the top by a segment
of top flops, and two chains hold top flops alone. Segment lengths are chosen
so that the longest chain is at most 5% over the mean. A lockup latch
(sg13g2_dllrq_1) sits at every crossing between an engine and the top and
between the top's clock branches.
