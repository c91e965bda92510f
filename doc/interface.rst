.. ===========================================================================
.. interface.rst : ports, registers and behaviour of ubr_engine
.. ===========================================================================

==================================
ubr_engine interface specification
==================================

1 Overview
==========

The user-band reallocation engine takes complex samples of two user-band
slots from the channelizer, mixes each slot to its new frequency, filters it
with a symmetric 24-tap channel filter, crossfades between the old and the new
filter while a slot is retuned, holds the slot's output level through that
fade, and delivers the result to the output stacker. A host configures it over
a daisy-chained register ring that runs on its own clock.

This document gives everything that is visible at the ports, exactly enough to
write a testbench and a bit-exact reference model. Numbers in this document
are normative. ``TAP_PAIRS`` is the sizing parameter of the design (package
``ubr_pkg``). The derived constants are given in the table below.

.. table:: Derived constants

   =================  ====================  ==============  ==============
   constant           definition            TAP_PAIRS = 4   TAP_PAIRS = 3
   =================  ====================  ==============  ==============
   ``PASS_CYCLES``    12 / TAP_PAIRS        3               4
   ``ROUND``          3 x PASS_CYCLES       9               12
   ``LATENCY``        ROUND + 16            25              28
   =================  ====================  ==============  ==============

2 Ports
=======

The port list of ``ubr_engine`` is given in the table below. Every data input
is captured by a register at the block edge, and every output is driven by a
register with only buffers between the register and the pin.

.. table:: Ports

   ===================  ===  =====  =====  ==========  =================================
   port                 dir  width  edge   clock       function
   ===================  ===  =====  =====  ==========  =================================
   ``core_clk``         in   1      north              core clock, 7.52 ns
   ``core_rst_n``       in   1      south              core reset, low, asynchronous
   ``chan_valid``       in   1      west   core_clk    sample present
   ``chan_slot``        in   1      west   core_clk    slot tag
   ``chan_i``           in   12     west   core_clk    in-phase sample, signed
   ``chan_q``           in   12     west   core_clk    quadrature sample, signed
   ``stk_valid``        out  1      east   core_clk    result present
   ``stk_slot``         out  1      east   core_clk    slot tag
   ``stk_i``            out  14     east   core_clk    in-phase result, signed
   ``stk_q``            out  14     east   core_clk    quadrature result, signed
   ``ring_clk``         in   1      north              ring clock, 40 ns
   ``ring_rst_n``       in   1      north              ring reset, low, asynchronous
   ``ring_in_valid``    in   1      north  ring_clk    ring word present
   ``ring_in_sof``      in   1      north  ring_clk    first word of a frame
   ``ring_in_data``     in   16     north  ring_clk    ring word
   ``ring_out_valid``   out  1      north  ring_clk    forwarded word present
   ``ring_out_sof``     out  1      north  ring_clk    first word of a frame
   ``ring_out_data``    out  16     north  ring_clk    forwarded word
   ``scan_en``          in   1      south              scan shift enable
   ``scan_mode``        in   1      south              test mode
   ``scan_in``          in   12     south  per chain   scan chain inputs
   ``scan_out``         out  12     south  per chain   scan chain outputs
   ``mbist_start``      in   1      south  core_clk    memory test start (8.2)
   ``mbist_done``       out  1      south  core_clk    memory test ended (8.4)
   ``mbist_fail``       out  1      south  core_clk    memory test found a fault (8.4)
   ===================  ===  =====  =====  ==========  =================================

In functional use ``scan_en`` and ``scan_mode`` are held low, and section 7
gives their use in test. The scan chains are inserted at layout, so in the
RTL ``scan_in`` is unread and ``scan_out`` is driven low.

When ``stk_valid`` is low, ``stk_slot``, ``stk_i`` and ``stk_q`` are zero.
When ``ring_out_valid`` is low, ``ring_out_sof`` and ``ring_out_data`` are
zero.

3 Clocks and resets
===================

``core_clk`` and ``ring_clk`` are asynchronous to each other. Each reset acts
on its own domain. This section holds with ``scan_mode`` low. With
``scan_mode`` high the resets act as given in 7.3 and 7.6.

3.1 Core reset
--------------

``core_rst_n`` is captured without a clock by a reset synchronizer, whose
output passes through two further flops and then resets every core register
synchronously. No core register has an asynchronous clear, so no register
that feeds a memory pin changes between clock edges. With ``core_clk``
running, the core is in reset from the third rising edge after ``core_rst_n``
falls, whatever the pulse width, until and including the fourth or fifth
rising edge after it rises, and the next edge is the first that works
normally. Outputs presented before the third edge are unaffected.

A core reset returns the core to these defaults: disabled, ``stk_valid`` low,
bank 0 active, no fade, both phases zero, both frequency words and profiles
zero, ``TUNE_FREQ`` zero, both gains unity (4096), both level estimates
zero, both stored references 16384, history zero, sticky rate errors clear,
no memory test running and its results clear (8.4). Samples in flight are
lost. The memory contents are not changed by any reset.

