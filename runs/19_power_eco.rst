.. ===========================================================================
.. 19_power_eco.rst : clock gate ECO of release 1.2 on the routed 1.1
.. ===========================================================================

=================================
Runs 35 to 39: the clock gate ECO
=================================

1 Change
========

Run 34 (``runs/18_power_split.rst``) put 1.44 mW of the 2.99 mW rise of
release 1.1 into the clock pins of the memory test's registers and 0.43 mW
into the tree leaves that clock them, all reachable from the routed
database. The ECO puts those registers behind clock gates (plan 3.3). The
RTL change is ``eco/clock_gates.patch``, which make applies to a copy of the
RTL. The copy passes the locked testbench, twelve runs of twelve in both
simulators, and its synthesized netlist is the reference of the ECO.

The ECO stage (``flow/eco.tcl``, plan 7.5) starts from the routed 1.1
database that make rebuilds from the frozen RTL, constraints and stage
scripts. ``scripts/eco_changes.py`` pairs the registers of both netlists by
name and compares every input pin of every pair on 256 random patterns of
its cone. It found no changed data pin, so only the clock gates, their
enable cones and the moved clock pins enter the database.

2 Attempts at the power goal
============================

The goal is 22.0 mW of workload power at the typical corner. The attempts
are given in the table below, with sign-off's power check on each ECO
layout.

.. table:: Power attempts

   ===  ===================================================  ========  =========
   run  change                                               power     to goal
   ===  ===================================================  ========  =========
   33   release 1.1, no gate                                 24.47 mW  +2.47 mW
   35   7 gates: controller and the six test slices          22.85 mW  +0.85 mW
   38   19 gates: also the wrappers' address and write data  21.87 mW  -0.13 mW
        registers
   ===  ===================================================  ========  =========

Run 35 took 1.62 mW, nearly all of the test registers' share. The rest of
the rise lies in the other new registers and in clock tree growth that the
ECO cannot reach, so the second attempt gates registers that existed in 1.0
too. Each wrapper's address register changes only on a request, 13 % of
cycles for a coefficient memory in the workload, and its write data
register only on a write, well under 1 %. Their 224 flops now cost
0.99 mW less. The split of run 38 against run 33 is given in the table
below, in mW.

.. table:: Workload power, run 38 minus run 33 (mW)

   =========================  ==========  =========  ======  ======  ======
   part                       clock tree  registers  logic   macros  total
   =========================  ==========  =========  ======  ======  ======
   ``u_mbist``                -0.131      -0.542     0.000   0.000   -0.673
   test slices and compare    -0.206      -0.854     0.000   0.000   -1.055
   address and data           +0.058      -0.991     -0.013  -0.020  -0.965
   shared tree, other units   +0.092      +0.001     +0.003  0.000   +0.097
   total                      -0.184      -2.385     -0.008  -0.020  -2.596
   =========================  ==========  =========  ======  ======  ======

The gates, the tap buffers and the trees below the gates add 0.15 mW of
clock power, in the wrappers' functional rows and in the other units'
rows.

3 Layout of the change
======================

The gates were first hung on the leaf nets that had clocked their
registers. The gate and the tree below it made those registers 0.35 to
0.74 ns late, so the skew reached 0.85 ns at the slow corner, over the
0.6 ns of plan 5.2, and hold repair wanted 366 buffers. The ECO then moves
each gate up its branch of the tree to the net whose arrival makes up for
that. Hung directly on such a net, the long wire down to the gate loaded
every branch below it: four gates on one net made the ramp macro's leaf
0.16 ns late, and the macro 0.15 ns from the register mean, over the
0.1 ns of plan 5.2. A buffer beside the driver of the chosen net now takes
the net for the gate. The runs of the layout are given in the table below,
at the slow corner from the ECO stage's own extraction.

.. table:: Clock tree of the ECO layouts (slow)

   ==========================================  ========  ============  ============
   layout                                      skew      macro offset  hold buffers
   ==========================================  ========  ============  ============
   7 gates on their leaves                     0.847 ns  0.060 ns      366 wanted
   7 gates moved up their branch               0.259 ns  0.095 ns      43
   19 gates moved up, wire to the gate         0.297 ns  0.147 ns      106
   19 gates moved up through a tap buffer      0.569 ns  0.036 ns      169
   19 gates, tap buffers sized (run 39)        0.503 ns  0.069 ns      228
   ==========================================  ========  ============  ============

The last row is the layout of release 1.2. The ECO sizes each tap buffer
among ``sg13g2_buf_1`` to ``sg13g2_buf_8`` to bring its gate's registers
nearest the mean of the ungated ones. The registers of three gates, the
``u_ramp`` test slice and write data and the ``u_coef_b1_lo`` write data,
stay 0.23 to 0.29 ns early in the ECO's estimate, all three hung on
``clknet_1_0__f_core_clk`` one level below the root, and they set the skew
of the layout. The ECO's search walks up the tree from the gate's present
tap only, so a first step that overshoots cannot be taken back to a later
net; this weakness of the script was found by reading it after run 39 and
is not mended in release 1.2. The project's clock report on the ECO's
layout reads 0.521 ns of skew at the slow corner and 0.220 ns at the fast
corner, within the 0.6 ns limit, with the macros 0.092 ns from the
register mean (``runs/20_release.rst``).

Design rules are repaired on the new and changed data nets only. With
every net open to it, the repair buffered 200 start nets that met every
limit and put buffers ahead of the macros' clock pins. The hold repair also
puts a delay cell on each ``A_BIST_EN`` net, which the test port selection
constraints (``constraints/ubr_engine_bist_select.sdc``) now time. On the
routed 1.1 layout those six checks miss hold by 0.34 to 0.58 ns, because
nothing repaired the path before.

A review of the plan found cases G1 to G3 (``doc/design_review.rst``, 7).
The first patch opened the test gates in ``scan_mode`` and clocked the
slices from a new register outside the chains, so a stuck enable could
hide an untested memory. The patch of run 38 adds no register and opens no
gate by ``scan_mode`` alone. The trees below the gates take the trunk rule,
and ``A_BIST_EN`` is timed.

4 Not checked
=============

No pattern run exercises the gates' enables in scan capture, and the
memory test has no check that each memory was selected. No run starts a
test on the first cycle after the gates close (case G4 rests on the cycle
analysis of the review).
