.. ===========================================================================
.. 13_current_density.rst : supply grid and clock trunk current density
.. ===========================================================================

==============================================================
Current density of the supply grid and the clock trunks
==============================================================

Sign-off judges the static IR drop but not current density, so ``make
check-em`` was added. All figures below come from the layout, the grid and
the power of sign-off run 20 (commit ``d960751``). They will be recomputed
on the release run.

1 Method
========

Sign-off's IR run writes one current for every grid segment and via of
``VDD`` and ``VSS``, solved with each instance's workload power at the
typical corner (1.2 V, 25 C). The check gives each segment the width of the
special wire, macro supply pin or cell supply pin that holds it in the final
DEF, and each via the cut count of its via definition. Its density (mA per
um of width, or mA per cut) is compared with the layer's
``DCCURRENTDENSITY AVERAGE`` in the kit's technology LEF. The grid's own
solve (``scripts/grid_currents.tcl``) reproduced sign-off's two current
files byte for byte from sign-off's power table, before it was used for the
second activity.

The solver feeds the TopMetal1 straps along their whole length, as sign-off
does, so the straps themselves carry almost no current in its result. Each
strap is therefore also judged with all the current of its TopVia1 cuts
leaving at one end, which holds wherever the chip's grid feeds it, as long
as it feeds every strap.

The grid is judged at two activities. The workload is sign-off's power run
(21.41 mW). The bound sets every data pin to one transition per
``core_clk`` cycle, the most that a net fed from registers can make without
glitches, and every clock pin to two transitions per period of its clock
with every clock gate open (``scripts/power_bound.tcl``, 160.55 mW). The
busiest data nets of the workload reach 0.93 transitions per cycle. Ring
domain data pins take the core rate, five times their own. Case analysis
holds the scan pins constant, so 418 instances that drew more in the
workload keep their workload power.

A clock trunk net moves the charge ``C x 1.2 V`` in through its wires on
every rising edge and out again on every falling edge. The check takes
``I = C x 1.2 V x f`` with ``f`` = 133 MHz for ``core_clk`` and 25 MHz for
``ring_clk``, the average current in each direction. ``C`` is the net's
extracted wire capacitance (slow corner, 1.12 times nominal) plus its pin
capacitance (typical Liberty). This is the current of the segment next to
the driver, which charges the whole net, so every segment of the net
carries less. It is compared with the limit of the narrowest wire and of
the via with the fewest cuts anywhere on the net. Against a DC average
limit the model is conservative, because the current reverses every half
period and electromigration under such current is slower than under DC of
the same average. It is not conservative for Joule heating: with edges of
0.17 ns (the worst trunk slew of run 20) the RMS current is about 11 times
the average, and the kit gives no RMS or peak limit.

2 Limits
========

The LEF gives a limit for every layer and cut of the grid, TopMetal1 and
TopVia1 included. They equal the SG13G2 Process Specification (Rev. 1.2),
section 2.15, which states that they hold for 11 years at 105 C with less
than 0.01 % failures (note A.v). The block's grade asks for 15 years at
high junction temperature, with its timing signed off at 125 C. The
specification gives no activation energy or current exponent to carry the
limits over. With an assumed 0.9 eV and an exponent of 2 (Black's
equation), 15 years at 125 C would allow about 0.43 times the kit's limit,
so a margin of 2.3 would be needed. For wires narrower than 0.36 um
(Metal1) and 0.3 um (Metal2 to Metal5) the specification allows a fixed
current above the LEF's density times width, and the check keeps the LEF's
lower figure.

3 Supply grid
=============

The worst segment of each layer and cut over both nets is given in the
table below. The margin is the limit divided by the density.

