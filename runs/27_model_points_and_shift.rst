.. ===========================================================================
.. 27_model_points_and_shift.rst : model drive points, shift views, resets
.. ===========================================================================

=======================================================================
Runs 73 to 83: model drive points, shift views, crossing reset, release
=======================================================================

These runs tried the pending ``equiv`` row of the ECO once more, held the
timing models to flat timing at other drivers and loads, added timing
models and resolved constraints of the shift mode to the hand-off views,
extended the crossing reset bench to an engine that streams or holds a
queued write and then to the reset's assertion, and repeated the release
run. None of them changed a layout
or a functional view.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   73   ``121a16e``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of run 71's build
   74   ``4a2a1a4``  the model check's flat and model sessions of both
                     layouts of run 71's build, three corners, started by
                     hand from a working tree
   75   ``1847acc``  ``make views`` on copies of run 71's two build folders,
                     the layouts kept as built (``make -o``)
   76   ``bf801d6``  ``make eco-crossing-reset-test`` on the patched and the
                     frozen RTL, ``eco-crossing-reset-netlist``,
                     ``eco-crossing-reset-fault`` and
                     ``eco-crossing-reset-stream-fault``, and the bench of
                     ``121a16e`` on the new bad copy
   77   ``1847acc``  ``make release`` in the project's folder beside the
                     locked limits, from an empty ``build/``
   78   ``1847acc``  ``bash .ci/run`` in a clean clone, empty environment and
                     ``HOME``
   79   ``65eb630``  the crossing reset targets of run 76 and
                     ``eco-crossing-reset-assert-fault``, in a copy of run
                     71's ECO build, and the bench of ``6302811`` on the new
                     bad copy
   80   ``4085f90``  ``bash .ci/run`` in a clean clone, empty environment and
                     ``HOME``
   81   ``0418db5``  ``make views`` on the copies of run 75, and the check of
                     the resolved shift constraints on a damaged copy
   82   ``ccc21bc``  ``make release`` in the project's folder beside the
                     locked limits, from an empty ``build/``
   83   ``ccc21bc``  ``bash .ci/run`` in a clean clone, empty environment and
                     ``HOME``
   ===  ===========  ========================================================

1 Equivalence retry (run 73)
============================

The sign-off command is still version 1.6d. The check took 632 seconds and
ended as in runs 44, 49, 51, 61, 67 and 71::

  OPEN  equiv        5 of 6 items passed, 632 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The row stays in ``signoff/pending`` with its reason unchanged.

2 Models at other drivers and loads (run 74)
============================================

The models were compared with flat timing only at the port budgets'
driver (``sg13g2_buf_2``) and loads (20 and 50 fF). The model check now
writes every port figure twice more, at two points that bracket what the
chip may present. The clock ports keep the budgets' driver, so the clock
trees are timed as before. The points are given in the table below.

.. table:: Drive points of the model check

   =======  ===================  ============  ============
   point    data input driver    input wire    output load
   =======  ===================  ============  ============
   budgets  ``sg13g2_buf_2``     none          20 or 50 fF
   sharp    ``sg13g2_buf_16``    none          5 fF
   soft     ``sg13g2_buf_1``     0.1 pF        0.1 pF
   =======  ===================  ============  ============

The first trial failed 324 figures, the worst an input hold slack of
``mbist_start`` at the soft point 0.417 ns better in the model. The flat
side was wrong, not the model: OpenSTA keeps each net's reduced parasitics
with the port loads of its first delay calculation, so after
``set_load`` the flat block still saw the budgets' loads. A net's total
capacitance stayed at 50 fF for any load below that, and reading the SPEF
again gave the new load. The flat side now reads its parasitics again at
each point, and the budget figures of both layouts came out as before,
line by line on the ECO's layout. The integration notes (3) pass the
behaviour on to the chip.

Both layouts then ended::

  MODEL CHECK PASS: 2211 figures at three corners, none better than flat
  timing by more than 5 ps

The greatest gain of the models at the slow corner of the ECO's layout is
given in the table below (ns; a negative gain is pessimism).

