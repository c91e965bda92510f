.. ===========================================================================
.. 30_gain_update_and_retry.rst : gain update at an enable, proof retried
.. ===========================================================================

=======================================================================
Runs 101 and 102: gain update at an enable, and the ECO's proof retried
=======================================================================

The interface specification (4.7) gave the count of the results around an
enable's execution cycle ``e`` but not the gain update of the result
presented in cycle ``e - 1``, which a model built from it updated where
the block does not. The specification now says how the block behaves, and
the block is unchanged. The ECO's pending proof row was tried once more
with the sign-off command as installed on this machine. No RTL, constraint
or layout changed.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   101  ``5523406``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of ``31a02e7``'s build, into a
                     folder of its own
   102  ``afe18fb``  ``bash .ci/run`` in a clean clone beside the locked
                     limits, empty environment and ``HOME``
   ===  ===========  ========================================================

1 Gain update at an enable
==========================

In the level loop of ``rtl/ubr_power.sv`` the clear of ``n`` at an enable
takes priority over the count of the result whose level stage falls in the
same cycle, the result presented in cycle ``e - 1``. Its gain decision
stage reads ``n`` one cycle later, when it is already 0, so that result
makes no gain step. The interface specification (4.7) now says that the
gain update of the result presented in cycle ``e - 1`` is decided with
``n`` after the clear. The statement was checked by reading the level
loop and the gain decision of the RTL. No simulation was run for it, and
no test was added.

2 The ECO's proof (run 101)
===========================

The sign-off command on this machine is still version 1.6d. Run 101 took
637 s and ended as runs 97 and 99::

  OPEN  equiv        5 of 6 items passed, 636 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The ECO's synthesized netlist and DEF in the build folder that it read are
byte for byte equal to those of release run 99. The row stays in
``signoff/pending`` with its reason unchanged.

The timing views were also read against the rule that each corner's view
is written in a session of its own, so that the fast view does not get
the slow corner's clock-to-output. ``scripts/view_timing.tcl`` loads one
corner a session, and the first clock-to-output arc of the committed
functional views reads 1.859 ns (slow), 1.140 ns (typical) and 0.738 ns
(fast) at its first table point.

3 CI (run 102)
==============

Run 102 ran ``bash .ci/run`` at ``afe18fb`` in a clean clone beside the
locked limits, with an empty environment and ``HOME``. It ended ``ci: 8
passed, 0 failed`` in 618 s, its lock check passing.

4 Not run
=========

No release run was made, since no RTL, constraint, script or layout
changed after run 99. No simulation covers the sentence added to the
interface specification (4.7).
