.. ===========================================================================
.. 15_timing_models.rst : hand-off timing models held to flat timing
.. ===========================================================================

==========================================
Timing models held to flat timing
==========================================

The chip times the four engines by their Liberty models. The release models
gave ``core_clk`` a ``minimum_period`` of 7.915 ns at the slow corner, so a
chip timing run that checks minimum periods flagged every engine at
133 MHz, while flat timing meets 7.52 ns with +0.303 ns. The models were
also held to nothing. This record traces each model's figures, changes how
they are made, and adds ``make check-models``, which times every model
against the flat block. Every figure below comes from the release layout
(run 28). The figures of the release models come from the check run by hand
at commit ``9d73953`` on the models of commit ``f6a0ec0``, and those of the
new models from ``make check-models`` at commit ``a649e7d``.

1 Cause
=======

The writer's behaviour was read by experiment on the routed database at
the typical corner, with the grade's derates in place and with all derates
set to 1.0. The derates changed every setup and hold check, the minimum
pulse widths and the minimum period, but left every clock-to-output arc and
clock tree path as it was. The writer therefore folds derates into its
checks, which the old flow assumed it did not.

The writer's minimum period is the clock's period less its worst
register-to-register setup slack, with uncertainty and derates. At the
typical and fast corners the models gave 4.359 ns and 2.895 ns, which equal flat
register-to-register timing (4.358 ns and 2.895 ns). Sign-off's worst
setup slacks at these corners (+3.041 ns and +3.371 ns) belong to the
``scan_out[10]`` output path, a port path that the model carries as an
arc, so 7.52 ns less those slacks is no measure of the minimum period.

The slow model was written twice, from Liberty files and parasitics scaled
by the late and the early derate, and merged. The SDC's own derates still
applied on top of the scaling, so the late session took 1.1025 x 1.1025 on
late cells, and its minimum period came out at 7.915 ns. Written once from
the kit's Liberty under the SDC's derates, it is 7.218 ns, against 7.217 ns
of flat register-to-register timing (+0.303 ns of slack, sign-off's
``setup_slack_func_slow_1p08V_125C_ns`` of 0.30261 ns at commit
``ae93f02``).

Two more faults came to light once the models were timed against the flat
block (section 3):

* Clock-to-output arcs and clock tree paths carried no derate at the
  typical and fast corners, and were up to 79 ps better than flat timing.
* Every input check takes the capture clock's latency as credit. The raw
  resets are bounded by ``set_max_delay -ignore_clock_latency``, which
  takes none, so their checks were up to 1.147 ns better than flat timing.

2 Fix
=====

Each corner's model is now written in one session from the kit's Liberty
and the corner's parasitics, under the functional constraints with their
derates. The session notes the derates and the inputs under a bound that
ignores clock latency. ``scripts/liberty_view.py`` then:

* multiplies the latest clock-to-output arcs and clock tree paths by the
  larger of the late cell and net derates, and the earliest ones by the
  smaller early derate;
* raises each setup and recovery check of ``core_rst_n`` and
  ``ring_rst_n`` by the latest clock tree path of its clock at the same
  clock slew;
* moves every figure by a margin of 5 ps to the pessimistic side, because
  some port figures came out up to 3.8 ps better than flat timing before
  it; and
* writes a header that names both scripts and the derates and margin.

The models fold in the grade's derates, so the chip must time the block's
instances with a derate of 1.0.

3 Check
=======

``make check-models`` times a harness that holds each model, with the
ports of the routed netlist, under the functional constraints, and the
routed block with the same SPEF, at the slow (aged), typical and fast
corners. Both sides read the same port delays, counted from the clock
source and shifted by the flat block's mean register arrival, because the
reference register of the constraints exists in the flat block alone. The
figures are the setup and hold slack of every input and the max and min
slack of every output against each clock, the minimum period against the
flat register-to-register slack, and the earliest and latest arrival of
each clock edge at the registers. A figure of the model that is better than
flat timing by more than 5 ps fails, and so does a missing file, corner,
figure or model check, or an unparsed line. ``make views`` runs the check
before it writes the checksums.