.. table:: Models against flat timing, ECO, slow corner (run 74)

   ==================  =======  =======  =======
   figure              budgets  sharp    soft
   ==================  =======  =======  =======
   input setup slack   -0.0017  -0.0007  -0.0006
   input hold slack    +0.0012  +0.0013  -0.0073
   output max slack    -0.0104  -0.0107  -0.0104
   output min slack    -0.0008  -0.0007  -0.0011
   ==================  =======  =======  =======

A new planted fault, ``optimistic_model_pin_cap``, lowers the slow model's
capacitance of ``mbist_start`` (0.104 pF, most of it wire) by 4 fF. The
budgets' driver hides it, and only the weak driver shows it::

  FAIL  slow input_setup@soft mbist_start core_clk: model better than flat
  by +0.0153 ns

Release 1.1's layout gave +0.0155 ns. On the ECO's layout a cut of 10 fF
was caught at the budgets too, which is why the fault takes 4 fF. Both
configurations carry it.

3 Shift mode views (run 75)
===========================

The shift mode had no timing model. ``make views`` now also writes
``ubr_engine_shift_slow.lib``, ``_typical.lib`` and ``_fast.lib`` under the
shift constraints, and ``ubr_engine_shift.sdc`` with every value resolved.
``make check-models`` holds the shift models to flat timing in the same
way, in their own folder of figures. The functional models and constraints
came out equal byte for byte to the committed ones on both layouts.

The first shift models failed 46 figures, in two groups.

* The setup checks of ``scan_en``, ``core_rst_n`` and ``ring_rst_n`` were
  up to 0.543 ns better than flat timing. Each carries the scan budget
  against both clocks, and the crossed pairs are bounded by the test
  period with ``-ignore_clock_latency``. The model writer credits the
  capture clock's latency to every input check, which that bound does not.
  The post-processing already raised such checks by the clock's latest
  tree path, but only for ports that a bound starts from, while these
  bounds pass through the ports. Ports named in ``-through`` are now
  marked too, which leaves the same-clock checks of these three inputs up
  to 1.87 ns pessimistic at a 40 ns period.
* The hold checks of ``scan_en`` stayed up to 41 ps better than flat
  timing. The port reaches its buffer tree over 0.15 pF of wire, which the
  model shows as a lumped pin capacitance of 0.175 pF, and the harness then
  looks the check up at a slower pin slew than the flat block sees. The
  shift models' hold and removal checks now take a 50 ps margin instead
  of 5 ps. The functional models keep 5 ps, since ``scan_en`` is held low
  in that mode.

Both layouts then ended::

  MODEL CHECK PASS: 2274 figures at three corners, none better than flat
  timing by more than 5 ps

The resolved shift constraints read clean on both layouts and gave the
project constraints' worst slacks within 5 ps, as given in the table below
(slow corner, ns).

.. table:: Shift constraints, resolved against the project's (run 75)

   ===========  ================  ================
   layout       setup             hold
   ===========  ================  ================
   release 1.1  6.0850 / 6.0850   0.1785 / 0.1774
   ECO          6.0851 / 6.0851   0.1671 / 0.1677
   ===========  ================  ================

The file leaves out the comments of the functional mode's branches. A
planted fault in both configurations, ``optimistic_shift_model_hold``,
lowers the slow shift model's hold check of ``scan_en`` by 0.1 ns, and a
trial by hand ended with::

  FAIL  slow input_hold scan_en core_clk: model better than flat by
  +0.0941 ns

The ECO's sign-off holds the five new views to the rebuilt ones.

4 Crossing reset with a running engine (run 76)
===============================================

The crossing reset bench probed only with a ``CTRL`` enable of an idle,
disabled engine. Three more sets of 1,152 trials each now queue a ``CTRL``
write in the crossing as the first reset falls, which must never run
(interface specification 3.3). In two of them slot 0 streams: its results
must stop from the first core edge that a core reset covers and keep their
schedule through a ring reset (3.1, 3.2), and a ``CTRL`` disable or a
``TUNE_REQ`` whose address word lands around the resume edge must be
refused before it and follow the acceptance table after it (5.4, 7.6). In
the third an idle engine takes a ``STATUS`` read, which 5.2 accepts in
every state. STATUS, ERROR and one write of the class that the state
admits then follow. Where the specification leaves an outcome open, such
as a ``TUNE_REQ`` from the resume edge while the view may still be busy,
either outcome is accepted. The results are given in the table below.