.. table:: Worst grid segments (run 20 grid, both activities)

   =================  ===========  ======  ========  ======  ========  ======  =========================
   layer or cut       limit        size    workload  margin  bound     margin  worst at the bound
   =================  ===========  ======  ========  ======  ========  ======  =========================
   Metal1 rails       1 mA/um      0.44    0.0957    10.5    0.2457    4.1     VDD (629.95, 1005.48)
   Metal1 cell pins   1 mA/um      0.26    0.1217    8.2     0.2708    3.7     VDD (810.23, 838.66)
   Via1 to Via4       0.4 mA/cut   10      0.0049    81.4    0.0104    38.3    VSS (61.52, 653.94)
   Metal4 macro pins  2 mA/um      2.81    0.0006    3386    0.0316    63.3    VDD (871.42, 110.71)
   Metal5 straps      2 mA/um      3.00    0.0009    2190    0.0476    42.0    VDD (451.52, 113.34)
   TopVia1            1.4 mA/cut   4       0.0123    114     0.0261    53.6    VSS (61.52, 653.94)
   TopMetal1 straps   15 mA/um     4.00    0.2930    51.2    1.6718    9.0     VDD strap at x = 391.52
   =================  ===========  ======  ========  ======  ========  ======  =========================

Cell pins are the cells' own Metal1 supply fingers, which the solver
meshes with the rails and joins to them slantwise. Such a joint takes the
narrowest shape at either end. The least margin, 3.7 at the bound, covers
the assumed carry-over to 125 C and 15 years. The check ended with::

  EM PASS: every grid layer and cut at both activities, least margin 3.7;
    131 trunk nets, least margin 13.1

4 Clock trunks
==============

All 131 trunk nets passed. The nets with the least margin are listed in the
table below.

.. table:: Trunk nets with the least margin (run 20)

   ==========================  ========  ========  =======  ===============  ======
   net                         clock     load fF   uA       narrowest        margin
   ==========================  ========  ========  =======  ===============  ======
   ``clknet_leaf_2_core_clk``  core_clk  191.2     30.50    Metal4, 0.2 um   13.1
   ``clknet_4_1_0_core_clk``   core_clk  184.0     29.36    Metal3, 0.2 um   13.6
   ``clknet_3_0_0_core_clk``   core_clk  179.1     28.58    Metal4, 0.2 um   14.0
   ``clknet_0_ring_clk``       ring_clk  109.4     3.28     Metal2, 0.2 um   121.8
   ==========================  ========  ========  =======  ===============  ======

The narrowest wire of each of these nets is pin access at default width.
Their single-cut vias give the same margin, since 0.4 mA per cut equals
2 mA/um at 0.2 um.

5 Check of the check
====================

The ``thinned_grid`` fault keeps four TopMetal1 straps of 25 on each net,
one over each gap and macro pair, with every rail and macro strap still
connected. It writes that grid's shapes and both activities' currents where
the check reads them. ``signoff run --only faults`` passed it in 211 s, and
the check printed::

  Metal1 cell pins      1.00 mA/um    0.16     0.4532      2.2     1.4469      0.7  VSS (655.50, 858.06)
  Metal1                1.00 mA/um    0.44     0.3986      2.5     1.5436      0.6  VDD (990.09, 158.76)
  EM FAIL: 2 over the limit, first Metal1 cell pins at the bound activity,
    1.447 mA/um

The thinned grid passes at the workload, with a least margin of 2.2, and
fails only at the bound. A first version tied the band rails to only two of
the four straps. The solver then found the west ends of those rails
unconnected (``PSM-0038``) and stopped, so every kept strap stays tied. The
check was also seen to fail on a missing current file, an unparsed line, an
unknown layer and a missing LEF.

6 Open items
============

* The limits hold for 11 years at 105 C, not for 15 years at 125 C, and the
  kit gives no data to carry them over.
* The kit has no RMS or peak limit, so Joule heating of the clock nets is
  unchecked. Signal nets other than clock trunks are not checked.
* Contacts (0.3 mA each in the specification, no LEF limit) and cell metal
  beyond the supply pins lie inside the cells and are not judged.
* The bound leaves out glitches, and both activities use the typical corner.
  At 1.32 V the dynamic current would be about 10 % higher.
* The TopMetal1 strap bound assumes that the chip's grid reaches every
  strap. TopVia2 and TopMetal2 belong to the chip.
* A trunk net's figure bounds its segments from above, and single segments
  are not resolved.
* The check reads sign-off's IR currents, power and typical parasitics, and
  keeps copies in ``build/checks/em/signoff``. A sign-off run must come
  first on a fresh build.
