.. ===========================================================================
.. 26_pulse_widths_and_deck.rst : pulse widths, whole DRC deck, crossing reset
.. ===========================================================================

=====================================================================
Runs 67 to 72: pulse widths, whole DRC deck, release, crossing reset
=====================================================================

These runs tried the pending ``equiv`` row of the ECO once more, ran the
kit's DRC deck with its extra rules, added the minimum pulse widths to the
comparison of the timing models with flat timing, repeated the release
run, and added a bench for the end of the crossing reset at slow core
clocks. None of them changed a layout or a view.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   67   ``1e0d338``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of the working build
   68   ``1e0d338``  ``signoff run signoff/ubr_engine_eco.toml --only drc``
                     on the same layout, 4 threads
   69   ``75ba4cd``  ``make check-models`` and ``make on-eco-check-models``
   70   ``75ba4cd``  ``signoff run signoff/ubr_engine_eco.toml --only faults``
   71   ``2e43942``  ``make release`` in the project's folder beside the
                     locked limits, from an empty ``build/``
   72   ``52ea92f``  ``make eco-crossing-reset-test``,
                     ``eco-crossing-reset-netlist`` and
                     ``eco-crossing-reset-fault``, the first again on the
                     frozen RTL, and the count window bench on the patched
                     RTL and the routed netlist, in the build of run 71
   ===  ===========  ========================================================

1 Equivalence retry (run 67)
============================

The sign-off command is still version 1.6d. The check took 634 seconds and
ended as in runs 44, 49, 51 and 61::

  OPEN  equiv        5 of 6 items passed, 634 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The row stays in ``signoff/pending`` with its reason unchanged.

2 The whole DRC deck (run 68)
=============================

A release run of a block over 10,000 cells leaves the kit's extra rules
out, so every earlier release ran 590 of the deck's rules. Sign-off's
``drc`` check alone, outside the release bars, runs them all. On the ECO's
GDS it ran 862 rules in 722 seconds and found no marker::

  PASS  drc          3 of 3 items passed, 722 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
        RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

``make drc-extra`` and ``make eco-drc-extra`` now run the same check on
release 1.1's layout and on the ECO's, and ``make release`` runs both after
the two sign-offs. The density rules stay out, as the block carries no
metal fill (``runs/24_choices_split.rst``, 4).

3 Minimum pulse widths of the models (runs 69 and 70)
=====================================================

The timing models carry a minimum pulse width on each clock pin, raised by
the model margin, but ``make check-models`` did not compare it with the
flat block (``runs/15_timing_models.rst``, 5). An earlier probe had found
no pulse width check in OpenROAD's timing of the flat block. The cause is
the constraints' crossing bounds: OpenSTA leaves out every pulse width
check of a clock that a path exception starts from, and
``set_max_delay -from [get_clocks core_clk] -to [get_clocks ring_clk]``
alone was enough to empty the report (a bisection of the constraints in
the stand-alone timer, which behaves alike). Sign-off's own pulse width
check is not affected.

The model check now takes the exceptions between the two clocks off after
every other figure is written, and then reads each clock's high and low
pulse checks. On the flat side it keeps the least slack over all 9,152
checks of the register, clock gate and memory clock pins. On the model
side the only check is the model's own, at the block's clock pin. A model
whose slack is better than the flat block's by more than 5 ps fails, as
for every other figure. The ECO's other 753 figures stayed the same in
all three corners, line by line. The slacks are given in the table below (ns, flat / model).

.. table:: Pulse width slack, flat block against model (run 69)

   =======  ========  =====  =================  =================
   corner   clock     pulse  release 1.1        ECO
   =======  ========  =====  =================  =================
   slow     core_clk  high   3.2247 / 3.0404    3.2142 / 3.0145
   slow     core_clk  low    3.5201 / 3.3154    3.5213 / 3.1721
   slow     ring_clk  high   19.7939 / 19.7115  19.7939 / 19.7115
   slow     ring_clk  low    19.7549 / 19.6579  19.7548 / 19.6576
   typical  core_clk  high   3.4746 / 3.3963    3.4682 / 3.3311
   typical  core_clk  low    3.6085 / 3.5154    3.6085 / 3.4112
   typical  ring_clk  high   19.8818 / 19.8469  19.8818 / 19.8469
   typical  ring_clk  low    19.8468 / 19.7988  19.8468 / 19.7988
   fast     core_clk  high   3.5951 / 3.5393    3.5903 / 3.4822
   fast     core_clk  low    3.6652 / 3.6022    3.6653 / 3.5444
   fast     ring_clk  high   19.9265 / 19.8997  19.9265 / 19.8996
   fast     ring_clk  low    19.9064 / 19.8739  19.9064 / 19.8739
   =======  ========  =====  =================  =================

