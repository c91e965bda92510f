.. ===========================================================================
.. plan.rst : ubr_engine block plan, floorplan and clocking
.. ===========================================================================

=====================
ubr_engine block plan
=====================

1 Design
========

``ubr_engine`` is the user-band reallocation engine of the single-cable
switch. It is hardened as one flat block on IHP SG13G2 with six single-port
SRAM macros and about 31,000 placed standard cells, and it must close at
133 MHz (7.52 ns) at the slow corner (1.08 V, 125 C) under the long-life
grade. The
chip carries four copies that share one clock root with the output stacker,
so nothing in the block depends on where a copy is placed. Ports, registers,
number formats, resets and behaviour at the ports are specified in the
ubr_engine interface specification and are not repeated here.

The sizing parameter ``TAP_PAIRS`` is the number of tap pairs that the MAC
array takes per cycle on each rail. Its two accepted values give the constants
in the table below. The rate is one sample per slot and round, so
1 / (7.52 ns x 9) = 14.78 MS/s and 1 / (7.52 ns x 12) = 11.08 MS/s.

.. table:: Sizing

   =========  ===========  =====  =======  =============
   TAP_PAIRS  PASS_CYCLES  ROUND  LATENCY  rate per slot
   =========  ===========  =====  =======  =============
   4          3            9      25       14.78 MS/s
   3          4            12     28       11.08 MS/s
   =========  ===========  =====  =======  =============

``TAP_PAIRS`` is fixed after the first synthesis of both values. It takes the
value whose placed cell count lies nearest 31,000. Both counts are recorded
in runs/ and in the README, and ``ubr_pkg`` holds the chosen value.

2 Units and data flow
=====================

The units are listed in the table below in data-flow order. Data enters at the
west edge and leaves at the east edge, and the floorplan (section 7) follows
the same order.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - modules
     - implementation
   * - input port
     - ``ubr_input``
     - Input registers, enable and acceptance start, and the per-slot rate
       check.
   * - NCO and mixer
     - ``ubr_nco``, ``ubr_mixer``
     - Per-slot phase and frequency registers. The table word for a slot's
       next sample is read and rotated as soon as the phase has advanced, so
       the rotated pair waits in registers and the sample is multiplied in the
       cycle after the input register.
   * - channel filter
     - ``ubr_history``, ``ubr_pass_sched``, ``ubr_mac``
     - Per-slot history of 24 I/Q samples in clock-gated flops. The scheduler
       issues passes in arrival order, one coefficient step per cycle, with
       ``TAP_PAIRS`` multipliers on each rail.
   * - crossfade
     - ``ubr_xfade``
     - Difference, weight multiply and sum. Samples outside a fade pass
       ``f_old`` through the same stages, so the depth never changes.
   * - alignment
     - ``ubr_align``
     - A result FIFO per slot, released by a delay line of (valid, slot)
       from the input register.
   * - power normalization
     - ``ubr_power``
     - Gain multiply, saturation and output register, then the level
       estimate and gain update of the slot.
   * - reconfiguration
     - ``ubr_reconfig``, ``ubr_regs``
     - Decode of executed ring writes, enable and drain, tuning requests,
       fade step count and the bank select.
   * - ring node and crossing
     - ``ubr_host``, ``ubr_ring_node``, ``ubr_cmd_fifo``,
       ``ubr_status_sync``, ``ubr_xrst``
     - Frame decode and forwarding, acceptance, register access, the write
       queue into the core, the status return and the crossing reset.

Every pass is tagged when it is issued with its slot, bank, profile, fade flag
and fade step, and each later stage reads only the tag. The scheduler flips
the bank select at the pass boundary after the last read of the 256th double
pass, so a pass in flight keeps the bank it was read from. The coefficient
read is issued one cycle ahead of the bank mux, whose output is registered
before the multipliers.

2.1 Datapath widths
-------------------

The widths follow from the number formats of the interface specification,
sections 4.3 to 4.6. Each bound in the table below is the largest magnitude
that the formats allow, and each width is the signed (or, for the level path,
unsigned) width that holds it.

