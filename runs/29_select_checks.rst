.. ===========================================================================
.. 29_select_checks.rst : memory select checks in views and release 1.1
.. ===========================================================================

=======================================================================
Runs 93 to 100: memory select checks in the views and in release 1.1
=======================================================================

Release 1.2's sign-off timed the six memories' ``A_BIST_EN`` pins with the
data checks of ``constraints/ubr_engine_bist_select.sdc``, but two
deliverables left them out. The resolved constraints handed to the chip
were built from ``constraints/ubr_engine.sdc`` alone, and release 1.1's
sign-off configuration read only that file. These runs time release 1.1
with the select checks, carry them into the views, and repeat the release.
No layout and no RTL changed.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   93   ``44fe92f``  ``signoff run signoff/ubr_engine.toml --only slack`` on
                     release 1.1's layout, with the configuration reading
                     both constraint files (committed in ``0f8fe21``)
   94   ``0d817ad``  ``make eco-views`` and ``make views`` with the views
                     built from every file of the sign-off configuration
   95   ``0d817ad``  the resolved constraints' check on the committed
                     functional file of ``44fe92f`` against run 94's figures
   96   ``0d817ad``  ``make on-eco-check-view-constraints`` on run 94's
                     resolved file with its data checks removed, and on the
                     file as built
   97   ``0f8fe21``  ``signoff run signoff/ubr_engine_eco.toml`` on the ECO's
                     layout of run 94's build, into a folder of its own
   98   ``0f8fe21``  ``make signoff SIGNOFF_ARGS=--record`` on release 1.1's
                     layout of run 94's build
   99   ``31a02e7``  ``make release`` in a clean clone beside the locked
                     limits, from an empty ``build/``, with an empty
                     environment and ``HOME``
   100  ``31a02e7``  ``bash .ci/run`` in a clean clone, empty environment and
                     ``HOME``
   ===  ===========  ========================================================

1 Release 1.1 with the select checks (runs 93 and 98)
=====================================================

With the second file read in both modes, release 1.1's sign-off misses
hold at all six pins at every corner. The launching flop of each pin, the
test slice's ``test_select_pin``, sits next to its memory, and nothing in
release 1.1's flow timed the path, so no hold cell was placed. Run 93
printed::

  FAIL  slack        39 of 42 items passed, 46 s
        fail hold/func/slow_1p08V_125C: -0.58377 ns (at least 0),
        u_coef_b1_lo.test_select_pin$_SDFF_PP0_/Q to
        u_coef_b1_lo.u_macro/A_BIST_EN; 6 of 9796 endpoints miss, by
        3.185 ns in all

The typical and fast corners miss by up to 0.463 and 0.373 ns. Setup
holds at 5.536 ns or more. The six slacks of run 98 at every corner are in
``runs/excerpts/a_bist_en.txt``, from -0.341 to -0.584 ns. The layout is
the frozen start of release 1.2 and stays as it is, so the miss stands as
a row in ``signoff/pending``, and release 1.1's sign-off ends open. Run 98
ended::

  SIGNOFF OPEN ubr_engine (not signed off): 29 passed; open: slack;
  not applicable: frozen, rebuilt, levels, record

All 14 planted faults were caught and every own check passed. The record
of release 1.1 changed as given in the table below. Every other figure
stayed as it was.

.. table:: Release 1.1's record (run 33 against run 98)

   ======================  =========  =========
   figure                  run 33     run 98
   ======================  =========  =========
   ``hold_slack_ns``       +0.0747    -0.5838
   ``exceptions``          13         15
   ``excepted_endpoints``  27,090     27,102
   ``timed_endpoints``     23,798     23,804
   ``multicycles``         (none)     0
   ======================  =========  =========

2 Views from every constraint file (runs 94 to 96)
==================================================

``scripts/view_sdc.tcl`` replayed ``constraints/ubr_engine.sdc`` alone, and
``scripts/check_view_sdc.tcl`` compared the result with the same file, port
by port. The select checks end at pins inside the block and have margin on
the ECO's layout, so neither the ports' slacks nor the worst slacks moved,
and the omission passed. The timing models, the model figures, the clock,
slew and test input reports and both power sessions also read the first
file alone.