Every model is more pessimistic than the flat block, by 27 to 349 ps, and
both checks ended::

  MODEL CHECK PASS: 765 figures at three corners, none better than flat
  timing by more than 5 ps

The new planted fault ``optimistic_model_pulse`` lowers the slow model's
pulse widths of ``core_clk`` by 0.3 ns. In a trial by hand the check then
failed with::

  FAIL  slow pulse_high core_clk core_clk: model better than flat by +0.1003 ns

The low pulse kept 0.05 ns of its pessimism and passed. Both
configurations carry the fault. Run 70 tried the ECO's eleven faults and
caught all of them in 877 seconds, this one with ``FAIL  slow pulse_high
core_clk``.

4 Release run (run 71)
======================

``make release`` at ``2e43942`` took 95 minutes at 8 threads. The
synthesis and layout tools found every stage in their own result caches,
so the layout of both releases took minutes, and most of the time went to
the two sign-offs and the two runs of the whole deck. It ended::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The ``equiv`` check of the ECO took 677 seconds and left the same 104
registers undecided. The ``record`` check of both configurations passed,
so every recorded figure equals the committed record (ECO: 21.911 mW,
setup +0.925 ns, hold +0.043 ns, 31,120 synthesized cells, 35,750 placed
cells). The ``faults`` check caught all 12 planted faults of release 1.1
and all 11 of the ECO, among them ``optimistic_model_pulse`` in both. The
model checks of both layouts gave the pulse width slacks of the table in
section 3 exactly. Every own check passed on both layouts, among them the
equivalence tool on the ECO's routed netlist (``EQUIVALENCE PASS``), the
capture fault simulation (272 of 288 detected, 16 untestable) and the count
window bench on the patched RTL and the routed netlist. The whole deck
then passed on both GDS files, with 862 rules and no marker (731 seconds
on release 1.1's, 742 on the ECO's). ``make release`` ended with status 2,
because the ECO's sign-off failed on ``equiv``.

5 Crossing reset at slow core clocks (run 72)
=============================================

The interface specification (7.6) gives the end of the crossing reset in
test mode for core clocks slower than a third of the ring clock too, and
the locked bench runs test mode at 7.52 ns only, so that rule was never
exercised. ``tests/eco/ubr_crossing_reset_tb.sv`` runs test mode capture
with the ring clock at 40 ns and the core clock at 7.52, 14, 20, 27, 40 and
100 ns, each at six phases. It applies short and long pulses of the core
reset, the ring reset and both, predicts the release edge F and the edge at
which the ring node must resume from its own clock schedule, and sends a
``CTRL`` enable whose address word is registered two or one ring edges
before that edge, on it or one after it. The earlier writes must be
refused as during a reset, the later ones accepted, and the enable must
run within the crossing window of 5.5, seen by the first accepted sample.
Edges of the two clocks that the rule counts are kept 0.5 ns apart, where
the order of "after" is not defined. The resume edge came out at F + 3 at
7.52 ns and from F + 3 to F + 10 at the slower periods. The results are
given in the table below.

.. table:: Crossing reset bench (run 72)

   ======================  ============================================
   design                  result
   ======================  ============================================
   patched RTL             PASS, 1,152 trials
   frozen RTL              PASS, 1,152 trials
   ECO's routed netlist    PASS, 1,152 trials
   bad copy                FAIL, 304 of 1,152 trials
   ======================  ============================================

The bad copy (``tests/eco/early_ring_resume.patch``) lets the ring node
resume three ring edges after the release whatever the core clock does.
It failed only at the slower periods, first with::

  CROSSING RESET FAIL: 304 of 1152 trials, first trial 193: frame at
  resume - 1 (ring edge 12038) accepted, expected refused as in reset

Each run took under ten seconds. The ring frame helpers now sit in an
include shared with the count window bench, which gave the same result as
in run 71 on the patched RTL and the routed netlist (188 trials and 43
races each). The new bench runs in ``make eco-signoff`` and, with its bad
copy, in CI.

6 Not run
=========

The models are still compared at the port budgets' slews and loads only,
and the shift mode still has no model. The DRC deck's density rules were
not run in runs 68 and 71, and the memories stay black boxes to DRC. The
crossing reset bench probes with a ``CTRL`` enable from an idle, disabled
engine only: it does not probe the busy view after the resume, other
write classes, writes queued at the reset or a reset during a fade, and it
does not check whether a short core reset pulse covers a core edge.