.. list-table:: Datapath widths
   :header-rows: 1
   :widths: 28 44 10

   * - signal
     - bound
     - bits
   * - rotation c, s'
     - exact negation of a 16-bit word, at most 2^15
     - 17
   * - mixer product i x c
     - 2^11 x 2^15 = 2^26
     - 28
   * - mixer sum mi, mq
     - 2 x 2^26 = 2^27
     - 29
   * - mixer output before sat14
     - (2^27 + 2^13) >>> 14 = 8,192
     - 15
   * - history sample x
     - sat14
     - 14
   * - pre-adder x[j] + x[23-j]
     - 2 x 8,192 = 2^14
     - 15
   * - coefficient h
     - signed 16-bit
     - 16
   * - tap product
     - 2^14 x 2^15 = 2^29
     - 31
   * - lane sum, ``TAP_PAIRS`` = 4
     - 4 x 2^29 = 2^31
     - 33
   * - accumulator, 12 pairs
     - 12 x 2^29 = 6,442,450,944, below 2^33
     - 36
   * - filter output f
     - (12 x 2^29 + 2^14) >>> 15 = 196,608, below 2^19
     - 20
   * - crossfade difference d
     - 2 x 196,608 = 393,216
     - 20
   * - crossfade product d x w
     - 393,216 x 65,535, below 2^35
     - 36
   * - crossfade output y
     - lies between f_old and f_new because w < 2^16
     - 20
   * - gain g (4.12)
     - 256 to 65,535
     - 16
   * - gain product y x g
     - 2^19 x 65,535, below 2^35
     - 36
   * - gain output z before sat14
     - (2^19 x 65,535 + 2^11) >>> 12, below 2^23
     - 24
   * - magnitude m
     - 65,535 + (3 x 65,535) >> 3 = 90,110
     - 17
   * - level estimate E
     - 8 x 90,110 + 7 = 720,887, below 2^20
     - 20
   * - gain before clamp
     - 65,535 + 65,535 >> 5 = 67,582
     - 17

The accumulator needs 34 bits for the 12-pair bound and is built with 36, so
it cannot overflow in any order of addition. Because the filter output is at
most 196,608 and the crossfade output lies between two filter outputs, the
sat20 clamps of the interface specification (4.4 and 4.5) never act. They are
kept in the reference model and need no logic in the RTL.

For a constant magnitude m, the level estimate settles at E = 8m, and the
floor in E >> 3 adds at most 7. From E = 0 after a reset, E
can therefore never exceed 720,887, so 20 bits never wrap. A mean magnitude of
2,048 settles at 16,384, the default stored reference.

2.2 Adder sizing
----------------

The phase accumulators (32 bits) and the filter accumulators (36 bits) are
sized with the adder cost and delay models of "The Complexity of Simple
Computer Architectures" (Muller and Paul), Chapter 3, under both technology
sets of its Table 2.1. One model gate delay is taken as the slow-corner FO4
delay of ``sg13g2_inv_1`` in the kit's Liberty, 0.105 ns, or 0.116 ns with the
1.1025 derate. The 36-bit carry-lookahead adder is counted as a 64-bit one,
because both have six prefix levels. The results are given in the table below.

.. table:: Adder delay and cost from the model

   ========================  ==============  ============  =============  ==============
   adder                     gate delays,    gate delays,  ns, derated    cost (g),
                             Motorola        Venus                        both sets
   ========================  ==============  ============  =============  ==============
   ripple carry, 32 bits     132             68            7.9 to 15.3    456 to 588
   ripple carry, 36 bits     148             76            8.8 to 17.1    512 to 660
   carry lookahead, 32 bits  48              26            3.0 to 5.6     674 to 806
   carry lookahead, 36 bits  56              30            3.5 to 6.5     not counted
   ========================  ==============  ============  =============  ==============

A ripple-carry adder misses the 5.8 ns stage (section 4.1) at either width
under either set. The kit's carry step is one compound gate
(``sg13g2_a21oi_1``, 0.17 ns at 8 fF, about 1.6 gate delays), which lies
nearer the AND and OR of Venus (2 gate delays) than those of Motorola (4), so
a carry-lookahead adder takes about 3.0 ns at 32 bits and 3.5 ns at 36. Its
cost is 1.4 to 1.5 times that of the ripple-carry adder at 32 bits, which is
negligible in the block. The phase and filter accumulators therefore use
prefix adders. The accumulate stage adds the ``TAP_PAIRS`` lane products and
the accumulator in carry-save form first (three full-adder levels, 12 gate
delays, 1.4 ns) and then in one 36-bit prefix adder, about 4.9 ns in all. If
trial synthesis does not confirm this, the lane sum takes a stage of its own,
which uses one cycle of the latency margin (section 4.3).

3 Memories
==========

The six macros are listed in the table below. All are single-port and sit
behind the wrappers ``ubr_sram_256x32`` and ``ubr_sram_256x16``, which hold
the pin registers and the read-capture register.

.. table:: Memory instances

   ================  ===============================  =====  ===========================
   instance          macro                            row    contents
   ================  ===============================  =====  ===========================
   ``u_nco_table``   RM_IHPSG13_1P_256x32_c2_bm_bist  north  quarter-wave sine and cosine
   ``u_coef_b0_hi``  RM_IHPSG13_1P_256x32_c2_bm_bist  north  bank 0, lanes 2 and 3
   ``u_coef_b1_hi``  RM_IHPSG13_1P_256x32_c2_bm_bist  north  bank 1, lanes 2 and 3
   ``u_coef_b0_lo``  RM_IHPSG13_1P_256x32_c2_bm_bist  south  bank 0, lanes 0 and 1
   ``u_coef_b1_lo``  RM_IHPSG13_1P_256x32_c2_bm_bist  south  bank 1, lanes 0 and 1
   ``u_ramp``        RM_IHPSG13_1P_256x16_c2_bm_bist  south  256 fade weights
   ================  ===============================  =====  ===========================

