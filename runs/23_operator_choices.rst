.. ===========================================================================
.. 23_operator_choices.rst : ECO synthesis by the frozen operator choices
.. ===========================================================================

===================================================
Runs 59 and 60: ECO synthesis by operator choices
===================================================

Sign-off's ``equiv`` check of the ECO leaves 104 MAC product registers
undecided, because the synthesis of the patched copy builds their
multipliers anew while the ECO keeps release 1.1's. Synthesis can write
how it built each operator and follow such a file in a later run
(``tools/README.rst``, section 3). These runs tried that as a fourth way to
close the row, and repeated the release run with it.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   59   ``0ef7703``  synthesis of the frozen RTL writing its choices, then
                     synthesis of the patched copy following them
   60   ``f72fc07``  ``make release`` in a checkout beside the locked limits
   ===  ===========  ========================================================

1 Synthesis by the frozen choices (run 59)
==========================================

The frozen synthesis, run again with the choices written, gave a netlist
equal byte for byte to release 1.1's. The synthesis of the patched copy
then followed that file and reported::

  Note: [FLOW-063] 50 of 54 operators are built as the file of -like tells

The four operators that did not follow are the multipliers of
``product_i[1]``, ``product_i[2]``, ``product_q[0]`` and ``product_q[2]``,
which are exactly the four products (26 bits each) whose registers the
check leaves undecided. Their lines in the two choices files have the same
form but other keys and one other figure, so synthesis counts them as
changed. The two other products, ``product_i[0]`` and ``product_q[1]``,
follow the file, and the check proves them. The netlist of the patched
copy came out equal byte for byte to the one without the file, so its
stages and register record are unchanged too, and so are the ECO's netlist
changes and layout.

The flow keeps the step, because it is how an ECO's synthesis should be
run, and its log shows the count on every build. With the same synthesized
netlist as runs 39 to 56, sign-off's ``equiv`` check has the same inputs,
and its result in run 60 is given below. The row stays in
``signoff/pending`` as a fault of the tool. Copying the four new
multipliers into the layout would replace about 3,100 placed cells of the
frozen start for a change of no function, so it was not done.

2 Release run (run 60)
======================

``make release`` at ``f72fc07`` took 102 minutes. Both syntheses now ran
with the choices file, and the patched copy's log again counted 50 of 54
operators. The patched copy's netlist has the SHA-256 that run 51's
sign-off report gives for its input, and release 1.1's netlist equals the
one in the working build. The run ended as runs 42 and 56::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The ``equiv`` check took 1,018 seconds and left the same 104 registers
undecided. Every figure of both reports equals that of run 56 (ECO:
21.91 mW, setup +0.925 ns, hold +0.043 ns, 491 cells added and 20 removed,
35,750 placed cells). Every own check passed on both layouts, among them
the equivalence tool on the ECO's netlist, the capture check (272 detected,
16 untestable) and the count window bench with its races on the patched RTL
and on the routed netlist. The six views built from the ECO's layout equal
those committed in ``views/``.

3 Not run
=========

No other seed or setting of synthesis was tried to reach the frozen
multipliers' structure, because that would be a search for a draw rather
than a fix. What makes the four operators count as changed was not
found: the patch touches neither the MAC nor its input registers.
