.. ===========================================================================
.. 20_release.rst : record and release runs of release 1.2
.. ===========================================================================

==========================================
Runs 39 to 43: the ECO's record, release
==========================================

These runs judged the clock gate ECO of ``runs/19_power_eco.rst`` as a
whole, mended the one planted fault that could not be built on the ECO's
layout, measured the power split and the test power of the ECO's layout,
tried one change to the ECO's clock tree search that was not kept,
released, and added a bench of memory test restarts. Run 42 is the release
run.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   39   ``b3dd9ff``  ``make eco`` on a new build, ``make on-eco-views-update``
                     (views equal to the committed ones), then ``make
                     eco-signoff SIGNOFF_ARGS=--record``: the ECO's whole
                     sign-off, its own checks and ``make eco-equivalence``
   40   ``96a64e1``  sign-off's planted faults alone on the ECO's layout, the
                     frozen release's power check alone, ``make power-split``
                     of the ECO against release 1.1, and ``make
                     on-eco-test-power``
   41   none         the ECO stage with a changed tap search, in a build
                     folder of its own, and the project's clock report on it
   42   ``d956f15``  ``make release`` in a checkout beside the locked limits
   43   ``d9039c2``  ``make eco-restart-test`` on the patched RTL, the frozen
                     RTL and the ECO's routed netlist, ``make
                     eco-restart-fault``, and the locked bench and the
                     equivalence tool on two more bad copies
   ===  ===========  ========================================================

1 Record run
============

Run 39 took 66 minutes. Sign-off ended with::

  SIGNOFF FAIL ubr_engine_eco (not signed off): 30 passed; failed: faults;
  open: equiv; not applicable: levels, record

Every check but two passed, ``frozen`` among them (6 of 6: ports, pins, pin
order, outline and placement unchanged, and no listed exception unused).
``equiv`` was open on its pending row (section 4). ``faults`` failed on one
of its ten faults, whose build could not run::

  error thinned_grid: the fault's build failed, which is no catch ...:
  make: *** No rule to make target
  'on-eco-build/eco/checks/em/bound_power.tsv'.  Stop.

The thinned-grid script made its inputs through ``on-eco-FILE``, and a make
pattern rule without a slash does not match a target with a path. The
script now makes them through ``make eco-file ECO_FILE=FILE``. In run 40 the
faults alone passed, 10 of 10 in 902 s, each failing its check on the
ECO's layout and passing without it. The record's 16 figures went into
``runs/signoff.csv`` (rows ``ubr_engine_eco``).

Every own check after sign-off passed on the ECO's layout: placed design
(41 items), clock report and slew report at both corners, trunk report
(237 trunk nets), current density (least margin 3.7 on the grid and 12.0 on
the trunks), timing models against flat timing (753 figures), scan chain
trace and scan shift (12 chains, 4,570 flops), the four-state check on the
patched RTL and the ECO's netlist, the test-input report, and ``make
eco-equivalence``, which ended::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
  EQUIVALENCE PASS: build/eco/flow/9_final.v equals the RTL

2 Figures
=========

The figures of release 1.2 against release 1.1 are given in the table
below. Sign-off's figures of run 42 are equal to those of run 39.

.. table:: Release 1.1 (run 33) and release 1.2 (runs 39 and 42)

   ==========================================  ==============  ==============
   figure                                      run 33          run 42
   ==========================================  ==============  ==============
   setup slack, func, slow / fast              +0.929 / 3.754  +0.925 / 3.421
   hold slack, func, slow / fast               +0.219 / 0.075  +0.224 / 0.043
   setup slack, shift, slow / fast             +6.085 / 6.984  +6.085 / 6.984
   hold slack, shift, slow / fast              +0.326 / 0.103  +0.274 / 0.043
   insertion delay, core_clk, slow / fast      1.576 / 0.654   1.856 / 0.783
   skew, core_clk with macros, slow / fast     0.083 / 0.078   0.521 / 0.220
   macro clock pins from register mean         0.026 ns        0.092 ns
   synthesized cells                           30,995          31,120
   placed cells                                35,279          35,750
   cell area                                   587,416 um2     595,051 um2
   power, workload, typical                    24.47 mW        21.91 mW
   static IR drop, worst rail                  0.047 %         0.047 %
   RTL compare points on random cycles         382 of 14,620   382 of 14,620
   ==========================================  ==============  ==============

