.. ===========================================================================
.. 12_planted_faults.rst : planted faults of the project's own checks
.. ===========================================================================

==============================================
Run 22: planted faults of the project's checks
==============================================

Each of the project's own checks had been seen to fail once by hand, in a
scratch folder (runs 2, 6, 9 and 10). Those trials are now faults of the
sign-off configuration, so every whole sign-off plants each of them again
in a copy of the project and its build, and shows that the check still fails
on it. Run 22 was ``signoff run signoff/ubr_engine.toml --only faults`` on a
copy of the build of run 20, at commit ``826f381``.

1 Copies
========

Sign-off copies the project and its build into a folder of its own under
``/var/tmp`` for every fault, and once more for each distinct command on the
clean copy. File times survive the copy, so the build is up to date there.
A patched RTL file or a damaged DEF, SPEF or netlist is newer than what is
built from it, however, and make would then synthesize, lay out or extract
again. Every command therefore names the built inputs it reads with make's
``-o``. The logs of run 22 show no layout stage, synthesis or extraction
but the synthesis and the floorplan stage of the outline fault (below).

2 Faults
========

The faults are given in the table below. Each bad input is a design input:
the RTL by a patch in ``tests/faults/``, or a built file damaged in place by
``tests/faults/damage.py``. Every damage step names a port, a macro
instance, a module hierarchy name or an RTL register, and stops with an
error when that name is not found exactly once.

.. table:: Faults and the lines that catch them

   ========================  ======================  ==================================  ===============================================
   fault                     check                   bad input                           line printed
   ========================  ======================  ==================================  ===============================================
   ``turned_macro``          ``check-floorplan``     ``u_coef_b1_hi`` turned to ``FS``   ``FAIL  u_coef_b1_hi``
                                                     in the placed DEF
   ``open_macro_clock_via``  ``check-clocks``        resistance into the ramp SRAM's     ``FAIL  largest of the macro clock pins``
                                                     ``A_CLK`` times 10,000, slow SPEF
   ``heavy_output_net``      ``check-slew``          capacitance of ``stk_valid`` times  ``FAIL  stk_valid,``
                                                     200, slow SPEF
   ``trunk_without_rule``    ``check-trunks``        ``core_clk`` net without its rule   ``FAIL rule none``
                                                     in the routed DEF
   ``swapped_scan_inputs``   ``scan-sim`` (trace)    ``scan_in[3]`` and ``scan_in[4]``   ``SCAN-TRACE-ERROR: chain 3: scan_out[3] is
                                                     exchanged, routed netlist           reached from scan_in[4]``
   ``gate_test_enable_low``  ``scan-sim`` (shift)    test enable of slot 0's history     ``SCAN FAIL:``
                                                     clock gate tied low
   ``ring_valid_unreset``    ``xcheck``              ``ring_out_valid`` out of the ring  ``ring_out_valid x ring_out_sof 0``
                                                     node's reset (RTL patch)
   ``tied_output_register``  ``equivalence``         ``u_power.stk_valid`` with its      ``differs from the RTL at stk_valid``
                                                     D input tied low, placed netlist
   ``outgrown_outline``      floorplan stage         ``TAP_PAIRS`` = 4 (RTL patch),      ``the netlist no longer fits the frozen
                                                     synthesized again                   outline``
   ========================  ======================  ==================================  ===============================================

The clock and slew faults run their check at the slow corner alone
(``CORNERS=slow``), where the damaged SPEF is, which halves their time. The
outline fault synthesizes the patched RTL and then runs the floorplan stage
with its script taken as changed (``-W flow/floorplan.tcl``), so that the
stage also runs on the clean copy and is not merely found up to date.

The equivalence job had no line of its own. It now ends in
``EQUIVALENCE PASS`` or ``EQUIVALENCE FAIL``, with the first output that
differs or the exit code of a proof that did not end, and takes its thread
count from ``THREADS``. A first equivalence fault, ``stk_i[0]`` and
``stk_i[1]`` exchanged at their port buffers, was caught too, but the
search took 2 min 47 s against 1 min 33 s for the tied register.

3 Result
========

Every fault was caught and every command passed on the clean copy::

  PASS  faults       9 of 9 items passed, 112 s

A few lines of the faulted runs are quoted below::

  macro from mean           1.165 ns   limit  0.100  FAIL  largest of the macro clock pins
  data     33677     3.117     1.000  FAIL  stk_valid, output94/X
  SCAN TRACE PASS: 12 chains, 4204 flops
  SCAN FAIL: 6 chain(s) failed
  derived die 1559.25 x 1039.50 um, frozen die 1530.90 x 1020.60 um

The clean commands gave ``CHECK PASS: 40 items``, ``CLOCK PASS`` and
``SLEW PASS`` at the slow corner, ``TRUNK PASS: 131 trunk nets``,
``SCAN PASS: 12 chains, 4204 flops shifted and flushed``, ``XCHECK PASS``,
``EQUIVALENCE PASS`` and ``FLOW-PASS: floorplan``.

4 Not covered
=============

* The shift fault is caught by the simulation's verdict line, whose chain
  count depends on the stitch. Only the log shows that the trace passed.
* The clock and slew checks are not run at the fast corner on a fault.
* A build of over 3 GB, where sign-off copies only the large files that are
  named, was not tried. The ``needs`` lists name every large file that the
  commands read. The build of run 20 is 1.4 GB, so a first run at commit
  ``abaf820``, without the lists, passed as well (118 s).
* The extraction, the GDS merge and the stage checks inside the flow scripts
  have no fault. They were seen to fail by hand in runs 2, 6 and 9.
