.. ===========================================================================
.. design_review.rst : review cases of the ubr_engine plan
.. ===========================================================================

========================
ubr_engine design review
========================

1 Scope
=======

The block plan was reviewed before any design work, against the block
specification alone. Each fault below was shown with a concrete failing case,
and the plan and the interface specification were fixed before the RTL was
written. Cases R1 to R10 come from that review. Cases C1 to C6 are later
cases, each already resolved by the section of the ubr_engine interface
specification that is named with it.

A case is rated high when it gives a wrong output, a lost configuration or a
block that cannot be used, and medium when it breaks a budget or sign-off
rule or leaves an outcome undefined. Section numbers prefixed "interface" are
those of the interface specification, and those prefixed "plan" are those of
the block plan.

2 Review cases
==============

The cases from the review of the plan are listed in the table below.

.. list-table:: Review cases R1 to R10
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both slots at the rated rate keep the MAC array busy every cycle. The
       bank was chosen at read issue, two cycles before the bank mux, so the
       swap after fade step 255 could fall between the read and the mux of
       a pass, which then multiplied the other bank's word. The output
       stepped for one sample.
     - high
     - Every pass carries a tag of bank, profile, fade flag and step from its
       issue, and later stages read only the tag. The bank select flips at
       the pass boundary after the last fade read (interface 4.8, plan 2).
     - ``retune_offsets``, bit-exact against the model across the swap at
       every relative offset of the two slots. Assertion that each
       coefficient multiplied came from the bank it was read from.
   * - R2
     - Every frame that needs the core was refused while the engine was
       disabled, but tables and the enable can only be written while
       disabled, so the engine could never be loaded or enabled. A tuning
       request taken while disabled started a fade that never advanced.
     - high
     - Acceptance by target class against the ring node's view of the core.
       Core frames are refused only in reset, and tuning requests while
       disabled or draining (interface 5.4).
     - ``bringup``, from power-up through every table load and the enable to
       traffic, with the accept flag of every frame checked.
   * - R3
     - A tuning request marks the ring node busy, and a shadow write follows
       back to back. For about two ring cycles the returned status still
       says free, clears the busy copy and lets the shadow write into the
       bank that the fade is about to read.
     - high
     - The ring node counts busy-making writes and the core returns the count
       it has executed. The view is free only when the counts are equal and
       the status says free (interface 5.4).
     - ``frame_race``, two frames with 0 to 3 idle ring cycles between them,
       with the ring-to-core phase swept. Assertion in the memory wrapper that no
       macro is written in a cycle in which it is read.
   * - R4
     - A core reset of four core cycles between two ring edges cleared the
       core's read pointer while the ring side kept its write pointer, so six
       old writes ran again. A ring reset could clear two Gray bits at once
       and make the core pop an entry twice.
     - high
     - Either reset sets a crossing-reset flag. Queued writes are dropped,
       both pointer sets restart together and core frames are refused until
       the handshake has completed (interface 3.3). The first fix, an
       asynchronous clear of both sides, was replaced under C3.
     - ``resets``, a 30 ns core reset between ring edges after six queued
       writes, a ring reset swept over the core clock phase, frames at the
       first and second ring edges after each reset asserts.
   * - R5
     - A rule of one sample per slot and round let a slot send in the last
       cycle of one round and the first of the next. At ``TAP_PAIRS`` = 3 the
       pattern A, B, A, B gave a latency of 33 and shifted a history under a
       running pass.
     - high
     - Two samples of one slot are at least ``ROUND`` cycles apart. An early
       sample is dropped and sets the slot's sticky rate error
       (interface 4.1).
     - ``rate``, bursts and single violations during a fade, then lawful
       traffic at unchanged latency. ``workload`` and ``retune_offsets``
       space each slot's samples by exactly one round, the latter at every
       offset of the two slots.
   * - R6
     - An enable followed at once by a retune captured a reference at about
       2% of the settled level and held the slot about 16 dB low. A retune
       from an empty band wound the gain to its maximum, and the next carrier
       clipped.
     - high
     - The loop adapts only with a valid estimate and reference (32 samples
       since the enable, both at least 1024), the level is measured before
       saturation and the gain is clamped to 256 to 65,535 (interface 4.6).
       C1 and C6 refine this fix.
     - ``power``, a retune straight after an enable, a retune from an empty
       band to a carrier and a carrier lost during a fade, each with the
       level after the fade checked and no saturated sample.
       ``saturation``, saturation in every stage.
   * - R7
     - The NCO words and the ramp's first weight were read ahead from random
       power-up contents before the host loaded the tables. The first sample
       after the enable was mixed with a random word, and the error stayed in
       24 outputs.
     - medium
     - Every read-ahead is issued again when the enable executes, and samples
       are accepted from cycle ``e + 6`` (interface 4.7).
     - ``enable_window``, samples in every cycle around the first accepted one
       after loading tables that differ from the power-up contents, compared
       with the model.
   * - R8
     - A 0.4 ns clock advance of the macros was planned though the read path
       has about 1.2 ns of slack, and it used two thirds of the 0.6 ns skew
       limit. Address hold binds at the slow corner as well (0.9 ns against
       a 0.4 ns launch).
     - medium
     - No clock advance. Macro clock pins within 0.1 ns of the register
       mean. Hold repair at both corners on all 242 driven memory pins
       (plan 3.1 and 5.2).
     - Sign-off timing run, hold at slow and fast on every memory pin. The
       project's clock report of insertion delay and skew at both corners.
   * - R9
     - Sign-off holds clock-pin slew to 150 ps at the typical corner. A clock
       gate driving 50 fF gives 0.21 ns at typical (0.33 ns at slow), which
       passed the plan's 0.5 ns but fails sign-off.
     - medium
     - Leaf drivers ``sg13g2_buf_4`` or larger, and a clock gate drives only
       buffers or a few nearby flops, about 30 fF at most (plan 5.2).
     - Sign-off clock slew check. The project's slew report per net class at
       both corners.
   * - R10
     - The plan's 6.44 ns per stage left out the derate on uncommon clock
       latency and the skew, and the two banks' low halves lay about 800 um
       apart. Capture flop, 0.9 mm of wire, bank mux and a 15x16 multiply
       then had no margin.
     - medium
     - 5.84 ns of logic and wire per stage. The two banks' halves abut in
       each row, and the bank mux output is registered in front of the
       multipliers (plan 4.1 and 7.2).
     - Slow-corner setup after the first placement on the bank mux to
       multiplier and lane-sum paths, recorded in runs/. Sign-off timing run.

