.. ===========================================================================
.. 28_capture_and_restart.rst : capture by cut points, restarts, light loads
.. ===========================================================================

=====================================================================
Runs 84 to 92: capture by cut points, restart bench, light port loads
=====================================================================

These runs tried the pending ``equiv`` row of the ECO once more, held the
timing models to flat timing at a third drive point, strengthened the
restart bench with bad copies of the new clock gates' enables, added a
register-by-register proof of scan capture through the gates, and repeated
the release run, the last time on a new machine. None of them changed a layout, a view or the RTL.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   84   ``0e95159``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of run 82's build
   85   ``0e95159``  the equivalence tool in its register-by-register mode
                     on the ECO's routed netlist, started by hand
   86   ``b74be2b``  ``make check-models`` on copies of run 82's two build
                     folders, the layouts and views kept as built, and one
                     damaged slow model by hand
   87   ``dce4c2f``  the restart bench on 17 bad copies of the patched RTL,
                     before and after its new checks, and the locked bench's
                     memory test case on each
   88   ``f731fd9``  every ECO bench target of CI, ``eco-restart-netlist``,
                     ``eco-capture-equivalence`` and
                     ``eco-capture-equivalence-fault`` on a copy of run 82's
                     ECO build
   89   ``ffa9a08``  ``make release`` in the project's folder beside the
                     locked limits, from an empty ``build/``; cut off when
                     the machine was replaced
   90   ``ffa9a08``  ``bash .ci/run`` in a clean clone, empty environment and
                     ``HOME``
   91   ``ffa9a08``  ``make release`` on the new machine, in a clean clone
                     beside the locked limits, from an empty ``build/``,
                     with an empty ``HOME``
   92   ``ffa9a08``  ``bash .ci/run`` in a clean clone on the new machine,
                     empty environment and ``HOME``
   ===  ===========  ========================================================

1 Equivalence retry (runs 84 and 85)
====================================

The sign-off command is still version 1.6d. The check took 630 seconds and
ended as in every run since run 39::

  OPEN  equiv        5 of 6 items passed, 630 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more
        note: compared only with scan_en = 0

The row stays in ``signoff/pending`` with its reason unchanged.

Run 85 asked the equivalence tool for a register-by-register comparison of
the ECO's routed netlist with the patched RTL, which would also judge scan
capture. The tool refused it with the open values of the reference, and
with those left free it gave no answer, because the reference that
synthesis writes names its registers by generated names, so no register
found its partner. That mode is not used.

2 A third drive point of the models (run 86)
============================================

The model check compared the ports at the budgets, with a
``sg13g2_buf_16`` and 5 fF loads, and with a ``sg13g2_buf_1`` behind
0.1 pF of wire and 0.1 pF loads. A third point now drives every data input
with a ``sg13g2_buf_1`` on no wire and loads every output with 1 fF, below
the first load column of the models' tables. Both layouts passed::

  MODEL CHECK PASS: 2934 figures at three corners, none better than flat
  timing by more than 5 ps
  MODEL CHECK PASS: 3018 figures at three corners, none better than flat
  timing by more than 5 ps

The first line is the functional models and the second the shift models,
each on both layouts, in 5.3 minutes a layout. At the new point no
functional model was better than flat timing (greatest gain -0.4 ps, input
hold at the slow corner), and the shift models' hold checks kept at least
8.9 ps of their 50 ps margin. A slow model of the ECO whose clock-to-output
tables of ``stk_valid`` were lowered by 30 ps in their first load column
failed::

  FAIL  slow output_max@sharp stk_valid core_clk: model better than flat by +0.0066 ns
  FAIL  slow output_max@light stk_valid core_clk: model better than flat by +0.0122 ns

The budget point, at 20 fF, did not see it.

3 Restart bench and the gates' enables (run 87)
===============================================

The restart bench starts a memory test 0 to 13 cycles after the test's
gates close, but its one bad copy, a controller gate without the start
term, breaks every start. Seventeen bad copies of the gates' enables and
the registers behind them were written, each a single plausible change,
and run on the bench before and after the changes below and on the locked
bench's memory test case. None breaks only the starts just after the gates
close. While the gates are closed every register behind them holds, so a
gate that closes early is wrong at every gap, and one that closes late
changes nothing. The only copies that depend on the moment are those that
misjudge whether a test still runs in its last edges.

The bench gained these checks, all taken from the interface
specification:

* every test selects each memory once, makes exactly the sequence's 7,936
  test port accesses, has no access on or beside an edge where the
  selection changes, and has released the selection when ``mbist_done``
  rises (8.3);
* the last three tests start from a ``mbist_start`` that is high for one
  edge only (8.2);
* the last test meets a second request at its last edge, which must be
  refused while the test ends normally with ``MBIST_STATUS`` 0x020E (8.2,
  8.5);
