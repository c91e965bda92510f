.. ===========================================================================
.. 22_count_window.rst : count window sweep and equivalence retry
.. ===========================================================================

=============================================================
Runs 51 to 58: count window sweep, equivalence row, release
=============================================================

These runs tried the pending ``equiv`` row once more, added a bench for
the count window of review case M1's fix, repeated the release run, and
then added races of a pin start against the ring start to the bench. None
of them changed a layout.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   51   ``a8af20e``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of the release build
   52   ``aa549dd``  ``make eco-count-window-test`` on the patched RTL
   53   ``aa549dd``  the same bench on the frozen RTL (``COUNT_WINDOW_RTL``)
   54   ``f256dc0``  ``make eco-count-window-netlist`` on the ECO's routed
                     netlist
   55   ``f256dc0``  ``make eco-count-window-fault`` at core clock periods
                     from 7.52 to 21 ns (``COUNT_WINDOW_FAULT_ARGS``)
   56   ``9a69b50``  ``make release`` in a checkout beside the locked limits
   57   ``77e60dc``  the bench with pin races added, on the patched RTL, the
                     frozen RTL and the ECO's routed netlist
   58   ``77e60dc``  ``make eco-count-window-race-fault`` and ``make
                     eco-count-window-fault``
   ===  ===========  ========================================================

1 Equivalence row (run 51)
==========================

The notes of the sign-off command ask for every ``tool:`` row to be tried
again. The command is still version 1.6d. The check took 660 seconds and
ended as in runs 39, 42, 44 and 49::

  OPEN  equiv        5 of 6 items passed, 660 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The product registers' fan-in cones hold 3,079 cells in the patched copy's
synthesized netlist and 3,221 in the ECO's routed netlist. Copying the new
cones into the layout would remove about a tenth of the frozen start's
placed cells for a change of no function, so the row stays as it was.

The corrected notes on closing were read again. Their new trap for timing
views (several corners in one session give the fast view the slow
clock-to-output) does not apply here: ``scripts/view_timing.tcl`` loads one
corner a session, the models check requires every clock-to-output arc to
fall from slow to typical to fast, and each model's output min and input
hold slacks are compared with flat timing at its own corner. The
constraints are read without port drivers for the views, the memories'
``A_DLY`` pins are tied high in the RTL, and the design has no generated
clock.

2 Count window bench (runs 52 to 54)
====================================

The fix of case M1 makes the core count a ``MBIST_CTRL`` write in the same
status copy that first shows its outcome (interface specification, 8.2),
so the ring node's view stays ``busy`` until it shows ``test``. A bad copy
of the RTL that counts the write one core cycle early had passed the
locked bench (run record 16). ``tests/eco/ubr_count_window_tb.sv`` now
sweeps the start against the status copies.

Each of its 188 trials resets both domains, sets the core clock's phase
against the ring clock while the core is in reset, and writes
``MBIST_CTRL`` followed back to back by nine frames (six NCO table writes
and three ``STATUS`` reads). Because 47 ring cycles are exactly 250 core
cycles, 47 phases 0.16 ns apart give every order of core and ring edges.
The start also moves over four ring cycles, the longest status copy period
that the interface specification (5.3) allows. Every write behind the
start must be refused, no ``STATUS`` read may show ``busy`` low without
``test``, ``ERROR.dropped`` must stay clear and ``MBIST_STATUS`` must show
the test running. A core reset ends each test (8.5). The results are given
in the table below.

.. table:: Count window bench at 7.52 ns

   ============================  ===================================  ======
   design                        result                               time
   ============================  ===================================  ======
   patched RTL (run 52)          ``COUNT WINDOW PASS: 188 trials``    6 s
   frozen RTL (run 53)           ``COUNT WINDOW PASS: 188 trials``    3 s
   ECO's routed netlist (54)     ``COUNT WINDOW PASS: 188 trials``    8 s
   ============================  ===================================  ======

3 Bad copy (run 55)
===================