Make now takes the list of constraint files from the sign-off
configuration (``scripts/config_sdc.py``), and every one of these sessions
reads it. The model side of the model check keeps the first file only,
because its harness holds the block as one cell with no memory in it. The
replay answers a query by filter or by other objects from the layout and
writes each found object by its full name, and takes each corner's values
by that corner's name. The check now also compares the worst setup and
hold slack at each of the 860 memory inputs, 1,970 figures with the ports.

The first build of run 94 wrote each found pin as a braced list, and the
check could not read the file::

  SDC CHECK FAIL: the constraints could not be read: Error: constraints.sdc, 210 STA-0130

With the query written alone, both layouts' views passed::

  SDC SLACK setup 0.9247 hold 0.1671
  SDC PORTS: 1970 port and memory input slacks within 5 ps of the project constraints'
  SDC CHECK PASS: build/eco/views/run/constraints.sdc read clean

The timing models and the abstract came out equal byte for byte to the
committed ones, and the model check passed with 2,934 and 3,018 figures.
Only the two resolved files changed: the functional one gained the twelve
data checks and twelve multicycles, with the typical and fast values in
its header, and both headers name both files.

Run 95 read the committed functional file as it stood at ``44fe92f``
against run 94's figures. It failed at every select figure::

  SDC PORT DIFFERS: setup u_coef_b0_hi.u_macro/A_BIST_EN none against 2.6703
  SDC PORT DIFFERS: hold u_coef_b0_hi.u_macro/A_BIST_EN none against 1.9199
  ...
  SDC CHECK FAIL: 12 port or memory input slacks differ from the project constraints' by more than 5 ps

Run 96 tried the planted fault that the ECO's sign-off now carries, by
hand: the resolved file without its ``set_data_check`` lines failed with
the same twelve lines, and the file as built passed.

3 ECO's sign-off (run 97)
=========================

``rebuilt`` passed 10 of 10 against the renewed views, and the new planted
fault was caught ("the command exited with 2 and printed 'A_BIST_EN none
against'"). ``equiv`` left the same 104 MAC product registers undecided in
716 s, and ``record`` passed 18 of 18. The fault check failed on
``thinned_grid`` alone, whose command failed without the fault. That fault
reads sign-off's power results from ``build/eco/signoff_full``, which
``make eco-signoff`` writes first, and run 97 wrote its results into a
folder of its own. The release run covers it.

4 Release and CI (runs 99 and 100)
==================================

Run 99 ran ``make release`` at ``31a02e7`` in a clean clone beside the
locked limits, from an empty ``build/``, with an empty environment and
``HOME``, at 8 threads. It took 115 minutes (6,917 s) and make ended with
exit 2, because neither configuration passes. Release 1.1's sign-off
ended::

  SIGNOFF FAIL ubr_engine (not signed off): 30 passed; failed: slack;
  not applicable: frozen, rebuilt, levels

The release bars count the pending ``slack`` row as a failure. All 14
planted faults were caught (136 s), and all 18 recorded figures equal run
98's. The ECO's sign-off ended::

  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

``equiv`` left the same 104 MAC product registers undecided (722 s).
``rebuilt`` held all ten committed views, all 14 planted faults were
caught, the new one included (880 s), and all 18 recorded figures equal
those of run 42. The resolved constraints of both layouts passed their
check with 1,970 figures each. Every own check passed on both layouts:
the clock, slew, trunk, current density, scan and four-state checks, the
timing models (2,934 and 3,018 figures), the equivalence tool against the
patched RTL, the capture proof (2,210 points, its bad copy caught), the
capture fault simulation (272 of 288 detected, 16 untestable) and the
restart, count window and crossing reset benches on the patched RTL and the
routed netlist. The kit's whole DRC deck passed on both GDS files (760 and
780 s).

Run 100 ran ``bash .ci/run`` at ``31a02e7`` in a clean clone beside the
locked limits, with an empty environment and ``HOME``, beside run 99. It
ended ``ci: 8 passed, 0 failed`` in 707 s, its lock check passing.

5 Not run
=========

The ECO's flow reads both constraint files, and release 1.1's flow still
reads the first alone, since its layout is frozen. No layout was repaired
for release 1.1. The chip-level use of the resolved file, with the block's
netlist and SPEF in a chip session, was not run.