Write masks are tied to all ones and ``A_DLY`` to 1. The test ports serve
the memory test (3.2). Both memory enables, functional and test, are held
low while ``scan_mode`` is high. Contents are random after power-up and no
reset changes them.

3.1 Read and hold budget
------------------------

The figures in the table below are read from the kit's Liberty files of both
macros at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners. They
take the worse of the rising and falling edges at a clock slew of 0.11 to
0.19 ns, an input slew of 0.06 to 0.11 ns and an output load of 10 fF.

.. table:: Macro timing from the Liberty files

   ================================  ==============  ==============
   parameter                         slow (ns)       fast (ns)
   ================================  ==============  ==============
   clock to output, 256x32           5.13 to 5.22    1.88 to 1.93
   clock to output, 256x16           4.99 to 5.08    1.84 to 1.88
   address hold                      0.85 to 0.97    0.34 to 0.45
   data hold, 256x32                 up to 0.92      up to 0.35
   data hold, 256x16                 up to 0.74      up to 0.28
   enable hold                       up to 0.53      up to 0.29
   address setup                     -0.60 or less   -0.18 or less
   minimum clock pulse width         0.40            0.12
   ================================  ==============  ==============

Read data goes straight into a scan flop with no logic in between. At the slow
corner the clock-to-output is 5.22 x 1.1025 = 5.75 ns after the aged derate,
and the read path keeps 7.30 - 5.75 - 0.33 (capture setup) - 0.05 (wire) =
1.17 ns of slack. The macro clock pins are therefore balanced with the
registers (section 5.2), and no clock advance is used.

Hold binds at both corners. A scan flop launches at about 0.4 ns at slow
(0.39 ns clock-to-output, early derate 0.95), against an address hold of about
0.92 ns, which leaves about -0.6 ns after the 0.05 ns hold uncertainty. At
fast the launch is 0.18 ns against about 0.40 ns, which leaves about -0.27 ns.
The enable pins miss by about 0.2 ns at slow. Hold repair is therefore run
at both corners on every driven memory input, 5 x (8 address + 32 data +
3 control) + (8 + 16 + 3) = 242 pins. The negative setup of these
pins leaves the delay that repair adds free at the slow corner.

3.2 Memory test
---------------

The memory test of the interface specification (section 8) is run by a
controller, ``ubr_mbist``, and by a test slice in each memory wrapper. The
controller holds the element, address and phase counters, decides a start,
and keeps the results. It broadcasts one access a cycle to the six wrappers
as a few registered signals: the address, the read, write and enable bits,
and two codes that give the data and the write mask. Both codes fall into
even and odd bit positions only, because every pattern of the test is 0,
1, 0x55555555 or 0xAAAAAAAA. Each wrapper registers the broadcast next to
its macro and drives the test port from those registers, so each 32-bit
data or mask bus is driven by two flops, and the hold buffers needed at the
test pins sit on those two nets ahead of their fanout.

The test port's clock pin ``A_BIST_CLK`` is tied to the wrapper's clock,
the same leaf net as ``A_CLK``. The macro selects its port, clock included,
by ``A_BIST_EN``, which its data sheet samples at the rising edge and which
must not change in the cycle before or after an access of either port. The
controller therefore selects the test port two cycles before the first
access and releases it two cycles after the last, and each wrapper holds
``A_MEN`` low from the start of a test until two cycles after the release.
An assertion in the wrapper checks both idle cycles, and the testbench's
memory models check the data sheet's rule at every change.

The Liberty has no timing check on ``A_BIST_EN``, so the constraints add a
setup and a hold data check of each pin against the rising edge of its
memory's ``A_BIST_CLK`` in mode ``func``
(``constraints/ubr_engine_bist_select.sdc``). The values are the setup and
hold checks of ``A_BIST_MEN`` in the same memory's Liberty at each corner,
0.974 and 0.907 ns at the slow corner. A data check is timed against the
launching edge, so a setup multicycle of 1 and a hold multicycle of -1
move both checks to the edges of a path between registers. The selection
is launched by a flop of the wrapper's slice and is not sampled by an
access until two edges later, which the assertions hold, so the setup check
at the next edge is safe. Sign-off reads these checks in both releases.
Release 1.1's layout was closed without them and misses hold on all six
(README, section 2). The ECO of release 1.2 repairs them, and its resolved
functional constraints carry them to the chip (integration notes, section
1). ``A_BIST_EN`` and ``A_BIST_MEN`` are held low by ``scan_mode`` like
``A_MEN``. A core reset during a test can release the port in the cycle
after an access, which the interface specification (8.5) allows for by
leaving the contents undefined.