3 Later cases
=============

The later cases are listed in the table below with the section of the
interface specification that resolves each.

.. list-table:: Later cases C1 to C6
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A slot is retuned onto a strong carrier with its gain above unity. Its
       output clips, the update was frozen while clipping, so the gain could
       never fall, and the slot stayed in clipping through the fade and
       after it, since the gain is held outside a fade.
     - high
     - Only increases are suppressed while the output clips. Decreases still
       apply, because the level is measured before saturation
       (interface 4.6).
     - ``power``, a weak carrier retuned to a strong one on a boosting
       profile. The output clips at the start of the fade, and after it the
       level matches the level before with no saturated sample.
   * - C2
     - An asynchronous core reset cleared the registers that drive the
       memory pins between clock edges. An enable or address that changes
       inside the macro's hold window (up to 0.97 ns at slow) can write a
       wrong word, and the tables must survive every reset.
     - high
     - The core reset is synchronous. It is synchronized and then applied
       through the data inputs, and no core register has an asynchronous
       clear (interface 3.1, plan 5.3).
     - ``resets``, core resets alone in mid-traffic and mid-fade, short
       pulses included, then traffic that is bit-exact against the model
       with the tables loaded before the reset.
   * - C3
     - Under the R4 fix, a ring reset cleared the core-side queue pointers
       asynchronously while the core ran. A pop that was under way could
       then read a mixed entry or repeat one, and the clear released near a
       core edge could leave the pointer registers unsettled.
     - high
     - The reset sets a flag that each domain synchronizes. Each side stops
       pops or acceptance, clears its own pointers synchronously and
       acknowledges, and the flag is released once both have
       (interface 3.3).
     - ``resets``, a ring reset swept over the core clock phase with writes
       queued and a fade running. No write runs twice and the fade
       completes.
   * - C4
     - A reset of one domain cleared only that side's count of busy-making
       writes. The counts then never matched, and the ring node stayed busy
       and refused every setup, shadow and tuning write.
     - high
     - Both counts restart at zero with the crossing reset, and the view is
       busy until the first status copy with equal counts
       (interface 3.3 and 5.4).
     - ``resets``, after each reset alone a busy-making write and a table
       load are accepted once ``STATUS.ready`` is set, in the first cycle
       that allows it.
   * - C5
     - A disable written during a requested or running fade had no defined
       outcome. The fade count stopped with the samples, so the fade never
       ended, with the new frequency word in use and the old profile and bank
       still active.
     - medium
     - The disable ends the fade at the drain. The fading slot takes its new
       profile and frequency word, the banks swap and the fade state clears,
       as at a normal end, also where no sample had started the fade. An
       enable written before the drain completes keeps the fade
       (interface 4.7 and 6).
     - ``disable_fade``, a disable during a running fade and during a
       requested one.
   * - C6
     - A slot retuned onto an empty band and then onto a new carrier had no
       valid reference at the second fade. The gain left by the first fade
       was kept and applied to the new carrier at a different level.
     - medium
     - A stored reference keeps the last valid level, and a fade that starts
       without a valid estimate regulates to it (interface 4.6).
     - ``power``, a retune onto an empty band and then back onto a carrier,
       with the level after the second fade checked against the level
       before the first.