``tests/eco/early_count.patch`` recreates the bad copy: the ``MBIST_CTRL``
write joins the busy-making writes that are counted when they execute,
instead of when the outcome is registered. It builds and passes the locked
bench's twelve runs. At 7.52 ns it also passes the sweep in every trial.
A write executes at the fourth core edge after a ring edge, a status copy
is captured at the third core edge after the ring edge that asks for it,
and copies are three ring cycles (15.96 core cycles) apart. Copies
therefore land at S - 1, S + 4, S + 5, S + 9 and so on, and never at S + 2,
the one edge at which the bad copy shows the count without the test. A
probe bound into the RTL for one trial run, not kept, showed no capture at
S + 2 or S + 3 in any of the 188 trials. At the specified clocks the bad
copy therefore acts like the fixed RTL at the ports, and neither run can
tell them apart.

At other core periods the same sweep catches it, as given in the table
below. The fixed RTL passes at 12 ns too. ``make eco-count-window-fault``
runs the copy at 12 ns and passes only if the bench fails.

.. table:: Bad copy against the sweep (run 55)

   ================  ====================
   core period (ns)  trials failed of 188
   ================  ====================
   7.52 and 9        0
   10.1              2
   10.5              9
   11                17
   12                31
   13                43
   14                27
   15                15
   16 to 21          0
   ================  ====================

Every failing trial has an NCO write accepted behind the start and
``ERROR.dropped`` set. None of the ``STATUS`` reads caught it, because
they are too sparse.

4 Release run (run 56)
======================

``make release`` at ``9a69b50`` took 108 minutes and ended as runs 42 and
50::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

Every figure of both sign-off reports equals the recorded one of
``runs/signoff.csv`` to its printed digits (ECO: 21.91 mW, setup +0.925 ns,
hold +0.043 ns, 491 cells added and 20 removed). The own checks, the
equivalence tool (``EQUIVALENCE PASS``), the capture check (272 detected,
16 untestable) and the count window sweep on the patched RTL and on the
ECO's routed netlist passed on the ECO's layout.

5 Pin races (runs 57 and 58)
============================

After the sweep, the same run now races ``mbist_start`` against the ring
start (interface specification, 8.2 and 8.3). A first test from the pin
checks the ``mbist_done`` window of 8.4 with a known S. Then, at each of
six core phases, a ring start with the pin raised late places the write's
S, and six more full tests raise the pin from three edges before that S to
two edges after it, without a core reset between them. Where the two
requests are two or more edges apart, the later one must find the test
running and set ``MBIST_STATUS.refused``. Within one edge the
specification gives no order (the outcome takes effect by S + 2), so
either value of ``refused`` is accepted there. In every race exactly one
test must run, with ``mbist_done`` rising inside the 8.4 window of the
taken request, every write behind the ``MBIST_CTRL`` frame must be refused
and ``ERROR.dropped`` must stay clear. The results are given in the table
below.

.. table:: Count window bench with pin races

   =======================================  =========================================================  ====
   design                                   result                                                     time
   =======================================  =========================================================  ====
   patched RTL (run 57)                     ``COUNT WINDOW PASS: 188 trials, 43 race trials``          24 s
   frozen RTL (run 57)                      the same                                                   7 s
   ECO's routed netlist (run 57)            the same                                                   29 s
   ring request dropped during a test (58)  fails 6 of 43 races (``MBIST_STATUS`` 0x0002, not 0x000A)  21 s
   early count at 12 ns (run 58)            fails 31 of 188 trials and 2 of 43 races                   21 s
   =======================================  =========================================================  ====

``tests/eco/ring_request_ignored.patch`` drops a ``MBIST_CTRL`` request that
meets a running test without setting ``refused``. Only the race in which
the pin starts the test two or more edges first shows it, one of seven at
each phase. The locked bench's ``memory_test`` run, started by hand on that
copy, passes it, because its second requests come only from the pin.

6 Not run
=========

The races run at six core phases, not 47, and do not move the start in
the status copy period. A copy that drops only requests within one edge of
each other would pass, since either outcome is allowed there. The rule for
the pin-first races assumes that the write takes the same number of core
edges to cross at one phase in every trial, which holds on the RTL and the
netlist here but is not promised by the specification. The outcome's time
of S + 2 is not visible at the ports and is not checked. The claim that the sweep
meets every status copy position rests on this RTL's copy period of three
ring cycles. The bench is not part of the locked bench or of sign-off; it
runs in CI and in ``make eco-signoff`` from commit ``f256dc0`` on.
