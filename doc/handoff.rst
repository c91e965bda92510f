.. ===========================================================================
.. handoff.rst : integration notes for the chip
.. ===========================================================================

=================================
ubr_engine integration notes
=================================

``ubr_engine`` is a hard block of 1,530.90 x 1,020.60 um with six SRAM
macros inside, routed on Metal1 to Metal5 with its supply pins on
TopMetal1. TopMetal2 is left to the chip. Four instances serve the eight
user bands, share the chip's clock root with the output stacker and form one
register ring. Every figure below comes from run 42, the release run of
release 1.2 (``make release`` at commit ``d956f15``), on the ECO's layout,
unless another run is named; run 99 (``make release`` at ``31a02e7``) gave
equal sign-off figures on it, with the resolved functional constraints of
section 1. Release 1.1 added a memory test of the six
SRAMs (section 5.3) with three pins on the south edge, and new timing
models (section 1). Release 1.2 is an ECO on the routed 1.1 layout that
puts the memory test's registers and the memories' address and write data
registers behind 19 clock gates, and times the memories' test port
selection. Ports, pins, pin order, outline and the placement of every cell
of release 1.1 are unchanged. Release 1.2 is not signed off: the
sign-off proof of the ECO's netlist against its resynthesized netlist is
open (section 8). Release 1.1 is not signed off either, because its
layout misses hold on the six ``A_BIST_EN`` checks that the ECO repairs
(section 8).

1 Views
=======

``make eco-views`` writes the views of the ECO's routed database into
``build/eco/views/`` with a SHA-256 list of them (``make views`` does the
same for release 1.1). The small views of the ECO are committed in
``views/``, and the ECO's sign-off holds each to the rebuilt one. The views
are given in the table below.

.. table:: Views

   ==========================  =========================================
   file                        content
   ==========================  =========================================
   ``ubr_engine.lef``          abstract with antenna values on every
                               signal pin
   ``ubr_engine_slow.lib``     timing model, slow corner at end of life
   ``ubr_engine_typical.lib``  timing model, typical corner
   ``ubr_engine_fast.lib``     timing model, fast corner
   ``ubr_engine_shift_*.lib``  timing models of the shift mode at the
                               same three corners
   ``ubr_engine.sdc``          functional constraints with every value
                               resolved, for the chip's flat timing
   ``ubr_engine_shift.sdc``    the same for the shift mode
   ``ubr_engine.scan``         the twelve scan chains, flop by flop
   ``ubr_engine.v``            routed netlist without fill cells (built)
   ``ubr_engine.gds``          layout (built)
   ``ubr_engine_*.spef``       parasitics at the slow, typical and fast
                               corners (built)
   ==========================  =========================================

The functional constraints are resolved from both files that sign-off
reads, ``constraints/ubr_engine.sdc`` and
``constraints/ubr_engine_bist_select.sdc``. They therefore also carry a
setup and a hold data check of each memory's ``A_BIST_EN`` against its
``A_BIST_CLK``, with the multicycles that time both at the edges of a
register path (block plan, 3.2). These pins are inside the block, so the
chip's flat timing and any hold repair or ECO at the chip level see the
checks only through this file. Its lines hold the slow corner's values,
and its header lists the typical and fast ones.

The models are functional-mode models without a driving cell on the ports,
and the shift models follow the shift mode's constraints (section 5.2).
Each folds in its corner's derates (at the slow corner the grade's, 1.1025
late on cells) and a margin of 5 ps to the pessimistic side, so the chip
must time the block's instances with a derate of 1.0. The checks of
``core_rst_n`` and ``ring_rst_n`` take no clock latency credit, as their
bound in the block's constraints ignores clock latency. ``make
check-models`` times each model in a harness under the block's port
budgets against the flat block with the same parasitics, at every corner.
In run 42 no figure of the models was better than flat timing by more
than 1.2 ps (an input hold check at the slow corner). The minimum period of
``core_clk`` is 6.601 ns at the slow corner, 5.4 ps above flat
register-to-register timing, and the largest pessimism is 0.530 ns on the
setup check of ``core_rst_n`` against ``core_clk``. From run 69 on the
check also compares each clock's high and low minimum pulse width with the
least slack over the flat block's clock sinks. The models' pulse widths are
27 to 349 ps more pessimistic (``runs/26_pulse_widths_and_deck.rst``). The
chip's own timer may report no pulse width check of a clock that a path
exception starts from, as OpenSTA does, so the chip must check that its
report contains them.