4 Cases found in verification
=============================

The cases below were found by the testbench and the sign-off checks after
the RTL was written. They are listed in the table below.

.. list-table:: Cases V1 to V3
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The ring node registered each word at its input and again at its
       output, so every word left two ring cycles after it arrived, one
       more than interface 5.1 allows. Every node of a ring would add the
       extra cycle.
     - high
     - The node decodes the word as it arrives and forwards it through its
       output register alone.
     - Every bench run checks each forwarded word at its edge.
   * - V2
     - Synthesis merged the scan-mode bypass of the core reset
       synchronizer into the logic behind it, with a term that read the
       raw ``core_rst_n``. The term is redundant while ``scan_mode`` is
       low, but the crossing check traced the raw reset to 576 registers
       and clock gates, and a glitch on it could reach them.
     - medium
     - The bypass is one multiplexer cell in the wrapper
       ``ubr_reset_mux``, kept by synthesis (plan 5.3).
     - Sign-off crossing check, runs 18 to 20.
   * - V3
     - The interface specification gave no edge at which the ring node
       works after a ring reset, so the bench accepted a forwarded or a
       dropped word for five edges, and a node that left reset one edge
       early passed.
     - medium
     - The first edge is stated (interface 3.2), and the bench checks it
       at every release.
     - ``resets`` and ``bringup``, and every run at power-up.

5 Cases found in closure review
===============================

A review of the signed-off block (run 20) before release found the cases
below. They are listed in the table below.

.. list-table:: Cases S1 to S3
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The constraints held ``scan_en`` constant in both modes, so the
       enable tree to 4,208 scan flops and clock gates, the first shift
       edge and the capture edge were timed nowhere. A tester that lowers
       ``scan_en`` one cycle before capture could meet a flop at the far
       end of the tree that still shifts, and every pattern through it
       would fail on good parts. The raw resets, which act directly in test
       mode, were timed only as asynchronous inputs.
     - high
     - In mode ``shift`` only ``scan_mode`` is held. ``scan_en`` and both
       raw resets carry the 16 ns scan budget against both clocks, with
       hold checked, and their crossed clock pairs are bounded by the
       40 ns test period (plan 5.1, interface 7.1). Timing repair had
       shrunk the root of the enable tree to the smallest buffer (0.711 ns
       slew, the worst data net of run 20), so the tree's buffers are now
       kept from resizing.
     - Sign-off slack in mode ``shift`` at every corner, and the
       test-input report of the run record (run 23 onwards).
   * - S2
     - The interface specification said that nothing applied with
       ``scan_mode`` high, so the bench never raised it. A mutant that held
       the select of the crossing reset's bypass multiplexer low survived,
       although it delays the end of the crossing reset by two ring edges
       after a long reset in test mode.
     - medium
     - Test mode is stated (interface 7): tester conditions, the direct
       resets, the memories held off, the clock gates, the ring edge at
       which the crossing reset ends, and the ports.
     - ``test_mode``, run 21 onwards (30 of 30 and 20 of 20 mutants).
   * - S3
     - Each of the project's own checks had been seen to fail once, by
       hand, in a scratch folder. A later change could leave a check
       passing on every input without any run showing it, as had happened
       to the scan shift and four-state simulations before run 20.
     - medium
     - Nine faults are planted by every whole sign-off, one or two for
       each own check (placed design, clock report, slew report, trunk
       report, scan trace, scan shift, four-state reset check,
       equivalence, frozen outline), and a tenth for the current density
       check.
     - Sign-off faults check, run 22 onwards.

6 Cases found in the memory test review
=======================================

The specification and plan of the memory test (interface 8, plan 3.2) were
reviewed before its RTL was written. The faults found are cases M1 to M5,
and cases M6 to M10 are the events that the test must meet. All are listed
in the table below, where ``memory_test`` is the testbench run of the test.

