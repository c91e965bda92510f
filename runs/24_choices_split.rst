.. ===========================================================================
.. 24_choices_split.rst : release on a new machine, choices by patched file
.. ===========================================================================

=================================================================
Runs 61 to 64: release on a new machine, choices by patched file
=================================================================

The machine that had built runs 1 to 60 was replaced, and the build
folder was lost with it. These runs rebuilt both releases from the
committed files, tried the pending ``equiv`` row of the ECO once more,
traced which part of the ECO patch moves the four MAC multipliers that the
row leaves undecided, and measured the layer densities of both GDS files.
None of them changed a layout.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   61   ``0def41f``  ``make release`` in the project's folder beside the
                     locked limits, from an empty ``build/``
   62   ``a787072``  ``make eco-choices-split``
   63   ``a787072``  ``make density-report`` on release 1.1's GDS
   64   ``a787072``  ``make on-eco-density-report`` on the ECO's GDS
   ===  ===========  ========================================================

1 Release run on the new machine (run 61)
=========================================

``make release`` at ``0def41f`` took 75 minutes at 8 threads,
against 102 in run 60 on the old machine. It ended as runs 42, 56 and
60::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The ``record`` check of both configurations passed, so every recorded
figure equals the committed record (ECO: 21.911 mW, setup +0.925 ns, hold
+0.043 ns, 31,120 synthesized cells). The ``equiv`` check took 693 s and
left the same 104 registers undecided, the next states of
``u_mac.product_i[1]``, ``[2]`` and ``u_mac.product_q[0]``, ``[2]``. The
``faults`` check caught all ten planted faults of the ECO in 883 s.
Every own check passed on both layouts, among them the equivalence tool on
the ECO's routed netlist against the patched RTL (``EQUIVALENCE PASS``),
the capture fault simulation (272 of 288 detected, 16 untestable in
capture) and the count window bench on the patched RTL and on the routed
netlist (188 trials and 43 races each). The ECO's synthesis again counted
50 of 54 operators that follow release 1.1's choices, and the six views
built from the ECO's layout equal those committed (``rebuilt``, 6 of 6).

2 Operator choices by patched file (run 62)
===========================================

``make eco-choices-split`` applies each file's part of the ECO patch alone
to a copy of the frozen RTL, synthesizes it as the ECO's copy is
synthesized, with release 1.1's operator choices, and compares its choices
and estimate with release 1.1's (``scripts/choices_compare.py``). The
top's part only wires the new scan enable inputs and does not build alone,
so those inputs stay unconnected in the three parts. Synthesis now writes
its estimate beside its choices (``tools/README.rst``, section 3); both
netlists stayed the same byte for byte (SHA-256 ``bd51ddc2…`` and
``0dd5dadc…``). The results are given in the table below.

.. table:: Operator choices against release 1.1 (run 62)

   ==================  =========  ============  ===========  ========================
   synthesis           operators  choice lines  first        latest estimated path,
                       that       that differ   figure of    slack
                       follow                   those lines
   ==================  =========  ============  ===========  ========================
   release 1.1         (file)     none          15.2476      ``u_power``, 0.075 ns
   ECO, whole patch    50 of 54   29, 31, 34,   15.2794      ``u_mac`` product,
                                  35                         0.115 ns
   controller part     53 of 54   34            15.2302      ``u_mac`` product,
                                                             0.167 ns
   256x16 wrapper      49 of 54   29, 30, 31,   15.2554      ``u_power``, 0.106 ns
   part                           34, 35
   256x32 wrapper      53 of 54   34            15.2464      ``u_mixer``, 0.174 ns
   part
   ==================  =========  ============  ===========  ========================

Every line that differs describes an operator of 31 input bits, and the
six such lines (29, 30, 31, 34, 35 and 36) are the six MAC products,
which the estimate plans as products of 16 x 15 bits in digits of radix 4.
In each differing line both keys and the first figure changed; the other
figures are unchanged. The estimate plans two of the six products in a
faster form (area 8,331.5, output at 6.737 ns) and four in a smaller one
(8,027.5, 6.787 ns) in release 1.1 and in the ECO. The controller part
and the 256x32 part alone leave one product in the faster form, and the
256x16 part alone three.

None of the three parts touches the MAC or its input registers, yet each
alone moves one to five of the six products. A product path is among the
four latest register paths of the estimate in four of the five runs, with
0.115 to 0.167 ns of slack at 7.52 ns. So a change anywhere in the flat
design moves the products' time figure, their keys and the form that
synthesis picks, and ``-like`` does not take them as unchanged. The cause therefore lies in synthesis planning the
flat design against one estimate, not in the patch's logic. The manual's
sections on ``synthesize -like``, ``report_choices``, ``set_build_cache``
and ``set_layout_estimate`` were read for a way to hold an unchanged
operator's form when the estimate moves, and none was found: the build
cache takes a flat design only where its logic is the same. Changing the
ECO's patch or synthesis settings until the four products happen to come
out as before would be a search for a draw, and was not done.

3 A fault in the make rules
===========================

The ECO's synthesis set ``FLOW``, ``RTL_FILES`` and ``SYNTH_LIKE`` as
target variables, and make hands such variables to the prerequisites. The
frozen synthesis became a prerequisite at ``f72fc07``, so from an empty
``build/`` a plain ``make eco`` would have synthesized the frozen netlist
from the patched copy, as ``make -n`` showed. ``make release`` builds the
frozen release first and was not affected, and neither were runs 56, 60
and 61. The variables are now private to their targets (``a787072``), and
``make -n`` shows the frozen synthesis reading ``rtl/`` with no choices
file.

4 Layer densities (runs 63 and 64)
==================================

``make density-report`` runs the kit's density rules on the block's GDS
and prints each layer's density. The block has no metal fill, which the
integration notes (7) leave to the chip, so the global minimums are
expected to fail. The densities are given in the table below.

.. table:: Layer densities of the block (runs 63 and 64)

   =========  ===========  ===========  =============
   layer      release 1.1  ECO          kit's bounds
   =========  ===========  ===========  =============
   Activ      33.27 %      33.36 %      35 to 55 %
   GatPoly    22.51 %      22.42 %      15 % or more
   Metal1     26.95 %      27.10 %      35 to 60 %
   Metal2     12.03 %      12.07 %      35 to 60 %
   Metal3     13.88 %      13.97 %      35 to 60 %
   Metal4     13.26 %      13.53 %      35 to 60 %
   Metal5      8.88 %       9.26 %      35 to 60 %
   TopMetal1  12.78 %      12.78 %      25 to 70 %
   TopMetal2   0.00 %       0.00 %      25 to 70 %
   =========  ===========  ===========  =============

On both GDS files the kit's deck reports the same broken rules: the global
minimums of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (``AFil.g``,
``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``) and the 25 % coverage of an
800 x 800 um window on Metal2 to Metal5 (``M2Fil.h`` to ``M5Fil.h``). No
maximum is broken. The deck took about three minutes in each run, the two
side by side at 4 threads. The figures give the chip's fill what it has to
add inside the block's outline (integration notes, 7).

On a file that is not a GDS the target failed with no density of Activ,
as it should.

5 Not run
=========

The four products were not copied into the ECO's layout, and no seed or
setting of synthesis was tried (section 2). The kit's extra rules were not
run on either GDS, and no metal fill was drawn.
