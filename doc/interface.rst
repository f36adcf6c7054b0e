=========
Interface
=========

This page gives what is seen at the ports and registers of ``lzmf_top`` and of
the ``lzmf_engine`` partition, fully enough to verify the block from it.
Token formats and the compression rules are in the specification.

Top ports
=========

===================  ===  =======  ==============================================================
port                 dir  clock    function
===================  ===  =======  ==============================================================
``clk``              in   \-       core clock, 115 MHz; 25 MHz from the tester in scan modes
``rst_n``            in   async    core reset, active low
``inN_data[31:0]``   in   clk      four bytes of channel N, little-endian
``inN_valid``        in   clk      beat valid
``inN_ready``        out  clk      beat accepted when valid and ready are high
``tokN_data[31:0]``  out  clk      token word of channel N
``tokN_valid``       out  clk      word valid
``tokN_ready``       in   clk      word taken when valid and ready are high
``tokN_commit``      out  clk      with an end word: the block is good and complete
``tokN_abort``       out  clk      with an end word of count 0: discard all since the last commit
``reg_clk``          in   \-       register port clock, 25 MHz
``reg_rst_n``        in   async    register port reset, active low
``reg_req``          in   reg_clk  request; address, data and direction stable while high
``reg_write``        in   reg_clk  1 write, 0 read
``reg_addr[7:0]``    in   reg_clk  word address
``reg_wdata[31:0]``  in   reg_clk  write data
``reg_ack``          out  reg_clk  acknowledge
``reg_rdata[31:0]``  out  clk      read data, valid and stable only while ``reg_ack`` is high
``fault``            out  clk      high from the cycle after a counted divergence or parity error
                                   until ``rst_n`` (specification, Fault output), from release 1.4
``tck``              in   \-       TAP clock, 20 MHz
``trst_n``           in   async    TAP reset, active low
``tms``, ``tdi``     in   tck      IEEE 1149.1
``tdo``              out  tck      IEEE 1149.1, changes on the falling edge of ``tck``
``scan_in[29:0]``    in   clk      scan chain inputs
``scan_out[29:0]``   out  clk      scan chain outputs
``scan_en``          in   clk      shift enable
``test_mode``        in   static   test mode: reset bypass, ``reg_clk`` registers on ``clk``
===================  ===  =======  ==============================================================

N is 0 or 1. All data ports are registered inside the block. Stream port delays
count from the mean clock arrival at the port registers (integration notes,
section Port timing).

Streams
=======

Both streams are valid/ready. A beat or word moves in every cycle in which
valid and ready are high. Valid must not depend on ready. Once raised, valid
and the data stay until taken.

A block is 1024 input beats. After the 1024th beat ``inN_ready`` stays low
until the block's committing end word has been taken on ``tokN``.

The token stream of a block is one of:

* tokens, then an end word with ``tokN_commit``;
* tokens, an end word with ``tokN_abort``, then the block again (compressed or
  stored);
* a stored word, 1024 raw words and an end word with ``tokN_commit``, after a
  second abort.

``tokN_commit`` and ``tokN_abort`` are low on every other word.

Register map
============

Addresses are word addresses. Reads of unmapped addresses return 0, and writes
to them and to read-only registers are ignored. Bits outside a register's
fields read 0 and ignore writes, and ``INJECT_PARITY`` reads 0.

======  ===================  ====  ========  ===========================================================
addr    name                 type  reset     fields
======  ===================  ====  ========  ===========================================================
``00``  ``ID``               RO    4C5A4D46  block identifier
``01``  ``CTRL``             RW    00000004  ``[3:0]`` walk depth, read as written, 0 taken as 1
``02``  ``STATUS``           RO    \-        ``[1:0]`` channel 0 state (0 first attempt, 1 replay,
                                             2 stored), ``[3:2]`` channel 1 state, ``[4]`` channel 0
                                             sweeping, ``[5]`` channel 1 sweeping