.. list-table:: Cases M1 to M10
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The count of a ``MBIST_CTRL`` write stepped before its outcome, so
       one status copy could show equal counts, no test and ``drained``.
       The ring node then accepted table writes that the test later
       swallowed without any error, and reads showed the last test's
       ``done``. A ``MBIST_CTRL`` write reaching a pin-started test had two
       outcomes in the text.
     - high
     - The count and the outcome appear in one status copy, and a request
       made while idle clears the last results, taken or refused
       (interface 8.2). A write swallowed by a test sets ``ERROR.dropped``
       (interface 5.3, 8.3). ``MBIST_CTRL`` during a test is a refused
       request. The host waits for ``STATUS.busy`` low before it reads
       the results (interface 8.6).
     - The count window is swept by the count window bench (``make
       eco-count-window-test``, run 52) over every order of core and ring
       edges and four status copy positions. A copy of the RTL whose count
       steps one cycle before its outcome passes ``memory_test``, and at
       7.52 ns no status copy meets its window at any phase, so it also
       passes the sweep. At a 12 ns core clock the sweep catches it (run
       55). A ring start racing a pin start is run by ``memory_test`` and
       by the same bench's 42 pin races at six phases (run 57), which catch
       a copy that drops a ring request meeting a running test (run 58).
       Ring starts with status reads and writes behind them are covered by
       ``memory_test`` too.
   * - M2
     - ``A_BIST_EN`` has no check in the memories' Liberty, and the plan
       changed it next to accesses. The data sheet forbids any access in
       the cycle before and after a change of the selection.
     - high
     - Selection two cycles before the first access and release two
       cycles after the last, ``A_MEN`` held low around both, and an
       assertion in each wrapper (plan 3.2). A setup and a hold data check
       of each ``A_BIST_EN`` against its ``A_BIST_CLK`` in the
       constraints, read by sign-off in both releases and carried by the
       resolved functional constraints (plan 3.2). Release 1.1's layout
       misses their hold, and the ECO of release 1.2 repairs it.
       Interrupted tests leave the contents undefined (interface 7.4, 8.5).
     - Wrapper assertions in every run on the RTL, the memory models'
       data-sheet check in every run on the RTL and on both netlists, and
       sign-off's ``slack`` check of both releases at every corner.
   * - M3
     - The functional memory inputs and the nets that drive them are
       tested by nothing in production: scan holds the memories off and
       the test uses the test port.
     - medium
     - Stated as a gap of the test (interface 8.7), with a functional
       pattern over the ring as the cover. No hardware was added, because
       the test keeps the functional memory paths as they are.
     - Field sequence of ``memory_test`` (reload, fades both ways, traffic
       bit-exact), as the model of such a pattern.
   * - M4
     - The tester could strobe ``mbist_done`` one cycle early, and a
       refused start or a start pin held high left the last run's pass on
       the pins.
     - medium
     - The pin window is given (interface 8.4), the tester checks
       ``mbist_done`` low after the start and lowers the pin between tests
       (interface 8.6), and any request made while idle clears the
       results.
     - ``memory_test``: pin window, held start, refused start.
   * - M5
     - The kit's memory model never fails, so a compare stuck at pass or a
       wrong first-failure record passed every test at the ports. The
       read-capture registers hold test data afterwards.
     - high
     - The testbench's own memory models carry one planted fault each,
       with a reference of the algorithm for the expected record. The
       specification states what the capture registers hold and why no
       result uses it (interface 8.3).
     - ``memory_test``: six fault classes in each of the six memories, two
       faults at one read.
   * - M6
     - A start during traffic.
     - medium
     - Refused, ``MBIST_STATUS.refused`` set (interface 8.2).
     - ``memory_test``.
   * - M7
     - A ring write or a tuning request during the test.
     - high
     - Refused by view ``test`` (interface 5.4), or not carried out with
       ``ERROR.dropped`` set (interface 8.3).
     - ``memory_test``.
   * - M8
     - A core reset during the test.
     - medium
     - The test stops and its results clear (interface 8.5).
     - ``memory_test``.
   * - M9
     - ``scan_mode`` raised during the test.
     - medium
     - The test stops and every memory enable falls (interface 7.4, 8.5).
     - ``memory_test``.
   * - M10
     - Reload after the test, then traffic.
     - high
     - The host reloads every table (interface 8.6), and the core reads
       every table word again after an enable (interface 4.7).
     - ``memory_test``: field sequence, traffic bit-exact to the model.