Read data of the test port leaves through ``A_DOUT`` into the existing
read-capture register, whose timing is unchanged. In the cycle after, the
wrapper compares it with the expected word (from the same two codes),
finds the lowest failing bit and registers a fail flag and a 5-bit index.
The controller records the first failure from those six registers and the
address pipeline that matches them.

Every path of the test runs at 7.52 ns in mode ``func`` with no exception.
A test takes 7,936 access cycles and at most 20 cycles of selection, idle
cycles and pipeline, 59.83 us at the most. In the RTL, ``running`` rises at
S + 1, ``A_BIST_EN`` is first sampled high at S + 3, the first access is
sampled at S + 5 and the last at S + 7,940, ``A_BIST_EN`` is first sampled
low at S + 7,942, ``done`` is set at S + 7,943 and ``mbist_done`` at
S + 7,944.

The estimate before the RTL was about 230 flops and 1,000 gates.
Synthesis counts 366 more registers (4,570 in all): 100 in the controller,
25 in each of the six slices, 29 in the core's register decode, 55 on the
ring side of the status crossing, which grows by 27 bits, and 32
read-capture flops of the ``hi`` coefficient memories that no coefficient
reads, which synthesis removed before and keeps now because the compare
reads them. Cells after scan grow from 506,243 to 538,088 um2, which fills
the frozen core to 54.08% at placement start (7.1).

3.3 Clock gates of the memory test
----------------------------------

In release 1.1 every register of the memory test was clocked on every
cycle, although the test is idle in functional use, and workload power rose
from 21.48 to 24.47 mW. Release 1.2 removes that cost by an ECO on the
routed 1.1 database (7.5). Each group of test registers is clocked through
its own ``ubr_clock_gate`` (``sg13g2_slgcp_1``), whose enable is high only
in the cycles in which a register of the group can change. The gates and
their enables are given in the table below.

.. table:: Clock gates of release 1.2

   ======================  ==========================  =========  ===========================================
   gate                    registers                   count      enable
   ======================  ==========================  =========  ===========================================
   ``u_mbist.u_gate``      sequencer, broadcast,       95         ``running | request | ~srst_n |``
                           compare pipelines, results             ``(scan_mode & done)``
   ``u_*.u_test_gate``     test slice of each wrapper  6 x 25     ``test_hold | test_hold_pin |``
                                                                  ``test_fail | ~srst_n``
   ``u_*.u_address_gate``  ``pin_addr``                6 x 8      ``read_en | write_en``
   ``u_*.u_data_gate``     ``pin_data``                5 x 32,    ``write_en``
                                                       1 x 16
   ======================  ==========================  =========  ===========================================

``request`` is a start by pin or by ``MBIST_CTRL`` as the controller sees
it (interface 8.2), and ``running`` is high from S + 1 to the end of the
test. The controller also takes the clock while ``scan_mode`` clears a set
``done``. Each slice is clocked while the controller's ``test_hold`` is
high, from S + 2, and until its own ``test_hold_pin`` and ``test_fail`` have
taken the release, so it ends on the idle broadcast with a cleared compare
flag. A core reset opens every gate, so the synchronous resets apply as
before. A rise of ``scan_mode`` during a test stops the controller through
``running``, and the slices take its idle broadcast through ``test_hold``.
No enable is held open by ``scan_mode`` alone, so scan capture exercises
every enable. Outside a test the slices keep the last broadcast. The macros ignore their
test inputs while ``A_BIST_EN`` is low, which the slice's
``test_select_pin`` holds low from the end of every test.

The wrappers' address and write data registers feed the macros only on an
access. The address register is clocked only in a cycle with a read or
write request, and the write data register only with a write request, so
the macro sees the same address and data on every access as before. A read
that wins over a write in the same cycle loads the read address and leaves
the data register with the write data, which the macro does not read.

The start registers of the controller (``start_sample``,
``start_previous`` and ``write_request``), the pins
``mbist_done`` and ``mbist_fail``, each wrapper's ``pin_read``,
``pin_write`` and read-capture registers, and every functional register stay
on the ungated clock. No register is added to or taken from a scan chain:
the chains of release 1.1 keep their flops in their order. Each gate's test
enable is ``scan_en``, so every gated flop shifts. In capture every gated
register is clocked only by its functional enable, as the functional gated
registers elsewhere in the block are. The test's results, its length and every cycle
count of interface 8 are unchanged: ``mbist_done`` rises at S + 7,944 in the
RTL, as in release 1.1.

4 Timing budgets
================

4.1 Stage budget
----------------

The budget of one core stage at the slow corner is derived in the table below.
Clock-to-output and setup are those of ``sg13g2_sdfrbpq_1`` at a 10 fF load,
0.15 to 0.22 ns of clock slew and 0.3 ns of data slew. The derate on the
uncommon clock latency is (1.1025 - 0.95) x about 2.0 ns of tree below the
last shared buffer.