From run 74 on the check also times every port with a strong driver
(``sg13g2_buf_16``) and 5 fF loads, and with a weak driver
(``sg13g2_buf_1``) behind 0.1 pF of wire and 0.1 pF loads, and from run
86 on with the weak driver on no wire and 1 fF loads. No functional or
shift model figure was better than flat timing by more than 5 ps on
either layout (``runs/27_model_points_and_shift.rst``,
``runs/28_capture_and_restart.rst``). The shift models'
hold and removal checks carry a margin of 50 ps, because ``scan_en``
reaches its buffer tree over 0.15 pF of wire that the model shows as a
lumped pin capacitance. The setup checks of ``scan_en`` and both resets in
the shift models take no clock latency credit either, which makes them up
to 1.87 ns pessimistic at the 40 ns test period. OpenSTA keeps each net's
reduced parasitics with the port loads of its first delay calculation, so
a chip session that changes a port's load after timing the block's
netlist and SPEF must read the SPEF again.

The views of release 1.2 differ from those of release 1.1 in the timing
models and the resolved constraints, which follow the ECO's clock tree and
repairs. The shift models and the shift constraints are new in release
1.2. The abstract and the scan chains are unchanged, since
the ECO keeps every port, pin and chain. The crossing bounds of the
block's constraints are not in the models. For hold at the chip level,
flat timing with the netlist and SPEF of the block is the reference, and
hold inside the block reads a few picoseconds worse there than in the
block alone.

2 Pins
======

2.1 Pin map
-----------

Signal pins sit on the die edge, on Metal3 on the west and east edges and on
Metal4 on the north and south edges. They are given in the table below, with
the centre coordinates of the first and last pin of each group.

.. table:: Pin map

   =====  ======  =====================================  ================================
   edge   layer   pins                                   position (um)
   =====  ======  =====================================  ================================
   west   Metal3  ``chan_i[11:0]``                       y 543.06 to 608.58
   west   Metal3  ``chan_q[11:0]``                       y 670.74 to 762.30
   west   Metal3  ``chan_valid``, ``chan_slot``          y 706.86, 768.18
   east   Metal3  ``stk_q[13:0]``                        y 500.22 to 527.10
   east   Metal3  ``stk_i[13:0]``                        y 561.54 to 615.30
   east   Metal3  ``stk_valid``, ``stk_slot``            y 630.42, 648.90
   north  Metal4  ``ring_in_*`` (18 pins)                x 600.48 to 672.48
   north  Metal4  ``ring_out_*`` (18 pins)               x 601.44 to 623.52
   north  Metal4  ``ring_rst_n``                         x 618.72
   north  Metal4  ``ring_clk``, ``core_clk``             x 669.60, 673.44
   south  Metal4  ``scan_in[11:0]``, ``scan_out[11:0]``  x 20.64 to 430.56
   south  Metal4  ``scan_mode``, ``scan_en``             x 431.52, 432.48
   south  Metal4  ``mbist_start``, ``mbist_fail``,       x 433.44, 434.40, 435.36
                  ``mbist_done``
   south  Metal4  ``core_rst_n``                         x 436.32
   =====  ======  =====================================  ================================

The ``ring_in_*`` and ``ring_out_*`` pins are interleaved in one group of
72 um in the gap between the two western north macros. ``views/ubr_engine.lef`` gives
every pin's exact shape.

2.2 Placement of the four instances
-----------------------------------

The block may be placed in any of the four orientations R0, MX, MY and R180.
Its grid has no pattern that a turn breaks: the supply pins are full-height
TopMetal1 stripes, and horizontal TopMetal2 straps of the chip cross every
stripe of both nets in any orientation. Nothing inside the block depends on
the orientation. The chip must keep the ring pins of neighbouring instances
close, because each ``ring_out_*`` pin drives the next instance's
``ring_in_*`` pins within the budget below. Two instances placed north edge
to north edge, the upper one mirrored (MX), face their ring pin groups
across the channel between them at the same x.

2.3 Register ring
-----------------

The ring runs from the chip's host port through the four engines and back:
``ring_out_*`` of engine N drives ``ring_in_*`` of engine N+1, and the last
engine's ``ring_out_*`` returns to the host. Each engine adds one ring cycle
(interface specification, 5.1). The ring ports were signed off with the
budgets and loads given in the table below, against the mean ``ring_clk``
arrival at the block's registers.