3.2 Ring reset
--------------

``ring_rst_n`` resets the ring node (asynchronous assertion, synchronized
release). While it is low, ``ring_out_valid`` is low and nothing is forwarded.
When ``ring_rst_n`` rises between two rising edges of ``ring_clk``, the node
stays in reset through the next two rising edges, and ``ring_out_valid``
stays low after them. The word presented at the third rising edge is the
first one that the node registers, decodes and forwards.
A ring reset alone leaves the core running with its configuration, and a fade
in progress completes.

3.3 Crossing reset
------------------

The write queue from the ring to the core and the status path back form the
crossing. Either reset, however short, sets a crossing-reset flag. In each
domain the flag is synchronized, and that side then stops pops or acceptance
and clears its own pointers synchronously. The flag is released once both
sides have acknowledged it and both resets are high. The effects are:

* writes still queued at a reset of either domain are dropped and never run;
* no write runs twice, and no mixture of two entries is executed;
* the counts of busy-making writes (5.4) restart at zero on both sides;
* a write that the core executes while the crossing reset is being applied
  sets the core state it normally sets, without counting.

The ring node refuses every frame that needs the core (5.2) from the first
ring edge at which the flag is seen until the handshake has completed. The
flag is seen two or three ring edges after a reset asserts, so a frame decided
in that window can still show ``accepted``. Its write is dropped like any
queued write and never runs. After
the later of the two resets rises, that takes at most 8 ring cycles plus 8
core cycles.

4 Data path
===========

4.1 Samples and rate contract
-----------------------------

A sample is presented by ``chan_valid`` high for one ``core_clk`` cycle, with
its slot (0 or 1) on ``chan_slot`` and its value on ``chan_i`` and ``chan_q``.
A sample is accepted when all of the following hold:

* the engine is enabled and the acceptance start (4.7) has passed;
* it is at least ``ROUND`` cycles after the last accepted sample of the same
  slot.

A sample that fails the second rule is dropped and sets that slot's sticky
rate error (``ERROR`` bits 8 and 9). A sample presented while the core is in
reset, disabled, or before the acceptance start is ignored without an error.
The two slots are free relative to each other, and there is no back-pressure.

4.2 Output timing
-----------------

Every accepted sample gives exactly one result. The result is presented with
``stk_valid`` high in the cycle exactly ``LATENCY`` cycles after the cycle in
which the sample was presented, with the sample's slot on ``stk_slot``. This
holds for both slots, through a fade and across a bank swap. No other cycle
has ``stk_valid`` high.

4.3 Mixer
---------

Each slot s has a 32-bit phase ``P[s]`` and a 32-bit frequency word
``W[s]``. The NCO table holds 256 words ``T[a] = {S[a], C[a]}``, with the
sine ``S`` in bits 31:16 and the cosine ``C`` in bits 15:0, both signed
16-bit. The table is loaded by the host and is normally a quarter wave.