.. table:: Setup budget of one core stage

   ==================================================  ========
   item                                                ns
   ==================================================  ========
   period                                              7.52
   setup uncertainty                                   -0.22
   scan flop, (0.40 + 0.38) x 1.1025                   -0.86
   derate on uncommon clock latency                    -0.30
   skew between launch and capture                     -0.30
   logic and wire                                      5.84
   ==================================================  ========

A 15x16 multiply takes a stage of its own. Its partial products pass an AND
level (0.2 ns), six carry-save levels of about 0.45 ns each and a 31-bit prefix
adder of about 1.35 ns. That is 4.25 ns at slow from the kit's Liberty, or
4.7 ns derated. The 1.1 ns left
cannot also carry the bank mux and up to 0.9 mm of wire from the macros, so
the bank mux output and the pre-adder sums are registered in front of the
multipliers and the products are registered after them. The mixer's 12x17
multiply is staged the same way.

4.2 Port budgets
----------------

Every core data port is registered at the edge with only buffers between the
flop and the pin. The ring node decodes each incoming word within its ring
cycle (hop count, target class and acceptance) ahead of its output register,
so that a word leaves one ring cycle after it arrives; the ring budget holds
that decode with a wide margin. The time left inside the block for each port is given in the
table below.

.. table:: Port budgets

   ================  =========  =======================  =========
   ports             clock      arithmetic               inside
   ================  =========  =======================  =========
   ``chan_*``        core_clk   7.30 - 3.0               4.30 ns
   ``stk_*``         core_clk   7.30 - 3.4               3.90 ns
   ``ring_in_*``     ring_clk   40 - 18 - 0.22           21.78 ns
   ``ring_out_*``    ring_clk   40 - 18 - 0.22           21.78 ns
   ``mbist_start``   core_clk   7.30 - 3.0               4.30 ns
   ``mbist_done``,   core_clk   7.30 - 3.4               3.90 ns
   ``mbist_fail``
   ================  =========  =======================  =========

The memory test pins take the budgets of the core data ports, because the
chip's test controller drives and samples them on ``core_clk``. In mode
``shift`` they take the 16 ns scan budget, like ``scan_in`` and
``scan_out``, and ``mbist_done`` and ``mbist_fail`` carry the 20 fF load of
the scan outputs.

4.3 Latency
-----------

Under the rate contract each slot presents at most one sample per round and
only one slot fades, so a round brings at most 3 x PASS_CYCLES cycles of
passes, which is the array's capacity. A sample therefore finds at most the
other slot's passes ahead of it. A slot's previous sample has issued its last
step by cycle ROUND, before its next sample reaches the scheduler at cycle
ROUND + 2. The worst case is a sample that reaches the scheduler one cycle
after a double pass has started, or a fading sample one cycle after a single
pass has started. In both, the wait and the sample's own passes take
3 x PASS_CYCLES - 1 cycles from the first cycle that the scheduler sees it.

The cycles of the worst case are counted in the table below, from cycle 0 in
which the sample is presented at the ``chan_*`` pins. Each step names the
register that holds the result in that cycle. The last four steps are fixed
relative to LATENCY, because the alignment releases every result in the same
cycle after its sample.

.. table:: Worst-case latency

   ================  ==========================================================
   cycle             step
   ================  ==========================================================
   1                 input register, rate check
   2                 mixer products, the scheduler sees the sample
   3                 mixer sum, rounding and sat14
   4                 sample in the history
   2 to ROUND        wait and passes, last step issued in cycle ROUND
   ROUND + 1         coefficient address register
   ROUND + 2         macro clocked, read data valid
   ROUND + 3         read-capture flop, history read
   ROUND + 4         bank-mux register, pre-adder sums
   ROUND + 5         tap products
   ROUND + 6         accumulator
   ROUND + 7         rounding, filter output
   ROUND + 8         crossfade difference
   ROUND + 9         crossfade product
   ROUND + 10        crossfade sum in the slot's result FIFO
   LATENCY - 3       release register
   LATENCY - 2       gain product
   LATENCY - 1       saturation to 14 bits
   LATENCY           output register
   ================  ==========================================================

The release reads the result FIFO in cycle LATENCY - 4 = ROUND + 12, and
the worst case fills it in cycle ROUND + 10. LATENCY = ROUND + 16 (25 and 28,
both within 32) therefore leaves a margin of 2 cycles at either value of
``TAP_PAIRS``, because the wait grows with ROUND. The margin may be spent on
one extra stage (sections 2.2 and 4.1) without changing LATENCY.

Two more rules follow from the count. A result reaches its slot's FIFO at the
earliest PASS_CYCLES + 11 cycles after its sample, so the slot's next result
comes no earlier than ROUND + PASS_CYCLES + 11, after the release in cycle
ROUND + 12. A slot therefore never holds more than one waiting result, and the
RTL asserts that its result FIFO never overflows. The last history read of a
sample is in cycle ROUND + 3 at the latest, and the same slot's next sample
reaches the history no earlier than cycle ROUND + 4, so a pass never sees a
shifted history.