.. table:: Ring port budgets

   ===============  ==========================  ==================  =========
   port             outside the block, max/min  driver or load      clock
   ===============  ==========================  ==================  =========
   ``ring_in_*``    18.0 / 0.0 ns               ``sg13g2_buf_2``    40 ns
   ``ring_out_*``   18.0 / 0.0 ns               50 fF               40 ns
   ===============  ==========================  ==================  =========

The chip wire and buffers from one engine's ``ring_out_*`` to the next one's
``ring_in_*`` must therefore take at most 18 ns at the slow corner less the
skew of ``ring_clk`` between the two engines, and at least the next engine's
hold requirement given by its timing model.

3 Clocks
========

``core_clk`` (7.52 ns) and ``ring_clk`` (40 ns) enter on the north edge and
are asynchronous to each other. The block's own tree figures are given in the
table below.

.. table:: Clock tree of the block

   =====================================  ===========  ===========  ===========
   figure                                 slow, aged   typical      fast
   =====================================  ===========  ===========  ===========
   ``core_clk`` deepest sink, own report  1.856 ns     not run      0.783 ns
   ``core_clk`` skew, every sink          0.521 ns     not run      0.220 ns
   ``core_clk`` mean register arrival     1.497 ns     0.930 ns     0.627 ns
   ``ring_clk`` mean register arrival     0.664 ns     0.410 ns     0.275 ns
   ``core_clk`` insertion, model          1.681 ns     1.045 ns     0.725 ns
   ``ring_clk`` insertion, model          0.571 ns     0.356 ns     0.248 ns
   ``core_clk`` pin capacitance, model    23.9 fF      24.2 fF      24.7 fF
   ``ring_clk`` pin capacitance, model    31.7 fF      31.1 fF      30.8 fF
   =====================================  ===========  ===========  ===========

The deepest sink and the skew come from the project's clock report, which
counts the twelve macro clock pins (``A_CLK`` and ``A_BIST_CLK`` of each
macro, on one leaf) with the registers, and the mean arrivals
from sign-off, both behind an ``sg13g2_buf_2`` on the clock port. The model
figures are the timing models' clock tree paths at the smallest input slew
with no driving cell.

The chip shares one clock root between the four engines and the stacker,
and every sink of the five must stay within 2.7 ns of insertion delay and
0.6 ns of skew at the slow (aged) and the fast corner. The block takes
1.856 ns of the 2.7 ns and 0.521 ns of the 0.6 ns at the slow corner
(0.083 ns in release 1.1). The skew comes from the ECO's gated registers:
each gate was hung on an existing net of the tree, and the net that the
ECO chose left the registers of three gates up to 0.29 ns early in the ECO
stage's estimate (``runs/19_power_eco.rst``). The
chip's root and its branch to each engine must therefore:

* reach each engine's ``core_clk`` pin within 0.84 ns (2.7 ns less
  1.856 ns) at the slow corner, so that the deepest sink stays within
  2.7 ns;