``04``  ``CH0_COMMITTED``    RO    0         ``[15:0]`` blocks committed, wrapping
``05``  ``CH0_REPLAYED``     RO    0         ``[15:0]`` blocks committed compressed on their replay
``06``  ``CH0_STORED``       RO    0         ``[15:0]`` blocks committed stored
``07``  ``CH0_DIVERGENCES``  RO    0         ``[15:0]`` divergences flagged
``08``  ``CH1_COMMITTED``    RO    0         as ``04`` for channel 1
``09``  ``CH1_REPLAYED``     RO    0         as ``05``
``0A``  ``CH1_STORED``       RO    0         as ``06``
``0B``  ``CH1_DIVERGENCES``  RO    0         as ``07``
``0C``  ``PARITY_ERRORS``    RO    0         saturating 8-bit counts of ``par_err``: ``[7:0]``
                                             ``u_ch0_primary``, ``[15:8]`` ``u_ch0_checker``,
                                             ``[23:16]`` ``u_ch1_primary``, ``[31:24]``
                                             ``u_ch1_checker``
``10``  ``INJECT_TOKEN``     RW    0         ``[0]`` channel; ``[2:1]`` mode: 0 off, 1 the next checker
                                             token, 2 every checker token until the restart, 3 every
                                             checker token of this attempt and of its replay;
                                             ``[7:3]`` bit of the token word to invert. The mode
                                             returns to 0 when the injection is spent.
``11``  ``INJECT_PARITY``    WO    \-        ``[1:0]`` engine (0 ``u_ch0_primary``, 1 ``u_ch0_checker``,
                                             2 ``u_ch1_primary``, 3 ``u_ch1_checker``); ``[3:2]``
                                             memory (0 history, 1 heads, 2 link 0, 3 link 1). A write
                                             inverts the parity bit of that memory's next write.
                                             Further writes for that memory before that write add
                                             nothing.
======  ===================  ====  ========  ===========================================================

``CHn_COMMITTED``, ``CHn_REPLAYED`` and ``CHn_STORED`` count when the block's
committing end word is taken on ``tokN``, the event that releases the buffer.

Token injection acts on the checker's token word before the compare, on words
that the checker emits with ``tok_valid`` high and taken.

Test access port
================

The instruction register is 4 bits. Test-Logic-Reset selects ``IDCODE``.

============  ========  =========  ============================================================
instruction   code      DR length  function
============  ========  =========  ============================================================
IDCODE        ``0001``  32         the release's value (table below), fields below
MBIST_START   ``0010``  1          Update-DR with 1 starts the memory test of all 18 macros
MBIST_STATUS  ``0011``  20         ``[0]`` done, ``[1]`` running, ``[19:2]`` fail bit per macro
BYPASS        ``1111``  1          every other code selects BYPASS too
============  ========  =========  ============================================================

The IDCODE register holds these fields:

=======  ==================  ================================================================
bits     field               value
=======  ==================  ================================================================
31:28    version             the release's version, from the revision tie cells since 1.2
27:12    part number         ``0x4C5A``
11:1     manufacturer        0
0        fixed               1
=======  ==================  ================================================================

Each release reads its own version:

=======  =======  ==============
release  version  IDCODE
=======  =======  ==============
1.0      1        ``0x14C5A001``
1.1      1        ``0x14C5A001``
1.2      2        ``0x24C5A001``
1.3      4        ``0x44C5A001``
1.4      5        ``0x54C5A001``
1.5      6        ``0x64C5A001``
1.6      6        ``0x64C5A001``
=======  =======  ==============

Releases 1.0 and 1.1 hold the whole value as a constant of the TAP. Version 3
was read only by the metal-only trial on a copy of release 1.2, which is not a
release.

From release 1.2 on the version bits are not a constant of the logic. Each
comes from one cell of a pair of tie cells (``u_revision``), so a metal-only
revision can move any bit to the other cell of its pair without a new base
layer. The value is set once, as ``IDCODE_VERSION`` in ``rtl/lzmf_pkg.sv``,
and the testbenches and the memory-test SVF sequence read it from there. The
sources give version 6, which releases 1.5 and 1.6 share.