4.4 Power loop
--------------

The loop runs from the cycle c in which the gain multiply reads ``g`` of slot s
to the cycle in which the updated gain can be read. Its stages are counted in
the table below.

.. table:: Power loop stages

   =========  ================================================
   cycle      step
   =========  ================================================
   c          release register, gain read
   c + 1      gain product
   c + 2      z, sat14 and clip
   c + 3      magnitudes a_i and a_q
   c + 4      magnitude m
   c + 5      level estimate E
   c + 6      comparisons of E - R and validity of the update
   c + 7      updated and clamped gain
   =========  ================================================

The new gain is ready 7 cycles after it was read, against the
specification's limit of nine cycles (ROUND at ``TAP_PAIRS`` = 4), a margin
of 2 cycles. The
next sample of the slot is released at least ROUND cycles later. An RTL
assertion checks the bound.

5 Clocks, resets and test
=========================

5.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods in each mode are
given in the table below.

.. table:: Clocks

   ============  =========  ========  ========  ====================================
   clock         pin edge   func      shift     registers
   ============  =========  ========  ========  ====================================
   ``core_clk``  north      7.52 ns   40 ns     all but the ring side
   ``ring_clk``  north      40 ns     40 ns     ring node, ring side of the crossing
   ============  =========  ========  ========  ====================================

In mode ``func``, ``scan_en`` and ``scan_mode`` are low. In mode ``shift``
``scan_mode`` is high, both clocks run at 25 MHz and ``scan_en`` is a timed
input. The tester holds ``scan_mode`` high for the whole test and both resets
high while it shifts. It raises ``scan_en`` to shift and lowers it at least
one 40 ns cycle before each capture edge, within the 16 ns input budget that
the scan inputs also have. The constraints time ``scan_en`` and both raw
resets, which act directly in test mode, against both clocks in mode
``shift``, so the enable tree, the first shift edge and the capture edge are
checked at the slow and the fast corner. Every path between the clocks goes
through a two-flop synchronizer or is held data qualified by one (Gray
pointers, queue entries, the held status word and the crossing-reset
handshake), and each such path has a bounded delay in the constraints.

5.2 Clock tree
--------------

The ``core_clk`` tree starts at a pin in the ring gap of the north row and
runs down into the logic band as a trunk. The rules that the tree is built to
are given in the table below.

.. table:: Clock tree rules

   ===================================  ================================================
   rule                                 value
   ===================================  ================================================
   insertion delay                      at most 2.7 ns, slow (aged) and fast
   skew over every sink                 at most 0.6 ns, macro clock pins included
   macro clock pins                     within 0.1 ns of the register mean
   clock advance of the macros          none
   trunk nets, root to leaf inputs      Metal4 and Metal5 only, 0.40 um wide
   leaf nets                            default rule
   leaf drivers                         ``sg13g2_buf_4`` or larger
   clock-pin slew                       150 ps at typical, about 0.22 ns at slow
   clock-gate load                      at most about 30 fF
   fanout of every clock net            at most 8
   transition on clock nets             at most 0.5 ns
   ===================================  ================================================

The 0.40 um trunk width is twice the 0.20 um minimum of Metal4 and Metal5. At
0.103 ohm per square a 300 um trunk segment has 77 ohm and about 50 fF, an
RC of a few picoseconds, so the trunk is ruled by its buffers and not by its
wire.

The slew rule of sign-off is far tighter than the grade. ``sg13g2_slgcp_1``
gives 150 ps at typical into 35 fF (0.23 ns at slow), so a clock gate drives
only buffers or a few nearby flops. ``sg13g2_buf_4`` into eight flops and
their wire (about 42 fF) gives 60 ps at typical.

The insertion delay is estimated in the table below from the kit's slow
Liberty at the loads named, for about 3,900 sinks at a fanout of 8 and the
longest path from the north pin to a corner of the band (about 1.5 mm).

.. table:: Insertion delay estimate (slow)

   ====================================  ===========================  ========
   part of the path                      cells                        ns
   ====================================  ===========================  ========
   trunk, pin to band centre             2 x ``buf_16`` at 60 fF      0.34
   distribution across the band          3 x ``buf_16`` at 60 fF      0.51
   branch                                1 x ``buf_8`` at 60 fF       0.19
   clock gate                            ``slgcp_1`` at 35 fF         0.33
   leaf                                  ``buf_4`` at 42 fF           0.24
   sum                                                                1.61
   with the 1.1025 derate                                             1.78
   ====================================  ===========================  ========

The estimate leaves about 0.9 ns to the 2.7 ns cap for balancing the gated and
ungated branches and the six macro pins. The measured insertion delay and skew
at both corners are recorded in runs/ and the README.

5.3 Resets
----------

