.. ===========================================================================
.. 16_memory_test.rst : memory test added after freeze, new layout
.. ===========================================================================

==========================================
Memory test in the frozen outline
==========================================

No production test reached the six SRAMs of release 1.0 (integration notes,
5.3 of that release). The RTL was therefore changed after freeze: a memory
test controller, ``ubr_mbist``, and a test slice in each memory wrapper run
the test of the interface specification (section 8) through the memories'
own test ports. The specification and plan of the change were written and
reviewed first (review cases M1 to M10), then the RTL and, from the
specification alone, the testbench. This record covers the runs of the
change up to the record run. The release run is in ``runs/17_release.rst``.

1 RTL and synthesis
===================

The controller holds 100 flops, the six slices 150, the core's register
decode 29 and the ring side of the status crossing 55. Synthesis now also
keeps 32 read-capture flops of the two ``hi`` coefficient memories (bits
31:16), which no coefficient uses at ``TAP_PAIRS`` = 3 and which the
compare now reads. The figures of synthesis are given in the table below.

.. table:: Synthesis before and after the change

   ==============================  ============  ============
   figure                          run 28        run 32
   ==============================  ============  ============
   cells (sign-off's count)        29,689        see 4
   registers                       4,204         4,570
   cells after scan (um2)          506,243       538,088
   utilization at placement start  51.96 %       54.08 %
   ==============================  ============  ============

The derived outline at 52% would now be larger than the frozen one, so the
floorplan stage keeps the frozen outline while cells after scan and macros
fill no more than 55% of its core (plan 7.1). The planted fault that adds a
fourth tap pair on top of the change gives 56.14% and still stops the
floorplan stage, as run by hand in a scratch copy at commit ``84249b7``:

::

  derived die 1587.60 x 1058.40 um, frozen die 1530.90 x 1020.60 um, 56.14 % of the frozen core
  floorplan.tcl: the netlist no longer fits the frozen outline at 0.55

2 Layout
========

Run 29 was the first layout of the change, at commit ``84249b7``. It routed
with no violation, but the test port clock pins ``A_BIST_CLK`` had stayed on
the clock net while the tree was built. The tree builder gave each a short
branch of its own, one or two loads ahead of the registers' leaves, as it
had done with ``A_CLK`` before that pin was taken off the tree. A macro
selects its clock by ``A_BIST_EN``, so in a test its clock would have come
about 1 ns early, and static timing, which takes the read arc from
``A_CLK``, would not have seen it. The leaf loads read from the tree at
this run are given in the table below.

.. table:: core_clk leaf nets by load, run 29

   =====  =====
   loads  nets
   =====  =====
   1      4
   2      1
   6      5
   7      318
   8      6
   =====  =====

Run 30 (commit ``5d5ebff``) takes both clock pins of each macro off the
clock before the tree is built and hangs them together on one register
leaf. Since nearly every leaf held seven loads, leaf clusters now hold six,
so that any leaf takes both pins within the fanout limit of 8. The sink
reports and the project's clock report take the test port clocks by name,
because they have checks but no output arc and so are not register clock
pins. The hold repair after the tree inserted 645 buffers, most of them on
the test port pins, whose clocks now arrive with the registers.

.. table:: Macro clock pins after the tree, run 30, slow corner

   ====================  ===============  ============
   memory                leaf arrival     from mean
   ====================  ===============  ============
   ``u_nco_table``       1.530 ns         -0.001 ns
   ``u_coef_b0_lo``      1.544 ns         +0.013 ns
   ``u_coef_b0_hi``      1.553 ns         +0.022 ns
   ``u_coef_b1_lo``      1.538 ns         +0.007 ns
   ``u_coef_b1_hi``      1.554 ns         +0.022 ns
   ``u_ramp``            1.557 ns         +0.026 ns
   ====================  ===============  ============

Both pins of each memory read the same arrival in the clock report
(``make check-clocks``). The chains stayed balanced at 385 or 386 flops
for the eleven ``core_clk`` chains and 328 for the ``ring_clk`` chain.

A data check on ``A_BIST_EN`` against ``A_BIST_CLK`` was tried in the
constraints before run 29 and dropped. Synthesis took it against the
launching edge and reported a miss of 1.7 ns, and static timing reported a
hold miss of 7.8 ns, on a path of one flop and two gates. The selection
changes two edges away from any access, which the wrappers' assertions and
the memory models' data-sheet check hold in every run (plan 3.2).

3 Checks between layouts
========================

Sign-off's timing checks on run 30 (``--only slack,electrical,clocks,
constrained,exceptions,sdc,crossings``) passed, with a setup slack of
+0.929 ns and a hold slack of +0.075 ns. Its function checks at commit
``48ce22d`` (run 31, ``--only design,bench,coverage,mutants,gatesim``)
passed: twelve runs, coverage above the bars, 30 of 30 and 20 of 20
mutants caught (eight of them in the memory test's logic), and every run on
the synthesized and the routed netlist from four starts. The equivalence
proof of the placed netlist, the scan shift simulation, the four-state
check and the placed-design, clock, slew, trunk and test-input reports all
passed on run 30.

The ``memory_test`` run passes in both simulators. It takes 3.4 s of the
5.9 s of all twelve runs in the two-state simulator. Hand-made bad copies
of the RTL were run against it, with the results given in the table below.

.. table:: Bad RTL copies against memory_test

   ===========================================  ======  ==============================
   copy                                         caught  first failure
   ===========================================  ======  ==============================
   highest failing bit taken                    yes     session 22 (alias, memory 0)
   highest memory number wins                   yes     session 40 (memories 2 and 4)
   mask phase writes without mask               yes     session 3 (fault free)
   ramp compare stuck at pass                   yes     session 9
   writes during a test carried out             yes     session 3 (enable ran)
   ``MBIST_CTRL`` counted before its outcome    no      run passes
   ===========================================  ======  ==============================

The last copy opens a window of one core cycle, which a status copy rarely
meets. Catching it would need ring starts swept across the phase of the
status copy, which no run has. It is listed as a weakness.

4 Record run
============

Run 32 was ``make signoff SIGNOFF_ARGS=--record`` on run 30's layout at
commit ``09b37b8``, after ``make views-update`` had renewed the committed
views from it. Sign-off ended with ``SIGNOFF PASS ubr_engine: 31 passed;
not applicable: frozen, levels, record`` and wrote the record, and every
own check that follows it passed. The figures of the change against the
release 1.0 run are given in the table below.

.. table:: Release 1.0 (run 28) against run 32

   ==========================================  ==============  ==============
   figure                                      run 28          run 32
   ==========================================  ==============  ==============
   synthesized cells (sign-off's count)        29,689          30,995
   cells, buffers and ties aside               28,703          30,086
   placed cells                                33,948          35,279
   cell area                                   551,325 um2     587,416 um2
   wire length                                 1,313,540 um    1,452,930 um
   setup slack, func, slow                     +0.303 ns       +0.929 ns
   hold slack, func, fast                      +0.098 ns       +0.075 ns
   power, workload, typical                    21.48 mW        24.47 mW
   static IR drop, worst rail                  0.052 %         0.047 %
   current density, least margin, grid         3.4             3.7
   ==========================================  ==============  ==============

The change adds 1,331 placed cells and 36,091 um2 of cell area. The worst
functional hold path now ends at a test port mask pin (``A_BIST_BM``) of
``u_coef_b0_lo``, +0.075 ns at the fast corner. The workload's power rose
by 3.0 mW. The tree has more leaf buffers, since leaf clusters hold six
loads in place of seven, it clocks 366 more flops, and the compare
registers of each slice follow the read data in every cycle, also outside
a test. How the 3.0 mW divides among these was not measured. The better setup
slack comes with the new placement and was not traced to one cause.