Fail bits, counting from bit 2 of the status: 0 channel 0 block buffer, 1
channel 1 block buffer, 2 to 5 ``u_ch0_primary`` (history, heads, link 0,
link 1), 6 to 9 ``u_ch0_checker``, 10 to 13 ``u_ch1_primary``, 14 to 17
``u_ch1_checker``. They hold their values until the next start or ``rst_n``.

Engine ports
============

``rst_n`` of the engine is a synchronous reset, active low, from the top's
reset synchronizer (through the stagger for a checker).

==========================  ===  ================================================================
port                        dir  function
==========================  ===  ================================================================
``clk``                     in   core clock
``rst_n``                   in   synchronous reset, active low
``test_mode``, ``scan_en``  in   test controls
``scan_in[6:0]``            in   scan chain inputs
``scan_out[6:0]``           out  scan chain outputs
``in_valid``                in   beat valid
``in_data[31:0]``           in   four bytes, little-endian
``in_ready``                out  beat accepted when valid and ready are high
``in_restart``              in   one-cycle soft reset and sweep
``tok_valid``               out  token valid
``tok_data[31:0]``          out  token word (literal, match or end)
``tok_end``                 out  high with the end word
``tok_ready``               in   token taken when valid and ready are high
``cfg_depth[3:0]``          in   walk depth, sampled with a block's first beat
``cfg_inject_parity[3:0]``  in   one-cycle pulse: invert the parity of the next write to a memory
``sweep_busy``              out  sweep under way
``par_err``                 out  one-cycle pulse on a parity error
``mbist_start``             in   one-cycle pulse: start the memory test, registered, so the
                                  test and the hold on functional access begin a cycle later
``mbist_done``              out  memory test finished, held until the next start or reset
``mbist_fail[3:0]``         out  history, heads, link 0, link 1 failed
==========================  ===  ================================================================

Where requests meet
===================

=====================================================  ===========================================================
case                                                   outcome
=====================================================  ===========================================================
``CTRL`` written during a block                        the new depth applies from each channel's next first beat,
                                                       of a new block or of a replay
``INJECT_TOKEN`` written while an injection is armed   the new value replaces the old from the next checker token
``INJECT_PARITY`` during a sweep                       on the heads, the next sweep write carries the bad parity
                                                       and the read that finds it causes one divergence; on the
                                                       other memories the word is written again before any read,
                                                       so nothing follows
a counter read in the cycle it changes                 the old or the new value; either may be returned
input beats during a replay or stored emission         written to the block buffer as usual
input of the next block before the commit is taken     not accepted (``inN_ready`` low)
a request in the first cycle after ``rst_n``           served once the core is out of reset
a request still high across ``rst_n``                  served once after it, unless it was answered before
                                                       ``rst_n`` or its acknowledge rises at the first or second
                                                       ``reg_clk`` edge after ``rst_n`` falls (specification,
                                                       Registers); an answered request is not served again and
                                                       gets no second acknowledge, and its write does not hold,
                                                       because ``rst_n`` resets the registers
a request raised just after ``reg_ack`` fell in reset  taken like any other and served once after the reset
a request that ``reg_rst_n`` cuts off                  served with its own fields, in the two or three ``clk``
                                                       cycles that the ``clk`` side takes to see it withdrawn,
                                                       or not served
a request in the first cycle after ``reg_rst_n``       served
a TAP instruction in the first cycle after ``trst_n``  taken normally
memory test started during traffic                     traffic is undefined, the test result is valid, and
                                                        ``rst_n`` is required afterwards
``MBIST_START`` while a memory test runs               ignored; the running test completes
``rst_n`` during a memory test                         stops the test
``MBIST_START``'s Update-DR just before ``rst_n``      less than three ``tck`` cycles before it, the test can
                                                       run after the reset instead
a divergence or parity error as ``rst_n`` falls        counted by neither the counter nor ``fault``, because the
                                                       core reset holds both
a divergence or parity error as ``rst_n`` rises        counted by neither, because the core reset is released
                                                       two ``clk`` edges later
both channels' divergences and a parity error at once  ``fault`` is set once, and each counter counts its own
                                                       event
a divergence or parity error during a memory test      counted and raises ``fault`` as at any other time, and
                                                       ``rst_n`` is required after the test anyway
=====================================================  ===========================================================