The core reset is synchronous (interface specification, 3.1). The raw reset
enters a reset synchronizer and two further flops, and then resets every core
register through its data input. No core register has an asynchronous clear,
so no register that drives a memory pin can change between clock edges, and
the memory contents survive every reset. The two flops after the synchronizer
give the reset net a whole cycle to fan out to about 3,600 registers as an
ordinary timed path.

The ring reset asserts without a clock and is released through a synchronizer
(interface specification, 3.2). The crossing is reset by a flag that either
reset sets and that each domain synchronizes and acknowledges before it clears
its own pointers synchronously (interface specification, 3.3).

In test mode each synchronizer is bypassed by one ``sg13g2_mux2_1`` cell,
which synthesis keeps as instantiated. Merged into the logic behind it, the
selection would keep a term that reads the raw reset in functional mode.

5.4 Test mode and scan
----------------------

Every register is a scan flop. Chains hold registers of one clock each, so
no lockup latch is needed. The chain plan is given in the table below.

.. table:: Scan chains

   ==========  ============  ============================  ====================
   chains      clock         length                        registers (estimate)
   ==========  ============  ============================  ====================
   0 to 10     ``core_clk``  at most 600, 6,600 in all     about 3,560
   11          ``ring_clk``  every ring register           about 330
   ==========  ============  ============================  ====================

Clock gates are ``sg13g2_slgcp_1`` behind ``ubr_clock_gate``, with the test
enable on ``scan_en``. They gate each slot's history, the configuration
registers and the idle MAC array. With ``scan_mode`` high the reset
synchronizers are bypassed and the memory enables are held low (interface
specification, 7). No chain ends on the first stage of a synchronizer. The
chains are stitched by location after the first global placement, and a
shift simulation runs through every chain.

6 Long-life grade
=================

The grade adds an end-of-life derate to sign-off's 5% on-chip variation and
tightens the transition limits. Its derates are given in the table below.

.. table:: Grade derates

   ===================  ===========  ===========  ==========  ==========
   corner               late cells   early cells  late nets   early nets
   ===================  ===========  ===========  ==========  ==========
   slow, 1.08 V, 125 C  1.1025       0.95         1.05        0.95
   fast, 1.32 V, -40 C  1.05         0.95         1.05        0.95
   ===================  ===========  ===========  ==========  ==========

The late cell derate at slow is 1.05 x 1.05 = 1.1025 and applies to clock and
data paths alike. Maximum transition is 1.0 ns on data nets and 0.5 ns on
clock nets. Clock trunks are routed on Metal4 and Metal5 at 0.40 um
(section 5.2).

The grade is applied by the scripts in grade/ at build time. Every timing
session reads them after the clocks are defined, the clock tree builder takes
the trunk rule from them, and the kit's files are read as installed and never
edited. The routed trunk report shows every trunk segment on Metal4 or Metal5
at 0.40 um, and the slew report gives the worst slew per net class against the
grade's limits at both corners.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 3:2 (width to height) whose core gives 52%
utilization at placement start, counting the standard cells after scan
insertion and the six macros. The macro sizes are those of the kit's LEF
files. The register count is estimated by unit: 1,344 history flops (2 slots
x 24 samples x 2 rails x 14 bits), about 520 in the MAC array, 400 in the
power stage, 350 in the NCO and mixer and 950 in the other core units, and
about 330 in the ring node and the ring side of the crossing. The other cells
are counted at the area of a two-input NAND.

.. table:: Area estimate

   ====================================================  ==============
   item                                                  um2
   ====================================================  ==============
   5 x 256x32 macros, 416.64 x 118.78 um                 247,442
   1 x 256x16 macro, 236.80 x 118.78 um                  28,127
   3,900 scan flops at 63.5 um2 (``sg13g2_sdfrbpq_1``)   247,700
   27,100 other cells at 7.26 um2 (``sg13g2_nand2_1``)   196,700
   total                                                 720,000
   ====================================================  ==============

The core area is 720,000 / 0.52 = 1,384,600 um2. At 3:2 its width is
sqrt(1.5 x 1,384,600) = 1,441 um and its height 961 um. The outline is fixed
at RTL freeze from the measured cell area after scan insertion, and the
measured figures and the frozen outline are recorded in runs/ and the README.

The RTL was frozen at commit ``5fe5db4``. Its synthesis gave 445,221 um2 of
cells, or 506,243 um2 with every register as its scan twin. With the six
macros (275,570 um2) the core for 52% is 1,503,486 um2. On whole rows and
sites, with a margin of three rows, the frozen outline is given in the table
below.

.. table:: Frozen outline

   =====  ====================  ==============  ================================
   item   size (um)             area (um2)      corners (um)
   =====  ====================  ==============  ================================
   die    1,530.90 x 1,020.60   1,562,437       (0, 0) to (1,530.90, 1,020.60)
   core   1,507.68 x 997.92     1,504,544       (11.52, 11.34) to
                                                (1,519.20, 1,009.26)
   =====  ====================  ==============  ================================