For an accepted sample (i, q) of slot s, with ``quadrant = P[s][31:30]`` and
``a = P[s][29:22]``, the rotation (c, s') is taken from ``(C[a], S[a])``:

.. table:: Quadrant rotation

   ========  ==========  ==========
   quadrant  c           s'
   ========  ==========  ==========
   0         C[a]        S[a]
   1         -S[a]       C[a]
   2         -C[a]       -S[a]
   3         S[a]        -C[a]
   ========  ==========  ==========

Negation is exact (17 bits). The mixer output is::

   mi = i*c - q*s'
   mq = i*s' + q*c
   x_i = sat14((mi + 2^13) >>> 14)
   x_q = sat14((mq + 2^13) >>> 14)

where ``>>>`` is an arithmetic shift and ``sat14`` clamps to -8192..8191.
After the sample, ``P[s] = P[s] + W[s]`` (modulo 2^32). The phase is cleared
only by a core reset. A retune never resets it.

4.4 Channel filter
------------------

Each slot keeps its own history of the last 24 mixer outputs. With ``x[0]``
the newest (the current sample) and ``x[23]`` the oldest, the filter output
for one rail and a profile with coefficients ``h[0..11]`` (signed 16-bit) is::

   acc = sum over j = 0..11 of h[j] * (x[j] + x[23 - j])
   f   = sat20((acc + 2^14) >>> 15)

where ``sat20`` clamps to -524288..524287. I and Q use the same coefficients.
The history is cleared by a core reset and kept while the engine is disabled.

Coefficient ``h[j]`` of profile p in one bank is stored at macro address
``{p[5:0], step[1:0]}`` with ``step = j / TAP_PAIRS`` and
``lane = j % TAP_PAIRS``. Lanes 0 and 1 are the low and high halves of the
``lo`` macro's word, lanes 2 and 3 those of the ``hi`` macro's word. Words and
halves that no coefficient uses are not read.

4.5 Crossfade
-------------

A sample that is not part of a fade gives ``y = f_old``, computed with the
active bank and its slot's profile. A sample at fade step k (4.8) gets two
filter passes on the same history, ``f_old`` from the active bank with the
slot's old profile and ``f_new`` from the shadow bank with the new profile,
and::

   d = f_new - f_old
   y = sat20(f_old + ((d * w[k] + 2^15) >>> 16))

``w[k]`` is word k of the ramp table (unsigned 16-bit, bits 15:0 of the
host's write data).

4.6 Gain and level loop
-----------------------

Each slot s has a gain ``g[s]`` (unsigned 16-bit, 4 integer and 12 fraction
bits, unity 4096), a level estimate ``E[s]`` (unsigned 20-bit), a sample count
``n[s]`` (saturating at 32), a fade reference ``R[s]`` and a stored
reference ``Rv[s]``. For each result y of slot s, in order::

   z_i = (y_i * g + 2^11) >>> 12                 (exact)
   z_q = (y_q * g + 2^11) >>> 12
   stk_i = sat14(z_i),  stk_q = sat14(z_q)
   clip  = z_i or z_q lies outside -8192..8191
   a_i = min(|z_i|, 65535),  a_q = min(|z_q|, 65535)
   m   = max(a_i, a_q) + ((3 * min(a_i, a_q)) >> 3)
   E   = E - (E >> 3) + m
   n   = min(n + 1, 32)

The gain is held outside a fade. In a fade, at the sample with step k = 0 and
before the lines above, the reference is captured::

   if n >= 32 and E >= 1024:  R = E,  Rv = E
   else:                      R = Rv

and after the lines above, at every step k = 0..255, the gain is updated when
``n >= 32``, ``E >= 1024`` and ``R >= 1024``::

   e = E - R
   if    e >  (R >> 2):  g = g - (g >> 5)
   elif  e >  (R >> 5):  g = g - (g >> 8)
   elif -e >  (R >> 2):  g = g + (g >> 5)   unless clip
   elif -e >  (R >> 5):  g = g + (g >> 8)   unless clip
   g = clamp(g, 256, 65535)

Decreases are applied while the output clips, because the level is measured
before saturation. ``n`` is cleared when the engine is enabled, so an estimate
is valid only 32 samples after an enable. ``Rv`` keeps the last valid
reference, so a retune from an empty band regulates to the level before it
(default 16384 after a core reset, a mean magnitude of 2048). The update of
``g[s]`` is in use for the next result of slot s, which is at least ``ROUND``
cycles later.

4.7 Enable and disable
----------------------

Writing ``CTRL.enable = 1`` while disabled enables the engine. The core
executes the write in some core cycle ``e`` (5.5), clears ``n`` of both
slots, and issues again every table read that it makes ahead of a sample
(the NCO words of both slots' current phases among them), because the tables
may have been loaded since. Results presented (4.2) in cycle ``e`` or later
count in ``n`` after the clear, and earlier ones before it. The gain update
(4.6) of the result presented in cycle ``e - 1`` is decided with ``n`` after
the clear, so that result, though counted before the clear, makes no gain
step.
Samples presented from cycle ``e + 6`` on are accepted. Earlier ones are
ignored.

Writing ``CTRL.enable = 0`` disables the engine from the cycle ``d`` in which
the core executes it: samples presented after cycle ``d`` are ignored, and
results of samples accepted before it are still delivered. The core is
drained once no accepted sample is in flight, at most ``LATENCY`` cycles
after ``d``. A disable during a requested or running fade ends the fade: once
drained, the fading slot takes its new profile, the banks swap, and the fade
state and step clear, as at the normal end of a fade. The slot's frequency
word is the new one from then on, also where no sample had started the fade.
An enable written before the drain completes keeps the fade, which then runs
on with the next samples of the slot.

4.8 Retune and fade
-------------------

A tuning request names a slot s, a new profile p' (6 bits) and the new
frequency word ``W'`` taken from ``TUNE_FREQ`` when the request executes. It
is accepted only while enabled with no fade requested or running, and only
one fade can be requested or run at a time.

The core executes the request in some core cycle ``r``. The first sample of
slot s presented at or after cycle ``r + 2`` that is accepted is fade step
k = 0, and the next 255 accepted samples of slot s are steps 1 to 255. From
step 0 on, ``W[s] = W'``: step 0 itself is mixed with the phase accumulated
with the old word, and every later phase increment uses ``W'``. Every step
is computed with two passes as in 4.5.

The bank swap comes between the sample at step 255 and the next accepted
sample of either slot, in order of acceptance: samples accepted up to and
including step 255 use the old active bank for ``f_old``, samples accepted
after it use the new active bank (the old shadow), and slot s uses profile p'
from then on. The other slot keeps its profile number, so the host must load
the shadow bank with every profile that either slot uses after the swap.

5 Register ring
===============

5.1 Frames
----------

A frame is four 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, the first marked by ``ring_in_sof``. A ``sof`` word
always starts a new frame. A frame in which valid drops before the fourth word
is abandoned. It is forwarded with the changes that the taking node has
already made, nothing is executed or counted as a busy-making write (5.4), and
a refusal still sets ``ERROR.refused``.

.. table:: Frame words

   ====  =========  ==============================================================
   word  name       bits
   ====  =========  ==============================================================
   0     header     [15] read (1) or write (0), [14:8] passed unchanged, [7:0] hop
   1     address    [15] accepted, [14] refused, [13:12] passed unchanged,
                    [11:0] register address
   2     data high  write data [31:16], or 0 from an accepted read
   3     data low   write data [15:0], or read data
   ====  =========  ==============================================================

Every word is registered and forwarded one ring cycle later, with its valid
and ``sof``. A node whose incoming header has hop 0 takes the frame. Every
node forwards the header with hop decremented by one (modulo 256), so a frame
is taken by the node at its position and by no other within 256 nodes. Only
the taking node changes the address word and the data words:

* it sets exactly one of ``accepted`` and ``refused`` (bits 15 and 14 of the
  address word) and forwards bits 13:0 unchanged;
* for an accepted read, it forwards 0 in data high and the register value in
  data low; a refused read and any write forward the data words unchanged.

The decision is made from the address word and the ring node's view of the
core (5.4) when that word is registered. A write is executed after its last
word has been registered. Other nodes forward the address and data words
unchanged.

5.2 Registers
-------------

Addresses are 12 bits. Table writes take 32-bit data; the ramp takes bits
15:0. Every address not listed is refused. Reads are accepted in every state,
including core reset, for the four readable registers only.

.. table:: Register map

   ===============  ================  ======  ==========  ====================================
   address          name              access  class       contents
   ===============  ================  ======  ==========  ====================================
   0x000            ``CTRL``          W       control     [0] enable
   0x001            ``STATUS``        R       local       see 5.3
   0x002            ``ERROR``         R       local       see 5.3
   0x003            ``ERR_CLEAR``     W       control     [0] refused, [1] dropped, [8] rate 0,
                                                          [9] rate 1
                                                          (1 clears the bit)
   0x004            ``TUNE_FREQ``     W       control     frequency word of the next request
   0x005            ``TUNE_REQ``      W       tuning      [0] slot, [13:8] profile
   0x008            ``FREQ0``         W       setup       frequency word of slot 0
   0x009            ``PROFILE0``      W       setup       [5:0] profile of slot 0
   0x00A            ``FREQ1``         W       setup       frequency word of slot 1
   0x00B            ``PROFILE1``      W       setup       [5:0] profile of slot 1
   0x00C            ``MBIST_STATUS``  R       local       memory test status (8.4)
   0x00D            ``MBIST_FAIL``    R       local       first failure of the memory test (8.4)
   0x00E            ``MBIST_CTRL``    W       setup       [0] start a memory test (8.2)
   0x100 - 0x1FF    ``NCO``           W       setup       NCO table word (low 8 bits address)
   0x200 - 0x2FF    ``RAMP``          W       setup       ramp word, bits 15:0
   0x400 - 0x4FF    ``SHADOW_LO``     W       shadow      ``lo`` macro of the shadow bank
   0x500 - 0x5FF    ``SHADOW_HI``     W       shadow      ``hi`` macro of the shadow bank
   0x600 - 0x6FF    ``ACTIVE_LO``     W       setup       ``lo`` macro of the active bank
   0x700 - 0x7FF    ``ACTIVE_HI``     W       setup       ``hi`` macro of the active bank
   ===============  ================  ======  ==========  ====================================

Writes to ``CTRL``, ``TUNE_REQ`` and ``MBIST_CTRL`` are busy-making writes
(5.4).

5.3 Status and error
--------------------

``STATUS``, ``ERROR``, ``MBIST_STATUS`` and ``MBIST_FAIL`` are read from the
ring node's copy of the core's status, which is refreshed at least every 4
ring cycles and shows the core as it was at most 8 ring cycles plus 8 core
cycles earlier.

.. table:: STATUS bits

   =====  =========  =================================================================
   bits   name       meaning
   =====  =========  =================================================================
   0      ready      the core is out of reset and the crossing is released
   1      enabled    the core is enabled
   2      drained    the core is disabled and no sample is in flight
   3      fade       a fade is requested or running
   4      fade_slot  the slot of that fade
   5      bank       the active bank
   6      busy       the node's count of busy-making writes differs from the
                     count in the status copy, or no copy has arrived since the
                     crossing handshake (5.4), in any view
   7      test       a memory test is running (8)
   15:8   step       the fade step of the last faded sample, 0 outside a fade
   =====  =========  =================================================================

.. table:: ERROR bits (sticky)

   =====  ========  ==========================================================
   bits   name      set when
   =====  ========  ==========================================================
   0      refused   this node refused a frame
   1      dropped   a write was not carried out because a memory test ran (8.3)
   8      rate0     a sample of slot 0 was dropped under the rate contract
   9      rate1     a sample of slot 1 was dropped under the rate contract
   =====  ========  ==========================================================

Bit 0 is kept by the ring node across a core reset and is cleared by an
accepted ``ERR_CLEAR`` or a ring reset. Bits 1, 8 and 9 are cleared by
``ERR_CLEAR`` or a core reset.

5.4 Acceptance
--------------

The ring node decides acceptance from its own view of the core, which is
``reset`` until the crossing handshake has completed (3.3), and otherwise
taken from the last status copy. It counts the busy-making writes that it
accepts modulo 16, each when the last word of its frame arrives. The core
returns the count of busy-making writes that it has executed with every status
copy. The view is ``test`` while the status shows a memory test running, else
``busy`` while the counts differ, and otherwise follows the status: ``fade``
while a fade is requested or running, enabled or not, else ``disabled``
(drained), ``draining`` (disabled, not drained) or ``enabled``. After the
crossing handshake the view starts as ``busy`` until the first status copy
with equal counts. Until that copy arrives, the ``STATUS`` bits other than
``ready`` and ``busy``, ``ERROR`` bits 1, 8 and 9, ``MBIST_STATUS`` and
``MBIST_FAIL`` show zero or an earlier copy.

.. table:: Acceptance of writes (target class against the view of the core)

   ==========  =========  =========  =========  ==========  =========  ===========
   class       reset      test       disabled   draining    enabled    fade, busy
   ==========  =========  =========  =========  ==========  =========  ===========
   setup       refused    refused    accepted   refused     refused    refused
   shadow      refused    refused    accepted   accepted    accepted   refused
   control     refused    refused    accepted   accepted    accepted   accepted
   tuning      refused    refused    refused    refused     accepted   refused
   ==========  =========  =========  =========  ==========  =========  ===========

A write is also refused when the write queue has no free entry. A refused write
is not executed, its frame's ``refused`` bit is set, and ``ERROR.refused`` is
set. A refused read sets ``ERROR.refused`` too.

Under this table a host write never meets a datapath read of the same memory:
setup tables are written only while drained, and the shadow bank is read only
in a fade, during which shadow writes are refused.

5.5 Crossing timing
-------------------

Accepted writes are queued in order in a four-entry queue and executed by the
core one per cycle in order. A write executes in a core cycle that lies at
least one ring cycle and at most three ring cycles plus six core cycles after
the ring edge that registers the frame's last word. A write to ``CTRL``, ``TUNE_REQ`` or a table
takes effect in the cycle it executes. The order of two frames is kept.

6 Requests that meet
====================

.. table:: Outcomes where requests meet

   ====================================================  ======================================================
   case                                                  outcome
   ====================================================  ======================================================
   shadow write and fade request back to back            the request makes the view busy, so the later write is
                                                         refused; in the other order both are accepted and the
                                                         write lands before the fade starts
   two tuning requests back to back                      the second is refused
   enable racing the first samples                       samples before ``e + 6`` are ignored, from ``e + 6``
                                                         on accepted (4.7)
   table write racing a disable                          refused until the status shows drained
   disable during a requested or running fade            the fade ends at the drain (4.7)
   tuning request while disabled or draining             refused
   core reset during a fade                              the fade is lost, defaults as in 3.1
   ring reset during a fade                              the fade completes; the ring node is busy until the
                                                         first status copy after the handshake
   reset of either domain with writes queued             the queued writes are dropped (3.3)
   sample of one slot sooner than ``ROUND``              dropped, rate error set, other slot unaffected
   samples of both slots in consecutive cycles           both accepted; order of results equals order of samples
   memory test requested in a fade, enabled or draining  refused, ``MBIST_STATUS.refused`` set (8.2)
   ``mbist_start`` and ``MBIST_CTRL`` at the same edge   one memory test request (8.2)
   any write while the status shows a memory test        refused (view ``test``)
   control write queued behind ``MBIST_CTRL``            not carried out if it executes during the test (8.3)
   ====================================================  ======================================================

7 Test mode
===========

With ``scan_mode`` high the block is in test mode. ``scan_en`` then selects
shift (high), in which every register shifts along its scan chain, or capture
(low), in which the block works as in sections 3 to 6 with the differences
given here. Test mode bypasses the reset synchronizers, holds every memory
enable low and opens the clock gates while ``scan_en`` is high.

7.1 Tester conditions
---------------------

The tester holds the inputs of the block as given in the table below.

.. table:: Tester conditions

   ================  ============================================================
   input             condition
   ================  ============================================================
   ``scan_mode``     high for the whole test, from before the first shift to
                     after the last capture
   ``scan_en``       high while shifting and low for capture, lowered at least
                     one shift cycle before the capture edge and raised after it
   ``core_clk``      40 ns while shifting
   ``ring_clk``      40 ns while shifting
   ``core_rst_n``    high while shifting
   ``ring_rst_n``    high while shifting
   ================  ============================================================

In the shift mode of the constraints only ``scan_mode`` is held by case
analysis. ``scan_en`` is timed as an input against both clocks, with 16 ns of
the 40 ns cycle taken outside the block.

``scan_mode`` changes only while both resets are low, or while both have been
high for at least five rising edges of ``core_clk`` and three of ``ring_clk``,
so that no reset is then passing a synchronizer. Shifting leaves every
register in an arbitrary state, the crossing-reset flag included. After the
test, ``scan_mode`` is lowered and both resets are asserted and released as
in section 3 before the block is used.

7.2 Scan chains
---------------

The chains are inserted at layout. Each chain holds registers of one clock,
as given in the table below. While ``scan_en`` is high, every register takes
the bit of the register before it in its chain, or of ``scan_in`` for the
first, at each rising edge of its clock. ``chan_*`` and ``ring_in_*`` are then
not read.

.. table:: Scan chains

   ==========  ============
   chains      clock
   ==========  ============
   0 to 10     ``core_clk``
   11          ``ring_clk``
   ==========  ============

7.3 Resets
----------

In test mode each raw reset bypasses its synchronizer and acts directly, as
given in the table below. A reset sets the defaults of 3.1 and 3.2.

.. table:: Resets in test mode

   ================  ==================================  ======================================
   reset             assertion                           release
   ================  ==================================  ======================================
   ``core_rst_n``    synchronous, at every rising        synchronous, the first rising edge at
                     ``core_clk`` edge at which it is    which it is high works normally
                     low
   ``ring_rst_n``    asynchronous, ``ring_out_valid``    asynchronous, the word presented at the
                     low at once                         first rising ``ring_clk`` edge after the
                                                         rise is registered, decoded and
                                                         forwarded
   ================  ==================================  ======================================

The core reset still clears the core registers through their data inputs.
The first result that it suppresses is therefore the one due in the cycle
that the first rising edge with ``core_rst_n`` low opens, where
``stk_valid`` is low. A pulse of ``core_rst_n`` that covers no rising edge of
``core_clk`` resets no core register, but it does set the crossing-reset flag
(7.6). With no synchronizer in the way, ``core_rst_n`` must meet setup and
hold at ``core_clk`` like a data input. Both resets must also meet recovery
and removal at ``ring_clk``, which clocks the ring node and the
crossing-reset flag.

7.4 Memories
------------

Every memory enable is held low, the enables of the memories' test port
included, so no memory is read or written in test mode. A memory test
start is refused, and a running test stops (8.5). The memories keep the
contents they had when ``scan_mode`` rose, through shift, capture and
resets, unless a memory test was running then. A table write that the ring
node accepts is executed by the core (5.5) but leaves its memory unchanged.

Because the read data registers see no new memory output, the values of
``stk_i`` and ``stk_q`` are not defined in test mode. Acceptance of samples
(4.1, 4.7) and the timing and slot of results (4.2) are unchanged, and
``stk_slot``, ``stk_i`` and ``stk_q`` are zero while ``stk_valid`` is low.

7.5 Clock gates
---------------

Every clock gate takes ``scan_en`` as its test enable: those of the history
of each slot, the configuration registers and the MAC array, and from
release 1.2 those of the memory test controller and of each memory's test
slice, address register and write data register. While ``scan_en`` is high
every gated clock runs. In capture each gate follows its functional
enable.

7.6 Crossing reset
------------------

Either reset sets the crossing-reset flag without a clock, as in 3.3. In test
mode the release of the flag does not wait for the resets to pass a
synchronizer. The flag is released at the rising ``ring_clk`` edge F that is
the later of:

* the first rising ``ring_clk`` edge after the later of the two resets rises;
* the fourth rising ``ring_clk`` edge after the third rising ``core_clk`` edge
  after the flag was set, when both sides have acknowledged it.

When ``core_clk`` has at least three rising edges in every ``ring_clk`` cycle,
as at 7.52 ns, the ring node decides frames with the crossing released from
ring edge F + 3 on. A frame whose address word is registered at F + 2 or
earlier is refused as during a reset (view ``reset``). With slower core clocks
the node resumes at the later of F + 3 and the third rising ``ring_clk`` edge
after the third rising ``core_clk`` edge after F. On the core side the
crossing reset ends at the third rising ``core_clk`` edge after F, and later
writes run within the window of 5.5.

At 7.52 ns, a reset held low for at least five ``ring_clk`` cycles has
completed the handshake before it rises. F is then the first rising
``ring_clk`` edge after the later reset rises, and the node decides from the
fourth. The other effects of 3.3 and 5.4 are unchanged: queued writes are
dropped, the counts of busy-making writes restart, and the view is ``busy``
until the first status copy with equal counts.

7.7 Ring node
-------------

In capture the ring node forwards, takes and decides frames as in section 5,
with the acceptance table of 5.4 and the status of 5.3. Only its release from
a ring reset (7.3) and the end of the crossing reset (7.6) come earlier than
with ``scan_mode`` low.

7.8 Outputs
-----------

What the outputs show in test mode is given in the table below.

.. table:: Outputs in test mode

   ========================  =================================  ================================
   outputs                   capture (``scan_en`` low)          shift (``scan_en`` high)
   ========================  =================================  ================================
   ``stk_valid``,            as in 4.2                          the shifting contents of their
   ``stk_slot``                                                 registers, with no meaning
   ``stk_i``, ``stk_q``      zero while ``stk_valid`` is low,   the shifting contents of their
                             otherwise not defined (7.4)        registers, with no meaning
   ``ring_out_*``            as in 5.1, with the release of     the shifting contents of their
                             7.3                                registers, with no meaning
   ``scan_out[k]``           the last register of chain k       the next bit of chain k after
                                                                each rising edge of its clock
   ========================  =================================  ================================

In the RTL, before the chains are inserted, ``scan_out`` is low (section 2).

8 Memory test
=============

The block tests its six memories through their own test ports, so the
functional memory paths are not changed by the test. A test writes and reads
every bit of every memory at the core clock rate and leaves the results in
two registers and on two pins. It is started by the tester in production and
by the host over the ring in the field. The memory contents are lost, so the
host reloads every table after a test.

8.1 Memories
------------

The memories are numbered as given in the table below. Bank 0 and bank 1 are
the physical banks, whichever of them is active (``STATUS.bank``).

.. table:: Memory numbers

   ======  ====================  =====  ================================
   number  memory                width  contents
   ======  ====================  =====  ================================
   0       NCO table             32     ``NCO``
   1       bank 0, ``lo`` half   32     coefficient lanes 0 and 1
   2       bank 0, ``hi`` half   32     coefficient lanes 2 and 3
   3       bank 1, ``lo`` half   32     coefficient lanes 0 and 1
   4       bank 1, ``hi`` half   32     coefficient lanes 2 and 3
   5       ramp                  16     ``RAMP``
   ======  ====================  =====  ================================

8.2 Start
---------

A test is requested in one of two ways:

* by ``mbist_start``, which is sampled at every rising edge of ``core_clk``.
  A request is made at the first rising edge S at which it is high after an
  edge at which it was low. A level held high makes one request;
* by a write of ``MBIST_CTRL`` with bit 0 set, which the ring node accepts
  only in view ``disabled`` (5.4). S is then the rising edge that ends the
  core cycle in which the write executes (5.5). A write with bit 0 clear
  does nothing beyond counting as a busy-making write. A level of
  ``mbist_start`` held high through a core reset makes no request.

Requests of both kinds at the same edge S count as one.

The core takes the request at S if all of the following hold, and refuses it
otherwise:

* no test is running;
* the engine is disabled and drained (``STATUS.enabled`` low and
  ``STATUS.drained`` high in the core's own state at S);
* no fade is requested or running;
* ``scan_mode`` is low.

A request made while no test is running clears the results of the last test
(``done``, ``fail``, the memory flags and ``MBIST_FAIL``), whether it is
taken or refused. A taken request then sets ``running`` and clears
``refused``, and a refused one sets ``refused``. A request made while a test
is running only sets ``refused``, and that test runs on. The outcome takes
effect by rising edge S + 2, and a ``MBIST_CTRL`` write is counted as a
busy-making write (5.4) in the same status copy that first shows its
outcome, so the ring node's view is ``busy`` until the status shows it.

8.3 Sequence
------------

All six memories are tested in lock step, one access a cycle, through their
test ports. For the ramp memory only bits 15:0 exist. A test runs the
elements of the table below in order. In the table ``w X`` writes X with every
bit enabled unless a mask is given, ``r X`` reads and compares with X, up
and down give the address order (0 to 255, 255 to 0), and ``D`` is the
background.

.. table:: Test elements

   =====  =======================================  ============  ========
   phase  element                                  background    accesses
   =====  =======================================  ============  ========
   1      up (w D)                                 solid         256
   1      up (r D, w ~D)                           solid         512
   1      up (r ~D, w D)                           solid         512
   1      down (r D, w ~D)                         solid         512
   1      down (r ~D, w D)                         solid         512
   1      up (r D)                                 solid         256
   2      as phase 1                               checkerboard  2,560
   3      up (w 0)                                 none          256
   3      up (w 1 mask A, r A)                     none          512
   3      up (w 0 mask ~A, r A)                    none          512
   3      up (w 1 mask ~A, r 1)                    none          512
   3      up (w 0 mask A, r ~A)                    none          512
   3      up (w 1 mask ~A, r ~A)                   none          512
   =====  =======================================  ============  ========

Phases 1 and 2 are the March C- algorithm on two backgrounds. The solid
background D is 0 at every address. The checkerboard D is 0x55555555 at even
addresses and 0xAAAAAAAA at odd ones, a logical checkerboard, because the
memories' column order is not given in their views. In phase 3, ``mask A``
writes only the bits that are set in A = 0x55555555, and ``mask ~A`` only the
others, so every bit is once masked while it holds 0 and a 1 is written, and
once masked while it holds 1 and a 0 is written. A masked bit must keep its
value.

A test makes 7,936 accesses to each memory. The test port is selected
(``A_BIST_EN``) before the first access and released after the last, and
the memory's data sheet forbids any access in the cycle before and the cycle
after each change of the selection, so both ports are idle then. ``running``
is high from S + 2, and ``done`` rises at a rising edge from S + 7,940 to
S + 7,956, which is at most 59.83 us after S at 133 MHz. Meanwhile:

* samples are ignored, as for a disabled engine, and ``stk_valid`` stays low;
* the ring node is in view ``test`` (5.4), so it refuses every write, and
  reads are accepted as always;
* a write that the core executes while a test runs is not carried out, sets
  ``ERROR.dropped``, and is still counted if it is busy-making (5.4). Such a
  write was accepted by the ring node before its status copy showed a test
  started from ``mbist_start``. A ``MBIST_CTRL`` write with bit 0 set is a
  request instead (8.2);
* nothing but the memory contents and the memories' read-capture registers
  changes in the core. The core reads every table word again before it uses
  it after an enable (4.7), so no result depends on what the test left in
  those registers.

8.4 Results
-----------

Every read of the sequence is compared. A test runs to its end after a
failure, so that every memory that fails is flagged. The first failing read
is recorded: the earliest in the sequence, among memories failing at that
read the lowest number, and within the word the lowest failing bit. The
results are given in the tables below, and stay until the next taken request
or a core reset.

.. table:: MBIST_STATUS bits

   =====  =========  =============================================================
   bits   name       meaning
   =====  =========  =============================================================
   0      running    a test is running
   1      done       the last taken test has ended
   2      fail       the last test found a fault (with ``done``)
   3      refused    the last request was refused
   9:4    memories   bit 4 + n set when memory n failed a read
   15:10  reserved   0
   =====  =========  =============================================================

.. table:: MBIST_FAIL fields

   =====  =======  =======================================================
   bits   name     meaning
   =====  =======  =======================================================
   15:13  memory   number of the memory of the first failing read
   12:5   address  address of that read
   4:0    bit      lowest failing bit of that read
   =====  =======  =======================================================

``MBIST_FAIL`` is zero until a failure is recorded. ``mbist_done`` and
``mbist_fail`` are copies of ``done`` and ``fail`` one register stage later,
so ``mbist_done`` is low from S + 3 until it rises between S + 7,941 and
S + 7,957.

8.5 Interruptions
-----------------

The outcomes of events during a test are given in the table below. Memory
contents are not defined after any test, passed, failed or stopped.

.. table:: Events during a test

   ===================================  ============================================
   event                                outcome
   ===================================  ============================================
   core reset                           the test stops; results clear (3.1); the
                                        test port can be released in the cycle
                                        after an access
   ring reset                           the test runs on; the crossing is reset as
                                        in 3.3, and reads show the test again after
                                        the handshake
   ``scan_mode`` rises                  the test stops at once, and every memory
                                        enable falls with it; ``running`` and
                                        ``done`` are low and the other results are
                                        not defined until the next core reset
   another request                      refused, the test runs on
   write accepted before the view       not carried out (8.3)
   showed the test
   ===================================  ============================================

8.6 Use
-------

In production the tester starts the test once both resets have been released
with ``scan_mode`` low and ``core_clk`` running at 7.52 ns. The engine is then
disabled, drained and without a fade, as after any core reset. It raises
``mbist_start``, checks ``mbist_done`` low 3 cycles after the edge at which
the block sees it high, checks ``mbist_done`` high and ``mbist_fail`` low
7,960 cycles after that edge, and lowers ``mbist_start`` again before the
next test. ``MBIST_STATUS`` and ``MBIST_FAIL`` can be read over the ring
for diagnosis.

In the field the host writes ``CTRL.enable = 0``, waits for ``STATUS.drained``
with no fade, and writes ``MBIST_CTRL`` with bit 0 set. It reads ``STATUS``
until ``busy`` is low, so that the status copy covers the request, and then
reads ``MBIST_STATUS`` until ``done`` or ``refused`` is set. It then loads every table (``NCO``, ``RAMP``,
``ACTIVE_LO``, ``ACTIVE_HI``, ``SHADOW_LO``, ``SHADOW_HI``) before it enables
the engine again. The frequency words, profiles, phases, gains and history
are kept.

8.7 Fault coverage
------------------

The sequence detects, in every cell and at every address, stuck-at faults,
transition faults in both directions, address decoder faults (an address that
reaches no cell, several cells or another address's cell), and state,
idempotent and inversion coupling between cells of different words. Phase 3
detects a mask bit that does not mask and one that blocks its bit. Coupling
between bits of one word is detected only where the two backgrounds set the
two bits to different values.

It does not detect loss of data over time (there is no pause), faults that
only a second read shows, linked faults that mask each other, pattern
sensitivity beyond the coupled pairs above, or delay faults slower than one
cycle at 133 MHz that do not fail at the test's clock. The memories'
functional ports (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``,
``A_REN``) are bypassed by the test port, so faults on those inputs and on
the nets that drive them are not detected by this test, and scan holds the
memories off. A functional pattern (tables loaded over the ring and traffic
compared with the reference model, fades both ways) covers them.