.. table:: Crossing reset bench (run 76)

   ===============================  ======================================
   design                           result
   ===============================  ======================================
   patched RTL                      PASS, 4,608 trials
   frozen RTL                       PASS, 4,608 trials
   ECO's routed netlist             PASS, 4,608 trials
   early resume copy                FAIL, 612 of 4,608 trials
   copy whose crossing reset also   FAIL, 1,272 of 4,608 trials
   resets the configuration
   ===============================  ======================================

The second copy (``tests/eco/crossing_reset_disables.patch``) disables a
streaming engine on a ring reset alone, and failed first with::

  CROSSING RESET FAIL: 1272 of 4608 trials, first trial 32: no result at
  core edge 10426, the stream must run to core edge 10491

The bench of ``121a16e`` passes that copy (``CROSSING RESET PASS: 1152
trials``). ``make eco-crossing-reset-stream-fault`` runs the copy in CI. No
``TUNE_REQ`` from the resume edge on a running core was accepted (318
refused while the view was busy), so the edge at which the view frees is
not probed, and the queued write lies 1 to 12 ns after its last word, not
near its execution.

5 Release run (run 77)
======================

``make release`` at ``1847acc`` took 113 minutes at 8 threads, the clean
clone of run 78 running beside it for its first ten minutes. It ended::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The ``equiv`` check of the ECO took 771 seconds and left the same 104
registers undecided. The ``record`` check of both configurations passed
(17 and 18 figures), so the layouts and their figures are those of run 71.
The ``faults`` check caught all 14 planted faults of release 1.1 in 148
seconds and all 13 of the ECO in 915 seconds, the three new ones among
them. The ECO's ``rebuilt`` check held all ten committed views to the
rebuilt ones, the five new ones included. Both layouts gave the model
figures of runs 74 and 75 (2,211 functional and 2,274 shift figures), and
the ECO's slow flat figures equal those of run 74 byte for byte. The
greatest gain of any functional model over flat timing was +1.3 ps on the
ECO's layout and +1.7 ps on release 1.1's, and of any shift model -0.6 ps.
Every own check passed on both layouts, among them the equivalence tool on
the ECO's routed netlist (``EQUIVALENCE PASS``), the capture fault
simulation, the count window bench and the crossing reset bench with 4,608
trials on the patched RTL and the routed netlist. The whole deck then
passed on both GDS files, 862 rules with no marker (842 and 835 seconds).
``make release`` ended with status 2, because the ECO's sign-off failed on
``equiv``.

6 CI (runs 78 and 80)
=====================

``bash .ci/run`` in a clean clone of ``1847acc``, with an empty environment
and ``HOME``, ended ``ci: 8 passed, 0 failed`` in 589 seconds, beside the
release run. The eco benches step now runs the second bad copy of the
crossing reset bench. At ``4085f90``, with the assertion trials and the
third bad copy, it ended ``ci: 8 passed, 0 failed`` in 819 seconds (run
80).

7 Crossing reset assertion (run 79)
===================================

The bench probed the release of the crossing reset only. 2,016 more trials
probe its assertion (interface specification 3.3), at the same core
periods, phases, reset kinds and pulse lengths, with edge A the first ring
edge after the first reset falls. A ``CTRL`` enable is sent early enough
that its window closes before any probe can run, and slot 0 streams, so
the first result dates it. A ``CTRL`` disable whose address word is
registered from A - 4 to A + 2 is then the probe: up to A it must be
accepted, since the flag is seen two or three ring edges after the reset
asserts, at A + 1 either outcome is allowed, and from A + 2 it must be
refused, with ``ERROR.refused`` to match. A frame complete before the
fall is queued at the reset and may run or be dropped, but if it runs the
stream must stop within its window. Frames decided at A or later, or whose
last word met a ring reset, must never run, a stopped stream must never
start again, and a core reset that covers a core edge must stop the stream
there. Afterwards the view must free, and a ``CTRL`` write that toggles
the enable must be accepted and run and the view free again, which shows
the counts restarted on both sides. The results are given in the table
below.