* arrive at the five clock pins within 0.6 ns less the largest skew inside
  a block (0.521 ns here, and the stacker's own) of each other, that is
  within 0.079 ns at the slow corner and 0.38 ns at the fast corner, with
  the fast corner's smaller insertion (0.783 ns) in mind. This is tight
  for a shared root (open item 12);
* keep the clock pin slew near that of ``sg13g2_buf_2`` on these pins
  (the block's tree was signed off behind that driver).

4 Supplies
==========

4.1 Pins
--------

The block's grid runs Metal1 rails to TopMetal1 stripes, and Metal5 straps
over the macros (their pins are on Metal4). Its supply pins are the
TopMetal1 stripes, each 4.0 um wide and running from y 11.12 to 1,009.48 um.
Their pattern is given in the table below.

.. table:: TopMetal1 supply pins

   =====  =======  =========================  =======
   net    stripes  centres (um)               pitch
   =====  =======  =========================  =======
   VDD    25       x = 29.52 + 60 k, k 0..24  60 um
   VSS    25       x = 59.52 + 60 k, k 0..24  60 um
   =====  =======  =========================  =======

The chip joins them from its TopMetal2 grid with TopVia2 at every crossing.
The block's IR drop assumes every stripe is fed, so the chip's straps must
cross each of them.

4.2 Currents and drop
---------------------

The currents of each rail are given in the table below. The workload is
sign-off's simulated workload at the typical corner. The bound activity lets
every data pin toggle once per ``core_clk`` cycle and every clock run with all
clock gates open, which is more than any register-fed net can do without
glitches (``runs/13_current_density.rst``).

.. table:: Supply currents

   ==================  =========  ========================
   activity            power      current of each rail
   ==================  =========  ========================
   workload            21.91 mW     18.3 mA
   bound               181.2 mW     151 mA
   ==================  =========  ========================

The static drop inside the block, with ideal supplies at its TopMetal1
pins, is 0.047 % (0.56 mV, ``VSS``) of the supply at the workload. The specification allows 3 %
per rail for the whole chip, and the drops of the levels add, so the chip's
grid and bumps may take the rest (about 2.9 %). At the bound activity
the block's drop scales with its current, about 8.3 times the workload's.

The current density of the block's grid and clock trunks is checked against
the kit's limits by ``make check-em`` (least margin 3.7 on the grid
and 12.0 on the trunks at the bound activity, on the ECO's layout). Those
limits hold for 11 years at 105 C, not for the grade's 15 years at 125 C
(open item 8).

5 Test
======

5.1 Scan chains
---------------

Every register of the block is a scan flop on one of twelve chains. Chains
0 to 10 hold ``core_clk`` registers (385 or 386 flops each) and chain 11 the
``ring_clk`` registers (328 flops). The memory test's flops are on the
chains like every other register. The chains need no lockup latch, because
no chain mixes clocks. The 19 clock gates of release 1.2 take ``scan_en``
as their test enable, so every gated flop is clocked while the chains
shift; the ECO moved no flop between chains, and the chain file is that of
release 1.1. ``views/ubr_engine.scan`` lists every chain flop by
flop from the scan input, with the number of inversions along it, generated
from the routed netlist by ``make eco-views``.

5.2 Tester
----------

The tester holds ``scan_mode`` high for the whole test and both resets high
while it shifts. Both clocks run at 40 ns. ``scan_en`` is high to shift and
falls at least one shift cycle before each capture edge. ``scan_en``,
``scan_in[*]`` and both raw resets have a 16 ns input budget and
``scan_out[*]`` a 16 ns output budget against the clock of their
registers, and the block was signed off with these in its ``shift`` mode.
With ``scan_mode`` high the reset synchronizers are bypassed and every
memory enable is held low. The interface specification (7) gives what the
block does in test mode.

5.3 Memory test
---------------

The block tests its six SRAMs through their own test ports (interface
specification, 8). A test runs March C- on a solid and a checkerboard
background and then checks every write-mask bit, 7,936 accesses to each
memory at the core clock, and takes at most 7,957 core cycles, 59.84 us at
133 MHz. The memory contents are lost.

While a test runs, the block draws 35.7 mW at the typical corner, 19.8 mW
of it in the macros, which are accessed on every cycle (run 40: ``make
test-power`` on the ECO's layout, 2,000 core cycles of March accesses, in
the layout tool's power engine; 35.3 mW on release 1.1). Four engines
tested at once from one start signal draw about 143 mW, against about
88 mW in the workload. The figure has no target; it rests on independent
enable duties of the macros, which an estimate from the Liberty tables
puts about 4 mW low for each engine (``runs/18_power_split.rst``).

In production the tester starts the test with the ``mbist_start`` pin and
reads the ``mbist_done`` and ``mbist_fail`` pins, which need no ring
access. The procedure is given in the table below, with S the first rising
``core_clk`` edge at which the block samples ``mbist_start`` high.

.. table:: Production memory test

   ====  ===================================================================
   step  action
   ====  ===================================================================
   1     ``scan_mode`` and ``scan_en`` low, ``core_clk`` at 7.52 ns, both
         resets asserted and released (section 6)
   2     ``mbist_start`` high
   3     ``mbist_done`` low at S + 3
   4     ``mbist_done`` high and ``mbist_fail`` low at S + 7,960 or later
   5     ``mbist_start`` low before the next test
   ====  ===================================================================

The four engines of the chip can be tested at once from one start signal.
For diagnosis, ``MBIST_STATUS`` (0x00C) gives the failing memories and
``MBIST_FAIL`` (0x00D) the memory, address and bit of the first failing
read. In the field the host starts a test with ``MBIST_CTRL`` (0x00E) while
the engine is disabled and drained, and reloads every table before it
enables the engine again (interface specification, 8.6).

The test detects stuck-at, transition, address decoder and coupling faults
between words, and write-mask faults (interface specification, 8.7). It
does not detect retention faults, since it has no pause, nor faults on the
memories' functional inputs, which it bypasses and which scan holds off. A
functional pattern covers those: tables loaded over the ring, and traffic
with fades both ways compared with the reference model at the ``stk_*``
pins.

6 Resets and port budgets
=========================

Each reset acts on its own domain (interface specification, 3). Both assert
without a clock and are released through synchronizers, so the chip may
release them at any time. The core stays in reset until and including the
fourth or fifth rising ``core_clk`` edge after ``core_rst_n`` rises, and the
next edge is the first that works normally. The ring node registers the word
at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises. After
either reset the crossing between the two domains is usable at most 8 ring
cycles plus 8 core cycles after the later reset rises. A chip reset sequence
that releases both resets together, with both clocks running, and waits for
``STATUS.ready`` before the first table load meets every rule.

The functional port budgets, counted outside the block from the mean clock
arrival at the block's registers, are given in the table below.

.. table:: Functional port budgets

   =================  =========  ===================  ==================
   port               clock      outside, max / min   driver or load
   =================  =========  ===================  ==================
   ``chan_*``         core_clk   3.0 / 0.0 ns         ``sg13g2_buf_2``
   ``stk_*``          core_clk   3.4 / 0.0 ns         20 fF
   ``ring_in_*``      ring_clk   18.0 / 0.0 ns        ``sg13g2_buf_2``
   ``ring_out_*``     ring_clk   18.0 / 0.0 ns        50 fF
   ``scan_out*``      per chain  3.4 / 0.0 ns         20 fF
   ``mbist_start``    core_clk   3.0 / 0.0 ns         ``sg13g2_buf_2``
   ``mbist_done``,    core_clk   3.4 / 0.0 ns         20 fF
   ``mbist_fail``
   =================  =========  ===================  ==================

The block assumes of the chip:

* ``scan_en`` and ``scan_mode`` held low in functional use;
* ``mbist_start`` driven on ``core_clk`` by the chip's test controller and
  held low in functional use, since a test erases the tables;
* clocks and resets driven by cells no weaker than ``sg13g2_buf_2``, with
  the clock slew that such a driver gives;
* the stacker registering ``stk_*`` on ``core_clk`` within 3.4 ns of wire
  and logic, and the channelizer launching ``chan_*`` with at most 3.0 ns;
* the supplies within the drop left in 4.2, at 1.2 V nominal.

7 Metal fill and density
========================

The block's rows are filled with the kit's plain fill cells, so Activ and
poly inside the rows are the cells' own. The block has no metal fill, and
its sign-off left the density rules out. The kit's density deck on the
ECO's GDS (``make on-eco-density-report``) gives the densities in the
table below over the block's outline: every global minimum is unmet and
no maximum is broken, and Metal2 to Metal5 also miss the 25 % coverage of
an 800 x 800 um window.

.. table:: Layer densities of the block's GDS

   =========  =======  =============
   layer      density  kit's bounds
   =========  =======  =============
   Activ      33.36 %  35 to 55 %
   GatPoly    22.42 %  15 % or more
   Metal1     27.10 %  35 to 60 %
   Metal2     12.07 %  35 to 60 %
   Metal3     13.97 %  35 to 60 %
   Metal4     13.53 %  35 to 60 %
   Metal5      9.26 %  35 to 60 %
   TopMetal1  12.78 %  25 to 70 %
   TopMetal2   0.00 %  25 to 70 %
   =========  =======  =============

The chip's fill must cover
Metal1 to Metal5 and TopMetal1 inside the block's outline, keeping clear of
the block's routing, and its density check must include the block. The
abstract obstructs Metal1 to Metal5 over the whole block, so the chip's
fill step needs the GDS, not the abstract. TopMetal2 is free for the chip.

8 Open items
============

The open items of the block at release are listed below, each with its
reason.

1. The timing models are held to flat timing at each port's worst path,
   at four drive points and in each clock's minimum pulse width. Drivers
   weaker than ``sg13g2_buf_1`` behind 0.1 pF are not compared, and the
   models' input ``max_transition`` of 0.85 to 1.0 ns bounds them. The shift models' 50 ps hold margin rests on the largest
   error measured on the two layouts, not on a bound, and capture has no
   model of its own (section 1).
2. The IR drop was computed with ideal supplies at the block's pins. The
   chip's grid and bumps are not in it.
3. DRC ran with the kit's extra rules but without the density rules, and
   sign-off treats the SRAMs as black boxes in DRC and LVS, so their
   inside is not checked here. The
   block has no metal fill, and its layer densities are under the kit's
   minimums (section 7).
4. Power comes from zero-delay activity, so glitch power is left out.
5. The memory test does not reach the memories' functional inputs or the
   nets that drive them, and has no retention pause (section 5.3). A
   functional pattern must cover the first. No run checks that the count of
   a ``MBIST_CTRL`` write and its outcome reach the ring in one status copy
   (interface specification, 8.2), because a copy meets the one-cycle
   window too rarely; a bad copy of the RTL that breaks it passed the
   testbench.
6. The locked bench checks test mode in capture at the functional clock
   periods only, and shift is covered by the scan shift simulation of the
   routed netlist. The end of the crossing reset with a core clock slower
   than a third of the ring clock is checked by a separate bench
   (``runs/26_pulse_widths_and_deck.rst``, ``runs/27_model_points_and_shift.rst``),
   which also resets a streaming engine and one with a write queued in the
   crossing, and probes the reset's assertion in test mode.
7. The RTL check proved all but 382 of 14,620 compare points (MAC
   products), which rest on 20,000 random cycles.
8. The kit's current density limits hold for 11 years at 105 C, not the
   grade's 15 years at 125 C. The kit gives no activation energy or
   exponent to carry them over. With 0.9 eV and an exponent of 2, which
   are assumptions and not the kit's, the limits at the grade would be
   about 0.43 times the kit's, so a margin of 2.3 would be needed. Contacts
   have no limit in the technology LEF, and Joule heating of the clock nets
   is not judged.
9. The outline was frozen at 52% utilization at placement start, and the
   memory test fills it to 54.08%, within the 55% that the block plan
   (7.1) allows changes after freeze.
10. The workload's power rose from 21.48 to 24.47 mW with the memory test
    in release 1.1. The ECO of release 1.2 brings it to 21.91 mW, within
    its goal of 22.0 mW, by clock gates on the test registers and on the
    memories' address and write data registers. The figure comes from
    sign-off's power engine; the layout tool gives a static scan flop half
    of that clock pin power (``runs/18_power_split.rst``).
11. Release 1.2 is not signed off. Sign-off's proof of the ECO's netlist
    against the resynthesized netlist of the patched RTL leaves 104 MAC
    product registers undecided, because the ECO keeps release 1.1's
    multipliers and the new synthesis builds four of them anew, also when
    it follows release 1.1's operator choices. Each patched file alone
    already moves some of them, since their paths are among the latest of
    synthesis's estimate. The row is a fault of the tool in the pending
    list. The equivalence tool proves the ECO's
    netlist equal to the patched RTL, and sign-off's RTL check passes.
12. The block's ``core_clk`` skew is 0.521 ns at the slow corner (limit
    0.6 ns), from the ECO's gated registers, which leaves the chip's root
    0.079 ns between the engines' clock pins (section 3).
13. The memory test has no check that each memory was selected. A stuck
    enable of a wrapper's test gate is found by scan capture instead: a
    random-pattern fault simulation of one capture cycle detects 272 of
    the 288 stuck-at faults of the new gates' enables and proves the
    other 16 untestable in capture (``runs/21_capture_and_retry.rst``).
    Those 16 include the address and data gates' table write term, which
    ``scan_mode`` blocks, so a functional pattern must cover it. The
    project writes no pattern set for the tester, and the chip's test
    program must cover the enables.
14. The six ``A_BIST_EN`` pins are timed with the setup and hold values of
    ``A_BIST_MEN``, since the memories' Liberty and data sheets give none
    for ``A_BIST_EN`` (``runs/excerpts/eco_a_bist_en.txt``).
15. Release 1.1 misses hold on all six ``A_BIST_EN`` checks at every
    corner, by up to 0.584 ns at the slow corner, 0.463 ns at the typical
    and 0.373 ns at the fast one (run 93, and the same in runs 98 and 99,
    ``runs/excerpts/a_bist_en.txt``). Its layout was closed before
    the checks were written, so nothing repaired the path, and its memory
    test changes the macros' port and clock selection inside the hold
    window that these values give. The row stands in the pending list, and
    release 1.1's sign-off ends open. Release 1.2 keeps that layout and
    repairs the six paths, with a hold slack of +1.717 ns at the slow
    corner and +0.623 ns at the fast one.
