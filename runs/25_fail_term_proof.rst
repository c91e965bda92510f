.. ===========================================================================
.. 25_fail_term_proof.rst : proof of the 256x32 test gate's fail term
.. ===========================================================================

==================================================
Runs 65 and 66: proof of the test gate's fail term
==================================================

The test gate of each 256x32 wrapper opens on the controller's
``test_hold``, the wrapper's own ``test_hold_pin`` and ``test_fail``, and
the core reset (block plan, 3.3). A copy of the patched RTL without the
``test_fail`` term passes the restart bench and the locked bench (run 43),
and was listed as a surviving copy that only reasoning held to be
equivalent. These runs prove that the term never decides an edge of the
test clock in functional use, and show the proof failing on a damaged
copy.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   65   ``989dd61``  ``make eco-fail-term-proof``
   66   ``989dd61``  ``make eco-fail-term-proof-fault``
   ===  ===========  ========================================================

1 Why not the equivalence tool
==============================

In a trial by hand, kept as no target, the equivalence tool compared the
copy's synthesized netlist with the patched RTL again, in mode ``reset``
from the core and ring resets held for eight cycles, with ``scan_en`` and
``scan_mode`` at 0. It found ``A_BIST_DIN[1]`` of
``u_coef_b1_lo`` different in frame 3, while ``core_rst_n`` was low but
before the reset had passed its synchronizer, as in run 43. It compares
the reset's frames too, and it refused ``settle_ticks`` in mode ``reset``
(that key belongs to mode ``settled``, which has no reset). So it cannot
state the claim "equal from the first core reset on", and the proof runs in
the open formal tools (``tools/README.rst``).

2 The claim and the harness
===========================

``tests/eco/fail_term_proof.sv`` wires the controller and one 256x32
wrapper of the patched copy as the top does, with ``scan_mode`` and
``scan_en`` at 0. Every other input is free at every edge: the start pin
and the ring request, the engine's state, the wrapper's functional port,
the other five wrappers' compare results and the macro's read data. The
reset is low until the first clock edge has passed. After that first
reset, at every edge, the harness asserts::

  !test_fail || test_hold || test_hold_pin || !srst_n

That is, wherever the compare flag is set, another term of the gate's
enable is set too. The copy without the term differs from the patched RTL
only in that enable, so where the assertion holds both clock their test
registers at the same edges and behave the same from the first reset on.
The step from the assertion to equal behaviour rests on this one
difference and was not proved by a tool.

The proof tool reads the wrappers' and controller's RTL as it is, but for
the wrapper's two assertions (``test_port_selection`` and
``no_write_during_read``), which ``scripts/strip_assertions.py`` takes out
of a copy because the reader does not take their form; the script fails
unless it finds exactly the number of assertions that the Makefile names.
The clock gate cell is modelled by its Liberty function, a latch open
while the clock is low and an AND (``tests/eco/fail_term_models.v``), and
the clocks are modelled as signals (``multiclock on``). The proof covers
one wrapper; the five 256x32 wrappers are the same module with the same
broadcast inputs and their own free read data.

3 Results
=========

``make eco-fail-term-proof`` (run 65) ended::

  summary: engine_0 (abc pdr) returned PASS
  FAIL TERM PROOF PASS: the compare flag never holds the test gate open alone

in under a second. ``make eco-fail-term-proof-fault`` (run 66) runs the
same proof on a copy patched by ``tests/eco/short_hold.patch``, which
lowers the controller's trail hold from two cycles to one. The search
found the assertion broken in frame 15,889, at the last compare of a whole
memory test of about 7,944 cycles, and the target ended::

  summary: engine_0 (abc pdr) returned FAIL
  FAIL TERM FAULT CAUGHT: tests/eco/short_hold.patch

after about four minutes. The harness holds one assertion, so the failure
is that one. A trace of the failure is not written, since replaying the
whole memory test took longer than the search.

Two trials by hand ran on a draft of the same harness before it was
committed. In one, the proof also held on a copy whose trail hold was
lowered to zero cycles: with the gate closed two cycles early, the compare
stage is no longer clocked, so the flag is never set after the hold ends.
In the other, an assertion that the compare flag is never set failed at
step 531 of the proof's time base, so the harness reaches a set compare
flag with free read data.

4 Not covered
=============

The proof does not cover ``scan_mode``: when ``scan_mode`` stops a test at
a failing read, the copy without the term keeps the flag set, which the
interface specification (8.5) leaves undefined until the next core reset.
Nor does it cover the cycles before the first core reset. Both proofs run
in CI.