The ECO's changes, from sign-off's ``frozen`` check, are ``cells_added``
491, ``cells_removed`` 20 (the dead leaf buffers listed under the
configuration's ``except``), ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 1,000. The cell area grew by 7,635 um2 net.

The worst hold path of both modes, +0.043 ns at the fast corner, is the
scan path into ``u_coef_b0_hi.pin_data[2]``, a register behind a new data
gate, from its chain neighbour ``u_coef_b0_hi.read_data[1]``. The slacks of the six
``A_BIST_EN`` checks are written by ``make eco-excerpts`` into
``runs/excerpts/eco_a_bist_en.txt`` from run 42's timing reports. The
worst are +2.579 ns of setup at the slow corner (``u_nco_table``) and
+0.623 ns of hold at the fast corner (``u_coef_b0_lo``). On the routed 1.1
layout the same checks missed hold by 0.34 to 0.58 ns; the ECO's hold
repair put delay cells on the six nets.

3 Power
=======

Run 40 split sign-off's workload power of the ECO's layout against that of
release 1.1 with ``make power-split`` (release 1.1's instance power from
its power check alone). The groups of the table below are sums of the
unit rows, in mW.

.. table:: Workload power, release 1.2 minus release 1.1 (mW, run 40)

   =========================  ==========  =========  ======  ======  ======
   part                       clock tree  registers  logic   macros  total
   =========================  ==========  =========  ======  ======  ======
   ``u_mbist``                -0.132      -0.542     0.000   0.000   -0.674
   test slices and compare    -0.191      -0.854     0.000   0.000   -1.047
   address and data           +0.078      -0.991     -0.014  -0.020  -0.946
   shared tree, other units   +0.100      +0.001     +0.003  0.000   +0.106
   total                      -0.143      -2.385     -0.011  -0.020  -2.558
   =========================  ==========  =========  ======  ======  ======

The rows add to -2.561 mW, against the total of -2.558 mW, by rounding of
the unit rows. Of the 2.99 mW that release 1.1 added (run 34), the ECO
takes back 2.56 mW, and 21.91 mW lies 0.43 mW above release 1.0. The rest
is what run 34 put out of the ECO's reach (0.65 mW of other clock tree
growth and 0.54 mW of other new registers), less what the address and
data gates save on registers that release 1.0 had too.

``make on-eco-test-power`` gave 35.73 mW over the memory test window of the
ECO's layout (clock tree 6.29, registers 7.06, logic 2.58, macros 19.79,
leakage 0.01), against 35.32 mW on release 1.1. While a test runs every
gate is open, so the gates and their trees add clock power and the
registers lose none.

4 Equivalence
=============

Sign-off's ``equiv`` check proves the final netlist equal to
``files.synth``, the synthesized netlist of the patched copy. In runs 39
and 42 it ended::

  OPEN  equiv        5 of 6 items passed
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The ECO copies only the cones of changed registers, so the MAC's
multipliers in the ECO's netlist are release 1.1's, while synthesis of the
patched copy builds them anew from the same RTL and the two share almost
no internal node. The check's proof runs with a fixed conflict limit that
the configuration cannot raise. The row stands in ``signoff/pending`` with
a reason that starts with 'tool:'. The own checks that stand in are
sign-off's ``rtl`` check (7 of 7, the 382 MAC compare points on random
cycles as in release 1.1) and ``make eco-equivalence``, which proves the
ECO's routed netlist equal to the patched RTL with the equivalence tool;
its planted fault, a register's data input tied low, is caught.

5 A changed tap search (run 41)
===============================

The ECO hangs each gate's tap buffer on a net up its branch, and each of
its three steps searches only above the present tap, so a first step that
lands too high cannot come back down. Run 41 searched every net of the
branch at each step. In the ECO stage's estimate the skew fell from 0.503
to 0.366 ns, but the project's clock report on the extracted layout gave
0.474 ns at the slow corner (0.521 ns in run 39) and 0.281 ns at the fast
corner (0.220 ns), with six gates' registers of ``u_ramp``, ``u_coef_b1_lo``
and ``u_coef_b1_hi`` now 0.14 to 0.25 ns late in the estimate. The change gained 0.05 ns at one corner and lost
0.06 ns at the other, while a new layout would have needed a new record
run, so it was not kept; the skew stands as an open item.

6 Release run
=============

Run 42 was ``make release`` in a checkout of commit ``d956f15`` beside the
locked limits. It emptied ``build/``, rebuilt release 1.1 from the RTL to
the GDS with its views, ran its sign-off with the release bars and its own
checks, then applied the ECO, built the ECO's views and ran the ECO's
sign-off with the release bars, its own checks and ``make
eco-equivalence``. It took 91 minutes and ended with exit status 2,
because the ECO's sign-off failed. The two verdicts were::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

Release 1.1 rebuilt with figures equal to its record (17 of 17): setup
+0.929 ns, hold +0.075 ns, 30,995 synthesized cells and 24.469 mW. Under
the release bars nothing may be open, so the ECO's pending ``equiv`` row
failed. Every other check of the ECO passed, ``lock`` (2 of 2),
``frozen`` (6 of 6) and ``rebuilt`` (6 of 6) among them, all ten planted
faults were caught (927 s), and the 18 recorded figures equal run 39's.
Every own check passed on both layouts, and the equivalence tool proved
the ECO's routed netlist equal to the patched RTL. The power split of
run 42's power results gives the table of section 3 unchanged.

