.. ===========================================================================
.. 18_power_split.rst : workload power of releases 1.0 and 1.1 split
.. ===========================================================================

==================================
Run 34: power split of 1.0 and 1.1
==================================

1 Purpose
=========

Workload power rose from 21.48 mW (release 1.0, run 28) to 24.47 mW
(release 1.1, run 33) at the typical corner, although the memory test is
idle in functional use. Run 34 splits both figures by unit and by class
before any change, so that the ECO of release 1.2 aims at the part that the
routed 1.1 database can still reach.

2 Method
========

Release 1.0 was rebuilt from commit ``048d053`` and sign-off's power check
alone was run on it (``signoff run signoff/ubr_engine.toml --only power``),
with the workload activity of its own bench. For release 1.1 the power
results of run 33 were used. ``make power-split`` (``scripts/power_split.py``)
sums sign-off's instance power of each layout by unit and class, and its
class totals meet sign-off's figures to 0.01 % for both releases.

A cell without a unit in its name (most logic, and every repair and hold
buffer) is shared among the units of the register, macro and clock gate
inputs that it reaches. A clock tree cell goes to the units of the clock
pins below it when it drives them itself or all of them lie in one unit,
and to the shared tree otherwise. These are rules of attribution, not
measurements.

3 Results
=========

The difference between the releases is given by unit and class in the
table below, in mW (1.1 minus 1.0).

.. table:: Workload power, release 1.1 minus release 1.0 (mW)

   ===================  ==========  =========  =======  ======  =======
   unit                 clock tree  registers  logic    macros  total
   ===================  ==========  =========  =======  ======  =======
   ``u_mbist``          +0.165      +0.574     0.000    0.000   +0.739
   six wrappers         +0.384      +1.050     +0.022   -0.001  +1.457
   ``u_regs``           +0.049      +0.166     +0.001   0.000   +0.215
   ``u_host``           +0.086      +0.188     +0.012   0.000   +0.285
   shared clock tree    +0.179      0.000      0.000    0.000   +0.179
   other units          +0.212      +0.014     -0.110   0.000   +0.116
   total                +1.075      +1.992     -0.075   -0.001  +2.992
   ===================  ==========  =========  =======  ======  =======

The 2.99 mW splits into the parts in the table below.

.. table:: Where the increase goes

   ===================================================  ======  ====================
   part                                                 mW      reachable by an ECO
   ===================================================  ======  ====================
   clock pins of the 250 test registers                 1.44    yes
   clock pins of the 116 other new registers            0.54    partly
   clock tree leaves of the test registers              0.43    yes
   other clock tree growth                              0.65    no
   test compare logic after functional reads            0.02    yes
   logic and registers elsewhere                        -0.08   no
   ===================================================  ======  ====================

The 116 other registers are the 32 read-capture flops of the ``hi``
coefficient memories, 29 in the register decode and 55 on the ring side of
the status crossing. The compare logic costs little because coefficient
read data changes rarely in the workload. The growth of the other units'
leaves (0.27 mW) comes with a denser tree, whose cause was not traced.

Each static scan flop costs 5.72 uW of clock pin power in sign-off's power
check. A session of the layout tool gives 2.86 uW from the same activity,
which the cells' Liberty tables bear out. The split keeps sign-off's
figures, because sign-off judges the power goal.

4 Power during a memory test
============================

``make test-power`` simulates the routed 1.1 netlist in the bench's
``memory_test`` run, dumps a window of 2,000 core cycles of the first
fault-free test that runs to its end (edges S + 261 to S + 2,261, 15.04 us
of March accesses), and computes power on the routed layout with typical
Liberty and parasitics. The figures are given in the table below.

.. table:: Power in a memory test window, release 1.1 (mW)

   ==========  =========  =====  ======  =======  =====
   clock tree  registers  logic  macros  leakage  total
   ==========  =========  =====  ======  =======  =====
   5.28        7.68       2.56   19.79   0.01     35.32
   ==========  =========  =====  ======  =======  =====

The same session gives 18.21 mW for the workload, so a test draws about
17 mW more, nearly all in the macros, which are accessed on every cycle.
The figure is for the tester's supply and has no target. It rests on the
layout tool's power engine, and the macros' access energy is weighed by
independent enable duties, which an estimate from the Liberty tables puts
about 4 mW low.

5 Not checked
=============

Glitch power is left out, as in sign-off. The share rules decide the unit
figures of shared logic and of the upper clock tree.
