=======================================================
R10 to R12: the engine of the first full pass
=======================================================

R10 (commit b8330eb) ran the repair after routing twice, repaired antennas
after each routing and buffered the scan_out ports. The antenna fault and the
bare ports were gone, and hold passed at every corner, but setup was no
better than R09. The worst paths now all began at the ``mbist_start`` port:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.41671 ns (at least 0), mbist_start to
     u_chain_walk.window_pos[8]$_SDFFE_PN0P_/D; 25 of 4881 endpoints miss

The pulse arrives 2.6 ns after the mean clock at the port registers (the 30%
budget), goes into ``func_ok`` and from there through the walk's decision,
about 25 levels. Commit bab0580 registers the pulse at the engine's port, so
the memory test and the hold on functional access start one cycle later. The
bench's memory-test runs check only the minimum test length and the status
sequence, and all of them pass. This is the last RTL change of the pass.

The same commit widens the engine by one strap pitch to 1,472.0 um (R11 was
that outline with the old RTL and was stopped for bab0580), and its repair
after routing takes 30% margins on slew and capacitance.

R12 is the engine that the top is built on. ``make engine-final`` in a clean
clone of bab0580, 8 threads, then ``signoff run --only
timing,antenna,routing,placement``:

========================================  ==========  ==========  ==========
engine figure                             R09         R10         R12
========================================  ==========  ==========  ==========
setup WNS, slow (ns)                      -0.292      -0.417      -0.178
failing endpoints                         24          25          19
setup TNS (ns)                            -3.30       -3.30       -1.70
hold WNS (ns)                             +0.025      +0.032      +0.023
pins over a slew limit (slow)             2           2           2
pins over a capacitance limit (slow)      2           1           0
antenna nets                              1           0           0
router violations                         0           0           0
utilisation, own measure                  55.9%       \-          50.7%
========================================  ==========  ==========  ==========

The remaining setup misses run from the match-select capture
(``u_match_select.half_q``) into ``u_chain_walk.position``, the walk's
decision that placement already showed as the deepest logic. The two slew
misses are the port B data pins of the link macros (0.81 ns against
0.595 ns). Both stand in signoff/pending. The repair after routing passes
``-match_cell_footprint`` to the resizer, as the platform sets it for every
stage; that limits each resize to cells of the same footprint and is the
first thing to lift in the next pass.