.. table:: Crossing reset bench with the assertion trials (run 79)

   ===============================  ======================================
   design                           result
   ===============================  ======================================
   patched RTL                      PASS, 6,624 trials
   frozen RTL                       PASS, 6,624 trials
   ECO's routed netlist             PASS, 6,624 trials
   early resume copy                FAIL, 612 of 6,624 trials
   configuration reset copy         FAIL, 2,017 of 6,624 trials
   late hold copy                   FAIL, 157 of 6,624 trials
   ===============================  ======================================

The new copy (``tests/eco/late_flag_hold.patch``) lets the ring node's hold take effect
one ring edge after the flag is seen, and failed first with::

  CROSSING RESET FAIL: 157 of 6624 trials, first trial 134: CTRL disable
  at fall edge + 2 (ring edge 10355) accepted, expected refused

The bench of ``6302811`` passes it (``CROSSING RESET PASS: 4608 trials``).
``make eco-crossing-reset-assert-fault`` runs it in CI. The five targets
on the patched RTL, the routed netlist and the three copies took 3.6
minutes together. Of the 2,016 probes 756 were accepted, 180
refused and 1,080 lost to a ring reset, for which only "never runs" is
checked. At A + 1 all 180 were accepted, so the refused outcome there was
never seen, and a queued disable ran only at A - 4. The trials run in test
mode capture alone, and the writes are ``CTRL`` writes, because table
writes leave the memories unchanged in test mode (7.4), so a mixture of two
entries would show only as a wrong enable state.

8 Resolved constraints port by port (run 81)
============================================

The check of the resolved constraints compared only the worst setup and
hold slack with those of the project constraints. A copy of the resolved
shift constraints whose core scan inputs take 17 ns instead of 16 ns
passes that comparison (setup 6.0851 ns in both), because no scan input
sets the worst path. The check now also writes the worst setup and hold
slack through every port, 250 figures in each mode, and the resolved
file's run must give each within 5 ps of the project run's. The damaged
copy then failed::

  SDC PORT DIFFERS: setup scan_in[10] 21.0222 against 22.0217
  ...
  SDC CHECK FAIL: 11 port slacks differ from the project constraints' by
  more than 5 ps

The first run of the new check failed on the committed files too, at
``mbist_done`` and ``mbist_fail`` (setup 52 ps, hold 39 ps better with
the project constraints). The project constraints time the clocks for the
mean arrival before they set the 20 fF load of these two outputs, and the
session had read the SPEF first, so OpenSTA kept the outputs' parasitics
without the load (section 2). Read again, the parasitics gave
``mbist_done`` a setup slack of 3.1797 ns at the slow corner, equal to the
resolved file's 3.1792 ns and to sign-off's own timing of the ECO in run
77 (3.1797 ns), so the resolved file and sign-off were right. The check
now reads the SPEF again after the constraints, and both layouts then
passed in both modes with the resolved files unchanged byte for byte.

9 Release run at the last change (runs 82 and 83)
=================================================

``make release`` at ``ccc21bc``, with the assertion trials and the port
comparison of the resolved constraints, took 110 minutes and ended with the
verdicts of run 77. The ECO's ``equiv`` check took 795 seconds and left the
same 104 registers undecided. ``record`` (17 and 18 figures), ``rebuilt``
(10 of 10), ``frozen`` (6 of 6) and ``faults`` (14 and 13 caught) passed,
the resolved constraints of both modes gave their 250 port slacks within
5 ps on both layouts, the model checks gave 2,211 and 2,274 figures, the
crossing reset bench passed its 6,624 trials on the patched RTL and the
routed netlist, every other own check passed, and the whole deck found no
marker on either GDS (718 and 720 seconds). ``bash .ci/run`` in a clean
clone of the same commit ended ``ci: 8 passed, 0 failed`` in 643 seconds,
beside the release run.

10 Not run
==========

Loads below the budgets were compared at 5 fF only, and no driver slower
than ``sg13g2_buf_1`` behind 0.1 pF. The shift models' 50 ps hold margin
comes from the largest error that run 75 measured on these two layouts,
not from a bound. Capture mode has no model of its own: it runs at the
functional periods with ``scan_mode`` high, and the shift models carry
the 40 ns periods.
