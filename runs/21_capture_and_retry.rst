.. ===========================================================================
.. 21_capture_and_retry.rst : equivalence retry and scan capture of gates
.. ===========================================================================

===========================================================
Runs 44 to 50: equivalence retry, scan capture, release run
===========================================================

These runs tried the pending ``equiv`` row of the ECO again after the
sign-off command was installed anew, and looked for a test of the
clock gates' enables in scan capture (review cases G1 and G5). None of them
changed the ECO's layout, so the figures of run 42 stand.

.. table:: Runs

   ===  ===========  ========================================================
   run  commit       what ran
   ===  ===========  ========================================================
   44   ``bba7cd0``  ``signoff run signoff/ubr_engine_eco.toml --only equiv``
                     on the ECO's layout of the release build
   45   ``a2ae444``  ``make eco-capture-fault``, the equivalence tool on a
                     copy of the ECO's routed netlist whose controller gate
                     has lost its ``scan_mode`` term
   46   none         the job of run 45 and the same job on the unchanged
                     netlist, both edited by hand to mode ``reset`` with
                     both raw resets held low for eight cycles
   47   none         a first version of ``scripts/capture_faults.py`` with
                     the raw resets held high, on the ECO's routed netlist
                     and on a copy with one test gate's enable tied high
   48   ``47a0e92``  ``make eco-capture-coverage`` and ``make
                     eco-capture-coverage-fault``
   49   none         the check of run 44 with ``patience = 4`` added to the
                     ECO's configuration in the working tree, not kept
   50   ``3aac01a``  ``make release`` in a checkout beside the locked limits
   ===  ===========  ========================================================

1 Equivalence retry (run 44)
============================

The sign-off command was installed anew on 23 December 2026, still as
version 1.6d, so the pending row was tried once more. The check took 653
seconds and ended as in runs 39 and 42::

  OPEN  equiv        5 of 6 items passed, 653 s
        error registers: 104 of 4570 registers' next states are undecided:
        u_mac.product_i[1][10], u_mac.product_i[1][11], ... and 99 more

The synthesis of the patched copy was checked for a cause outside the
patch. The unpatched RTL, copied to another folder and synthesized by the
same make rule, gave a netlist equal byte for byte to release 1.1's, so
synthesis repeats and does not depend on the path. The patched copy's
netlist differs in the MAC too, although the MAC's RTL is unchanged.
Synthesis maps the flat design as a whole, and with the patch its
estimate moved (0.08 ns of slack with the latest path in ``u_power``
before, 0.12 ns with it in ``u_mac`` after).

Run 49 gave the check four times its time-outs (``patience = 4``). It took
2,472 seconds and left the same 104 registers undecided, so the setting
was taken out again. The row stays in ``signoff/pending`` with its reason
unchanged.

2 Scan capture in the equivalence tool (runs 45 and 46)
=======================================================

``make eco-equivalence`` holds only ``scan_en`` low, so ``scan_mode`` is
free in the proof, and scan capture might seem compared. Run 45 gave the
tool a copy of the ECO's routed netlist in which the input of
``eco_26797`` that carries ``scan_mode`` is tied low, so that the
controller gate no longer opens on ``scan_mode`` and ``done``. The tool
ended::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
  registers was found

Run 46 repeated both jobs in mode ``reset``. The unchanged netlist was
proved equal (exit 0), and the damaged copy again ended without an
answer, with the note "runs made paired registers differ, but no port
showed it". The changed register reaches the ports only through the scan
chains, which the proof leaves out, so the equivalence run does not show
capture through the gates. ``make eco-capture-fault`` stays in the
Makefile as a listed miss.

Run 45 also rebuilt the ECO's layout, since make found the stage's inputs
newer than its outputs in the restored build folder. The rebuilt netlist
was equal byte for byte to the one of the release build.

3 Capture fault simulation (runs 47 and 48)
===========================================

``scripts/capture_faults.py`` loads random states into every scan flop,
draws every input but the held ones, and simulates one capture edge of
both clocks with ``scan_mode`` high and ``scan_en`` low. The memories'
read data are unknown. Each stuck-at fault on a net of the 19 new gates'
enable cones, and on each ``GATE`` pin, is detected where a flop's next
state differs between the good and the faulty netlist. A fault that no
pattern detects is then proved untestable under the held ports by a
cell-by-cell independence check, or the run fails. A fault that is also
untestable with the held ports free is redundant logic, which fails the
run too.

Run 47 held both raw resets high and left 29 faults undetected. Thirteen
of them were the enables' reset terms. The interface specification (7.3)
lets a raw reset act directly in test mode, as a synchronous data input
for ``core_rst_n``, so the tester can hold it low for a capture edge, and
run 48 draws both resets like the other inputs.

Run 48 (4,096 patterns, seed 1, 4 seconds) ended::

  CAPTURE FAULTS PASS: 19 gates, 288 faults, 272 detected in 4096 patterns,
  16 untestable in capture, 0 redundant, 0 undetected; test coverage 100.00%

The untestable faults are given in the table below.

.. table:: Faults untestable in capture (run 48)

   ===================================  ======  ==========================================
   nets                                 faults  reason
   ===================================  ======  ==========================================
   ``scan_mode`` and its six copies     7       held high in test mode
   ``eco_00318_`` to ``eco_00322_``     7       the address and data gates' table write
                                                term, which ``scan_mode`` blocks
                                                (interface 7.4)
   ``u_core_reset.g_delay.delay[1]``    2       the reset synchronizer's last stage,
                                                bypassed in test mode
   ===================================  ======  ==========================================

Every fault of the six test gates' enables but those on ``scan_mode`` and
``delay[1]`` is detected, so a stuck test gate enable is found by scan
capture. The copy with ``u_ramp.u_test_gate.u_cell`` tied high fails the
run with ``GATE`` stuck-at-1 redundant (``make
eco-capture-coverage-fault``). With only four patterns the same run fails
with 154 faults undetected and no proof, while the proof still finds the
same 16 untestable, so it does not take a testable fault for an untestable
one there. In run 47 a brute-force re-simulation of 1,232 faults gave the
same detections as the event-driven one, and every cell function was
compared with its Liberty truth table.

4 Release run (run 50)
======================

``make release`` at ``3aac01a`` took 92 minutes and ended as run 42::

  SIGNOFF PASS ubr_engine: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL ubr_engine_eco (not signed off): 32 passed; failed: equiv;
  not applicable: levels

The own checks and the equivalence tool passed on both layouts, and the
capture check ran inside ``make eco-signoff`` with the result of run 48.

5 Not run
=========

The faults are stuck-at faults on nets, with no other pin faults of a
fanout branch and no transition faults. The patterns are random and
simulated only; no pattern set for a tester was written. The table write
term of the address and data gates is left to a functional test. The
capture coverage check is not part of sign-off's planted faults or of CI,
and runs in ``make eco-signoff`` from commit ``47a0e92`` on, after the
release run 42.