Utilization at placement start is 51.96% on this outline. A change after
freeze may fill the frozen core up to 55% at placement start, and the
floorplan stage stops beyond it. The limit passes the memory test (3.2) and
stops an RTL that has gained a fourth tap pair on top of it, about 32,000
um2 after scan.

7.2 Macros and pins
-------------------

The macros stand in two rows flush with the north and south core edges, with
their pin edges facing the logic band between them. The north row is placed
R0 and the south row MX. Each bank is split by half, its ``hi`` macro in the
north row and its ``lo`` macro in the south row, and the two banks' halves
abut. The bank mux then joins neighbours, and the MAC lanes fed by each half
sit on that half's side of the band. The first arrangement is given in the
table below for the estimated core. Positions are recomputed from the frozen
outline.

.. table:: Macro rows, west to east (x in um)

   =====  ==========================================  ==============
   row    instance or gap                             x
   =====  ==========================================  ==============
   north  ``u_nco_table``                             0 to 417
   north  gap for the ring pins, ``core_clk`` and     417 to 608
          the ring node
   north  ``u_coef_b0_hi``                            608 to 1,025
   north  ``u_coef_b1_hi``                            1,025 to 1,441
   south  gap for ``core_rst_n`` and the scan pins    0 to 371
   south  ``u_coef_b0_lo``                            371 to 788
   south  ``u_coef_b1_lo``                            788 to 1,204
   south  ``u_ramp``                                  1,204 to 1,441
   =====  ==========================================  ==============

The macros obstruct Metal1 to Metal4 and their signal pins lie on Metal2 along
the pin edge, so no route crosses a macro from north to south. North-south
connections use the two gaps, which leave 171 um (north) and 361 um (south)
after the macro halos. The halos are 20 um on the pin edge, a routing channel
for about 100 to 130 signal pins a macro, and 10 um on the sides that face
standard cells. The band is 961 - 2 x 118.78 - 2 x 20 = 683 um high.

The pins are placed by edge as given in the table below.

.. table:: Pin edges

   ======  =============================================  ====
   edge    ports                                          pins
   ======  =============================================  ====
   west    ``chan_*``                                     26
   east    ``stk_*``                                      30
   north   ``ring_*`` and ``core_clk``, in the north gap  39
   south   ``core_rst_n``, ``scan_*`` and ``mbist_*``,    30
           in the south gap
   ======  =============================================  ====

Data flows from west to east through the band. The channelizer pins and the
mixer sit at the west end under the NCO table, the history and the MAC array
in the middle between the coefficient banks, and the crossfade, alignment,
power stage and stacker pins at the east end by the ramp. The read-capture
flops lie along each macro's pin edge, just outside its halo.

7.3 Power grid
--------------

The grid has Metal1 followpins on every row, Metal5 horizontal straps across
the macros that join their Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and TopMetal1 vertical straps that carry the block's supply pins.
TopMetal2 is left to the chip, which joins the block from it. Static IR drop
must stay within 3% on each rail (36 mV at the nominal 1.20 V). The block is
hardened flat, so there is no inner level to share the limit and no timing
across a hierarchy. The 3% is the block's share of the chip's drop, and the
chip's own grid adds to it. The measured drop is recorded in runs/.

7.4 Routing
-----------

Signals route on Metal1 to Metal5. TopMetal1 carries only the block grid.
Metal5 is the only signal layer that crosses a macro, and it does so east to
west. The coefficient buses (64 bits from each bank half), the history read
muxes and the pre-adder fan-out are the densest routing, and they stay in the
band between the bank macros.

7.5 ECO of release 1.2
----------------------

Release 1.2 is made by an ECO on the routed database of release 1.1, which
make rebuilds from the frozen RTL, constraints and stage scripts. The RTL
change of 3.3 is a patch that make applies to a copy of the RTL, and the
copy's synthesized netlist is the reference that the ECO's layout is
proved equal to.

The ECO stage compares that netlist with the routed one. Registers, macros
and instantiated cells are paired by name, and the input pins of each pair
are compared on 256 random patterns of their cones' registers and ports.
New registers and gates are copied into the database with the cones of
logic that drive them, from the nearest register, port or instantiated
cell, and changed pins get new cones in the same way. A register whose
clock now comes from a new gate is moved onto the gate's net. A start cell
left without a load, such as a leaf buffer whose registers all moved to a
gate, is removed.

Every start cell keeps its place. The new cells start at the middle of the
cells they connect to and are legalized with all start cells locked. A tree
is built below each new gate, and the gate is then hung on the branch of
the start tree that clocked its registers, at the level whose arrival makes
up for the gate and its tree, so the gated registers keep the block's skew.
The gate takes that net through a buffer placed beside the net's driver,
so the long wire down to the gate loads no other branch. Design rules are repaired on the new and changed
nets only, hold at 0.1 ns as in the flow, and the changed nets are routed
again incrementally before fill and the GDS. The ECO has its own sign-off
configuration, which keeps the ports, pins, pin order, outline and
placement of the start.