The largest gain of each model over flat timing, per check, is given in
the table below. A positive gain is optimistic, and a negative one means
that every figure of that check is worse than flat timing by at least that
much. The loss is the largest amount by which the new model is worse than
flat timing.

.. table:: Largest gain over flat timing (ns), release and new models

   =======  ====================  =======  ========  ========  ========
   corner   check                 figures  release   new       new loss
   =======  ====================  =======  ========  ========  ========
   slow     input setup           59       +1.147    -0.002    0.239
   slow     input hold            56       -0.007    -0.002    0.067
   slow     output max            60       -0.005    -0.011    0.019
   slow     output min            60       +0.004    -0.001    0.004
   slow     minimum period        2        -0.595    -0.005    0.010
   slow     latest clock arrival  4        -0.004    -0.010    0.014
   slow     earliest clock        4        +0.004    -0.001    0.003
   typical  input setup           59       +0.756    -0.002    0.122
   typical  input hold            56       +0.002    -0.004    0.047
   typical  output max            60       +0.079    -0.007    0.009
   typical  output min            60       +0.079    -0.002    0.004
   typical  minimum period        2        -0.001    -0.005    0.008
   typical  latest clock arrival  4        +0.039    -0.007    0.009
   typical  earliest clock        4        +0.041    -0.002    0.003
   fast     input setup           59       +0.506    -0.002    0.097
   fast     input hold            56       +0.002    -0.003    0.033
   fast     output max            60       +0.051    -0.006    0.009
   fast     output min            60       +0.052    -0.002    0.004
   fast     minimum period        2        -0.000    -0.005    0.006
   fast     latest clock arrival  4        +0.027    -0.007    0.008
   fast     earliest clock        4        +0.028    -0.002    0.003
   =======  ====================  =======  ========  ========  ========

The release models failed 284 of the 735 figures. The worst was::

  FAIL  slow input_setup core_rst_n core_clk: model better than flat by +1.1468 ns

Of the release slow model's data inputs, ``ring_in_*`` setup was up to
0.141 ns optimistic, and ``chan_*`` setup 25 to 47 ps pessimistic. The new
models pass::

  MODEL CHECK PASS: 735 figures at three corners, none better than flat timing by more than 5 ps

The largest losses of the new models are the reset checks (0.088 to
0.239 ns at slow), which cover the latest register's latency instead of
the checked register's, and the hold checks of ``ring_in_data[0]`` (up to
67 ps). The minimum periods are given in the table below.

.. table:: Minimum period (ns)

   =======  =========  ========  =======  =====
   corner   clock      flat      release  new
   =======  =========  ========  =======  =====
   slow     core_clk   7.217     7.915    7.223
   slow     ring_clk   6.022     6.616    6.032
   typical  core_clk   4.358     4.359    4.364
   typical  ring_clk   3.616     3.619    3.624
   fast     core_clk   2.895     2.895    2.900
   fast     ring_clk   2.395     2.397    2.402
   =======  =========  ========  =======  =====

At 7.52 ns the new slow model leaves the chip 0.297 ns of minimum-period
slack, 5.5 ps less than flat timing.

4 Planted fault
===============

The fault ``optimistic_model_setup`` lowers the slow model's setup check of
``chan_valid`` by 0.1 ns and removes that corner's harness figures. In a
copy of the project and its build it failed with::

  FAIL  slow input_setup chan_valid core_clk: model better than flat by +0.0907 ns

and the same command passed on a clean copy.

5 Not checked
=============

* The shift mode has no model, so the models carry nothing of the test
  budgets.
* Minimum pulse widths are moved by the margin but not compared with flat
  timing.
* The check compares each port's worst figure against each clock, at the
  table point that the harness's drivers and loads select. Other slews and
  loads are not compared.
* A model check between two clocks that a bound ignoring clock latency
  covers (``set_max_delay -from`` a clock) is not raised by the
  post-processing. None exists in the current models, and the check fails
  if one appears.
* The whole sign-off run was not repeated; its slack check was run alone
  (``signoff run signoff/ubr_engine.toml --only slack``, 42 of 42 items
  passed) at commit ``ae93f02``. Its figures do not depend on the
  models.
