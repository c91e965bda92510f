.. ===========================================================================
.. 11_test_mode.rst : test mode specified and checked by the bench
.. ===========================================================================

============================================
Run 21: test mode specified and checked
============================================

1 Cause
=======

The one mutant that survived run 20 holds the select of the bypass
multiplexer in ``u_host.u_xrst.u_both_high`` low. With ``scan_mode`` high the
crossing-reset flag then waits for both resets to pass a ``ring_clk``
synchronizer, which ends the crossing reset two ring edges later. The
interface specification said that nothing applied with ``scan_mode`` high,
and the bench held it low. After a short reset the handshake ends later than
the synchronizer anyway, so only a reset that stays low until the handshake
is complete shows the difference at the ports.

2 Fix
=====

Section 7 of the interface specification now states test mode as the RTL
implements it: the tester conditions, the direct action of both resets, the
memories held off, the clock gates and the ring edge F at which the crossing
reset ends (7.6). The bench gained the ``test_mode`` run. It raises
``scan_mode`` with ``scan_en`` low and checks:

* a core reset that stops the result due at its first edge, and a 3 ns core
  pulse between two edges that resets no core register;
* the word at the first ring edge after a ring reset, which the node
  forwards;
* after long and short resets of each domain and of both, a write refused at
  F + 2 and accepted at F + 3;
* table writes that are accepted and never reach a memory, and the result
  timing with the values left open;
* functional traffic, bit-exact, after ``scan_mode`` falls and both resets
  are applied.

3 Checks seen failing
=====================

Each check was run once against a copy of the RTL under ``build/`` with one
change made by hand, and every copy failed the ``test_mode`` run. The
changes and their error counts are given in the table below, and the first
error of each follows it.

.. table:: Hand changes to the RTL

   ====  ===============================================================  ======
   copy  change                                                           errors
   ====  ===============================================================  ======
   a     select of the ``u_both_high`` bypass held low                    4
   b     select of the core reset bypass held low                         20
   c     core reset bypass taken through one more flop                    12
   d     select of the ring reset bypass held low                         14
   e     crossing flag released without ``ring_ack``                      2
   f     ring hold taken from the first synchronizer stages               6
   g     memory enable not gated by ``scan_mode``                         20
   ====  ===============================================================  ======

The bench stops at 20 errors. The first errors were::

  a  write to 0x004 refused, expected accepted (views 11001)
  b  stacker mismatch for sample of cycle 14741: expected valid 1 slot 1
     i 1976 q -1000, got valid 0 slot 0 i 0 q 0
  c  stacker mismatch for sample of cycle 16621: expected valid 0 slot 0
     i 0 q 0, got valid 1 slot 0 i 4065 q 4370
  d  ring word 0000 (valid 1 sof 0) forwarded as 0000 (valid 0 sof 0),
     expected 0000 mask ffff
  e  write to 0x004 accepted, expected refused (views 11001)
  f  write to 0x004 accepted, expected refused (views 11001)
  g  stacker mismatch for sample of cycle 21266: expected valid 1 slot 0
     i -2 q -1, got valid 1 slot 0 i -91 q -517

4 Run 21
========

Run 21 was ``signoff run signoff/ubr_engine.toml --only
design,bench,coverage,mutants`` at commit ``17c86dd``. All eleven bench runs
passed, and so did the two-state and four-state bench targets of the
simulator include (tools/). It ended with::

  PASS  mutants      2 of 2 items passed, 206 s
  SIGNOFF PARTIAL ubr_engine (not signed off): 4 passed; not run: lock, ...

The mutant of section 1 is number 20 of the draw, caught by ``test_mode``.
One other drawn mutant, the test enable of a clock gate held at 0, was
proved equivalent. The figures are given in the table below.

.. table:: Runs 20 and 21

   ==============================  ===========  ===========
   figure                          run 20       run 21
   ==============================  ===========  ===========
   bench runs                      10           11
   coverage, lines (%)             99.5         99.5
   coverage, branches (%)          99.3         99.3
   mutants caught, all             29 of 30     30 of 30
   mutants caught, control         20 of 20     20 of 20
   ==============================  ===========  ===========

The ``test_mode`` run also passed in the four-state simulator on a netlist
that synthesis made from the same commit. Gate-level simulation, the layout
and the other checks of sign-off were not run. Shift with ``scan_en`` high is
left to the scan shift simulation of the routed netlist, and the end of the
crossing reset with a core clock slower than a third of the ring clock
(interface 7.6) is not checked.