7 Cases found in the clock gate review
======================================

The clock gates of release 1.2 (plan 3.3 and 7.5) were reviewed against
interface section 8 before the ECO was run in full. The review found
cases G1 to G3. Cases G4 to G7 are the events that the gates must meet.
All are listed in the table below.

.. list-table:: Cases G1 to G7
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The first plan opened every gate of the test in ``scan_mode`` and
       clocked the slices from a new register outside the chains. A stuck
       term of a slice's enable then left that slice unclocked, so its
       memory was never selected and the test passed, and no scan pattern
       could see the fault.
     - high
     - No register is added. Each slice's enable is ``test_hold`` of the
       controller, its own ``test_hold_pin`` and ``test_fail``, and the
       core reset. The controller's enable takes ``scan_mode`` only while
       ``done`` is set, which ``scan_mode`` clears. In capture the enables
       then follow scanned registers.
     - Scan shift simulation of the ECO's netlist, with the planted fault
       of a new gate's test enable tied low. ``make eco-capture-coverage``
       simulates one capture cycle of random patterns with every stuck-at
       fault of the 19 gates' enables, and every fault of the test gates'
       enables but those on ``scan_mode`` and the bypassed reset stage is
       detected. ``make eco-restart-test`` checks in simulation that every
       test selects each memory once with all of its accesses. The memory
       test itself has no check that each memory was selected (open item).
   * - G2
     - The trees below the new gates were routed as leaf nets, on Metal1 to
       Metal3 at single width, against the trunk rule (plan 5.2).
     - high
     - The ECO classifies the clock nets again after the trees are built
       and gives every trunk net the trunk rule and layers before the
       incremental route.
     - Trunk report on the ECO's layout (``make eco-checks``), with its
       planted fault.
   * - G3
     - ``A_BIST_EN`` had no timing check, and the ECO moves the clock of the
       register that drives it. A gated clock earlier than the macro's could
       change the selection in the cycle after an access.
     - medium
     - A data check of setup and hold against ``A_BIST_CLK`` in mode
       ``func`` at every corner, with the values of ``A_BIST_MEN`` (the
       test port selection constraints). Hold repair then puts a delay
       cell on each of the six nets.
     - Sign-off timing of the ECO, six ``A_BIST_EN`` endpoints.
   * - G4
     - A test started on the first cycle after the gates close.
     - high
     - ``request`` opens the controller's gate in the cycle that it takes
       the test, and the slices open on ``test_hold`` one cycle later, as
       they follow the broadcast.
     - ``make eco-restart-test`` (``tests/eco/ubr_gate_restart_tb.sv``):
       eighteen tests on the patched RTL, started 0 to 13 cycles after
       ``mbist_done`` rises, gap 0 on the first cycle after the gates
       close, with ten planted faults, pulsed starts and a request at a
       test's last edge. Three bad copies of the controller fail it
       (``make eco-restart-fault``, ``eco-restart-late-fault``,
       ``eco-restart-pulse-fault``). Of 17 copies of the gates' enables
       none breaks only the first cycles after closing, since the
       registers behind a closed gate hold, so no such fault was seen
       caught.
   * - G5
     - Scan shift and capture through every gated register, with the
       chains unchanged.
     - high
     - Every gate takes ``scan_en`` as its test enable, and the ECO moves
       no register between chains.
     - Scan shift simulation and chain trace of the ECO's netlist, and the
       placed-design check of the chains. Capture through the gates:
       ``make eco-capture-coverage`` detects 272 of the enables' 288
       stuck-at faults and proves the other 16 untestable in capture
       (``scan_mode``, the table write term of the address and data gates,
       and the bypassed reset stage). The equivalence run does not show
       capture (``make eco-capture-fault`` ends without an answer), and
       ``make eco-capture-equivalence`` proves capture through the gates
       register by register in its place, failing on that copy.
   * - G6
     - A core reset and a rise of ``scan_mode`` during a test.
     - high
     - The core reset opens every gate. ``scan_mode`` during a test stops
       the controller through ``running``, and the slices take the idle
       broadcast through ``test_hold`` and ``test_hold_pin``.
     - ``memory_test`` on the patched RTL and on both netlists of the ECO.
   * - G7
     - All 36 planted memory faults reported as before, with memory,
       address and bit.
     - high
     - The compare and address pipelines are clocked through every read of
       a test, the last one included.
     - ``memory_test`` on the patched RTL and on both netlists of the ECO.