The SHA-256 of each view built from the ECO's layout in run 42 is given
below. The first six are committed in ``views/`` and equal to them.

::

  34d53f983b94107765d6018672f76aa408ae3e827bef25d8170956850f381ec3  ubr_engine.lef
  efdd418a2e6f8d0b90783f3ba3d4fc490b165630c71933018fcf1cccbd39680a  ubr_engine_slow.lib
  0b35bf149910d64b430100e295d231a568af81dd4255c84c5b23863ebfaa4aef  ubr_engine_typical.lib
  34ed0de811555370a771c133e5656a444014476442e8869a258eea4526f41788  ubr_engine_fast.lib
  982d5f51c60322187055464472a36ae203e33eb9628e4975d852194920f60aaa  ubr_engine.sdc
  af4ebe13f0f326e13d815cc2958ba2a5807e356db22056f780b2dec6ae5a26bd  ubr_engine.scan
  ce44264406ac9f4d9cd2f868f70474d8ffeb3958f5923de6b81b4c2251685372  ubr_engine.v
  46139a258c3dda511f0981094fb739beec31085e10dd7cda239e99928d419185  ubr_engine.gds
  0a63b3b41b14f4556d509913d581e7ed86854797466a096c2feccec3f0ce009f  ubr_engine_slow.spef
  b68967c3e5d440a347996bdeb0fdbf8ae731f00acc53b357c762f755b416bf37  ubr_engine_typical.spef
  241f05ecc07eeb45f5135e48d556907d5dae90cbca232704e0852cc49ca50bef  ubr_engine_fast.spef

7 Memory test restarts (run 43)
===============================

Review case G4 rested on a cycle analysis, because the locked bench reads
the results before each new start. ``tests/eco/ubr_gate_restart_tb.sv``
runs eighteen tests from the ``mbist_start`` pin. The first starts after
the core reset, and each later one 0 to 13 core cycles after the previous
``mbist_done`` rises, gap 0 being the first cycle after the controller's
and the wrappers' gates have closed. Ten tests carry one stuck-at fault
each, in every memory at least once. Every test must show ``mbist_done``
and ``mbist_fail`` low from S + 3, ``mbist_done`` high between S + 7,941 and
S + 7,957 and ``mbist_fail`` as planted, and the last test's
``MBIST_STATUS`` and ``MBIST_FAIL`` are read over the ring. The results are
given in the table below.

.. table:: Restart bench (run 43)

   ==============================================  ===============================
   design                                          result
   ==============================================  ===============================
   patched RTL                                     ``RESTART PASS: 18 tests``, 7 s
   frozen RTL (no gates)                           ``RESTART PASS: 18 tests``
   ECO's routed netlist                            ``RESTART PASS: 18 tests``, 6 s
   patched RTL without ``request`` in the          fails (``test 1 did not end``)
   controller gate's enable
   patched RTL without ``test_hold_pin`` in the    passes; the locked bench's
   ramp wrapper's test gate enable                 ``memory_test`` run fails
   patched RTL without ``test_fail`` in the        passes, and the locked bench
   256x32 wrappers' test gate enables              passes 12 of 12
   ==============================================  ===============================

Every test ended at S + 7,944. The copy without ``request`` fails every
start, the first after reset too, so it shows that the bench catches a
gate that never opens, not a fault of the first cycle after closing alone.
The copy without ``test_fail`` is not caught by any run. The equivalence
tool compared that copy's synthesized netlist with the patched RTL twice.
From free power-up states it found the five wrappers' gate enables
different. From the core and ring resets (mode ``reset``, eight reset
cycles) it found ``u_coef_b1_lo.u_macro.A_BIST_DIN[1]`` different in
frame 3, with ``core_rst_n`` still low, so from power-up values before the
reset has passed its synchronizer, at a data pin of a test port that is
not selected. The same run on the copy without ``test_hold_pin`` found
``u_ramp.u_macro.A_BIST_EN`` different, which the locked bench also
catches. In normal use ``test_fail`` is set by a test's last failing read
and cleared one edge later, while ``test_hold_pin`` still holds the gate
open. The term matters when ``scan_mode`` stops a test at a failing read,
and the interface specification (8.5) leaves the results undefined from
then until the next core reset, which clears the flag. The copy is
therefore taken as equivalent within the specified use, by reasoning and
without a proof.

8 Not run
=========

DRC ran without the kit's extra rules and without the density rules. No
pattern run exercises the clock gates' enables in scan capture (review
case G1). The restart bench is not part of sign-off's bench, of ``make
checks`` or of CI. The power of a memory test has no target, and rests on
the layout tool's power engine.