* one table word to each of the six memories over the ring must reach that
  memory's port at its address with its data (5.2, 5.4, 8.6);
* a start from the pin while the engine is enabled is refused, with both
  pins low, ``MBIST_STATUS`` 0x0008 and ``MBIST_FAIL`` 0 (8.2, 8.4);
* a test started over the ring by ``MBIST_CTRL`` runs to done and passes
  the selection checks (8.2, 8.6);
* a core reset alone clears the results (3.1, 8.4).

The bench shares the ring register map (``tests/eco/ubr_ring_registers.svh``)
with the count window and crossing reset benches, and every bench's bad
copies run through one make recipe. The results are given in the table
below ("locked": the locked bench's memory test case on the copy).

.. table:: Bad copies of the gates' enables (run 87)

   =====================  ==============================================  =======  =======================  ======
   copy                   change                                          before   after                    locked
   =====================  ==============================================  =======  =======================  ======
   held_clear             results cleared on a request while the          pass     FAIL, test 18 only       pass
                          broadcast hold is low, not while no test runs
   take_hold              test taken while the broadcast hold is low      pass     FAIL                     pass
   pin_level_gate         controller gate opened by the start pin's       pass     FAIL, pulsed starts      FAIL
                          level, not by the request
   gate_pin_only          controller gate without the ring start term     pass     FAIL                     FAIL
   gate_take              controller gate on the taken start              pass     FAIL                     FAIL
   gate_no_reset          controller gate without the core reset          pass     FAIL, core reset         pass
   hold_late              broadcast hold one cycle late                   no       FAIL                     FAIL
                                                                          verdict
   slice16_hold_pin_only  256x16 slice gate without the broadcast hold    FAIL     FAIL, memory 5 never     FAIL
                                                                                   selected
   slice32_no_hold_pin,   slice gate without the slice's own hold         pass     FAIL, table write        FAIL
   slice16_no_hold_pin
   address32_read         address gate without the write request          pass     FAIL, table write        FAIL
   data32_read            data gate also closed on a read                 pass     pass                     pass
   gate_not_done          controller gate on not done, not running        pass     pass                     pass
   gate_pin_sample        controller gate on the pin sample               pass     pass                     pass
   slice16_select         256x16 slice gate on the selection              pass     pass                     pass
   slice32_no_fail,       256x32 slice gate without the compare flag,     pass     pass                     pass
   slice32_check_pin      or on the delayed check
   =====================  ==============================================  =======  =======================  ======

The six copies that pass behave as the patched RTL in every case the
specification defines. The data gate's extra term never acts, since a read
and a write never meet (5.4). The two controller copies and the 256x16
selection copy open their gates in more cycles or in the same ones, and
every register behind them holds in the extra cycles. The 256x32 slice's
compare flag clears while the slice's own hold still opens the gate, and
after a ``scan_mode`` stop the results are undefined until a core reset
(8.5), which ``make eco-fail-term-proof`` already covers. The first copy
(``tests/eco/held_clear.patch``) is the nearest to the case sought: it
breaks only the request at a test's last edge, one edge before the gates
close, and the locked bench passes it. ``make eco-restart-late-fault``
and ``make eco-restart-pulse-fault`` (``tests/eco/pin_level_gate.patch``)
run the two in CI beside ``eco-restart-fault``. The bench now takes 4.4
seconds on the patched RTL, against 2.7 before, and ``make
eco-restart-netlist`` runs it on the ECO's routed netlist (4.0 seconds).

4 Capture through the gates by cut points (run 88)
==================================================

The equivalence run of the ECO holds only ``scan_en`` low, yet a copy of
the netlist whose controller gate lost its ``scan_mode & done`` term ends
without an answer (runs 45 and 46), since from reset a whole memory test
must run before ``done`` is set. The open formal tools now stand in for
this step. ``make eco-capture-equivalence`` reads the patched RTL and the
ECO's routed netlist flat, makes every register output an input shared by
the registers of the same name, and every memory output one shared by the
macro pins of the same name, and proves with ``scan_en`` at 0 and
``scan_mode`` free that the next state of every register of the controller
and the six wrappers, the ``GATE`` and ``SCE`` pins of the 19 clock gates
and the macros' inputs are equal. A gated register's next state is
"``GATE | SCE`` ? D : Q" of the gate that clocks it, which is what the
cell's latch and AND give at the rising edge while the enable meets the
gate's setup and hold, and each register's clock and edge must match and
its asynchronous reset be inactive. The scope is given in the table below.

.. table:: Scope of the capture proof (run 88)

   ===================================================  =======
   item                                                 count
   ===================================================  =======
   registers of the controller and the six wrappers     662
   next-state and asynchronous reset points             1,324
   ``GATE`` and ``SCE`` pins of the clock gates          38
   macro input pins                                     848
   compare points                                       2,210
   ===================================================  =======

Registers of other units in the cone are cut points too (among them 112 of
the MAC's pass tags on the RTL side), so no multiplier enters the proof.
The real netlist passed in 22 seconds, and the copy damaged as in ``make
eco-capture-fault`` failed in 29 seconds::

  CUT POINT EQUIVALENCE PASS: 2210 compare points proved

  differs: pin:u_mbist.u_gate.u_cell/GATE
  CUT POINT EQUIVALENCE FAIL: 3 differ, 0 undecided, 0 clocks differ, 0 left out
  CAPTURE EQUIVALENCE FAULT CAUGHT

Three more copies made by hand were caught too: a ramp test gate enable
tied high, an address register moved to the data gate's clock (a clock
that differs) and a renamed register (left out on both sides). Every ECO
bench of CI, both restart targets on the netlist and both capture targets
passed together in 4.5 minutes. ``make eco-signoff`` now runs both
capture targets and the restart bench on the netlist.

5 Release runs and CI (runs 89 to 92)
=====================================

Run 89 ran ``make release`` at ``ffa9a08`` in the project's folder. Both
sign-off runs had ended, with the verdicts that run 91 gives below, when
the machine was replaced while the kit's whole deck was running; the run
never ended, and its build folder and log were lost with the machine, so
no figure of it is used here.

Run 90 ran ``bash .ci/run`` in a clean clone of ``ffa9a08`` with an empty
environment and ``HOME``. It ended ``ci: 8 passed, 0 failed`` in 11.0
minutes (660 s). The steps took, in seconds: sign-off's lock, design,
bench, coverage and mutant checks 109, the ECO's lock, design and bench
checks 86, the ECO's benches with their bad copies 177, the fail term
proof with its bad copy 236, the flow through global placement 9, the
equivalence run 10, the early check 28 and the placed design check 5.

Run 91 repeated the release on the new machine, in a clean clone of
``ffa9a08`` placed beside the locked limits, from an empty ``build/`` and
with an empty ``HOME``. It took 117 minutes (6,999 s) at 8 threads.
Release 1.1's sign-off ended::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels

with all 14 planted faults caught and its 17 recorded figures equal to the
committed record (24.469 mW, 30,995 synthesized cells). The ECO's sign-off
ended::

  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The ``equiv`` check took 729 seconds and left the same 104 registers
undecided, the next states of ``u_mac.product_i[1]``, ``[2]`` and
``u_mac.product_q[0]``, ``[2]``; the sign-off command is still version
1.6d. Every other check passed: ``lock``, ``frozen`` (6 of 6, with the 20
listed leaf buffers), ``rebuilt`` (10 of 10 views equal to those
committed), ``faults`` (13 of 13, 903 s) and ``record`` (18 of 18, among
them 21.911 mW, setup +0.925 ns and hold +0.043 ns). Every own check
passed on both layouts: the placed design, clock, slew, trunk and current
density checks, the model checks (2,934 functional and 3,018 shift
figures on each layout), the scan trace and shift simulation, the
four-state check, the equivalence tool on the ECO's routed netlist against
the patched RTL (``EQUIVALENCE PASS``), the capture fault simulation (272
detected, 16 untestable in capture), the capture proof (2,210 points) with
its bad copy caught, and the restart, count window and crossing reset
benches on the patched RTL and on the routed netlist. The kit's whole
deck with its extra rules then passed on both GDS files, 824 seconds each
(``make drc-extra eco-drc-extra``). ``make release`` ends with exit status
2 while the ECO's configuration fails, as it did here.

Run 92 ran ``bash .ci/run`` in a clean clone of ``ffa9a08`` on the new
machine, with an empty environment and ``HOME``, beside the last part of
run 91. It ended ``ci: 8 passed, 0 failed`` in 12.7 minutes (761 s); the
steps took, in the order above, 96, 76, 194, 344, 9, 11, 25 and 6 seconds.

6 Not run
=========

The capture proof's ``SCE`` points hold little with ``scan_en`` at 0, and
the scan shift simulation and chain trace cover them. The proof needs the
registers' names on both sides, and it models neither glitches nor a gate
behind another gate, which it would list as left out. The solver's
time-out path was never taken. No bad copy was found that breaks only the
first starts after the gates close, and the late request is tried at one
edge only. A bench assertion of the design fails a restart run by the
simulator's exit status rather than by the bench's own verdict. Drivers
slower than ``sg13g2_buf_1`` behind 0.1 pF are not compared, and the
models' input pins carry a ``max_transition`` of 0.85 to 1.0 ns at the
slow corner, which such a driver would break at the chip.
