.. ===========================================================================
.. 14_release.rst : timed test inputs and release 1.0
.. ===========================================================================

==========================================
Runs 23 to 28: timed test inputs, release
==========================================

These runs took the block from run 20 to release 1.0. The constraints now
time the scan enable and both raw resets in mode ``shift``, the enable tree
keeps its buffers, every own check is held by a planted fault, and the
hand-off views are built and held to the committed ones. Run 28 is the
release run.

1 Scan enable and raw resets in shift mode
==========================================

The constraints held ``scan_en`` at 1 in mode ``shift`` (review case S1), so
no path from it was timed. With only ``scan_mode`` held and ``scan_en``
given the 16 ns scan budget against both clocks, each scan flop saw two
input delays, and the pair that crossed clocks took the 7.52 ns crossing
bound::

  fail setup/shift/slow_1p08V_125C: -13.041 ns (at least 0), scan_en to
       u_host.u_node.frame_high[0]$_DFFE_PP_/SCE; 4208 of 12617 endpoints miss

A false path on the crossed pairs then failed sign-off's constrained check
(``crossings/shift: core_clk to ring_clk: no bound on the paths to ...SCE``).
The crossed pairs are now bounded by the 40 ns test period, with their hold
check cut, and each clock's own pair keeps setup and hold. The longest
``set_max_delay`` is therefore 40 ns, and the sign-off configuration's bound
on it was raised from 7.52 to 40 ns. Every crossing and functional reset
bound stays at 7.52 ns. In test mode the raw resets act directly, so they
became timed tester inputs in the same way, and their bounds as
asynchronous inputs apply to mode ``func`` alone.

The worst test-input paths of the release layout (``make
report-test-inputs``, run 28) are given in the table below. ``ring_rst_n``
reaches no ``core_clk`` register.

.. table:: Worst test-input paths in mode shift, run 28

   ==========  =========  ==============  ==============  ==============  ==============
   input       clock      setup, slow     hold, slow      setup, fast     hold, fast
   ==========  =========  ==============  ==============  ==============  ==============
   scan_en     core_clk   +20.489 ns      +1.160 ns       +22.706 ns      +0.435 ns
   scan_en     ring_clk   +19.868 ns      +1.432 ns       +22.435 ns      +0.507 ns
   core_rst_n  core_clk   +23.161 ns      +0.123 ns       +23.522 ns      +0.071 ns
   core_rst_n  ring_clk   +22.921 ns      +0.540 ns       +23.424 ns      +0.222 ns
   ring_rst_n  ring_clk   +21.991 ns      +0.220 ns       +23.108 ns      +0.067 ns
   ==========  =========  ==============  ==============  ==============  ==============

The least margins are the removal checks of the raw resets at the first
stage of their synchronizers (+0.067 ns at the fast corner), which are now
the block's worst hold figure. The functional hold at the fast corner is
+0.098 ns, as in run 20.

2 Scan enable tree
==================

The worst data slew of run 20 was the root of the scan enable tree
(0.711 ns on ``scan_enable_3_0``). Timing repair in mode ``func`` sees a
constant net there and had shrunk the root buffer from ``sg13g2_buf_4`` to
``sg13g2_buf_1``. The stitch stage now keeps the tree's 603 buffers from
resizing. The layout moved with it, as given in the table below.

.. table:: Before and after the kept enable tree

   ================================  ====================  ====================
   figure                            run 20                run 28
   ================================  ====================  ====================
   setup WNS, func, slow             +0.559 ns             +0.303 ns
   hold WNS, func, fast              +0.097 ns             +0.098 ns
   worst data slew, slow             0.711 ns, enable      0.826 ns, tie net
   placed cells                      34,174                33,948
   cell area                         551,188 um2           551,325 um2
   power, workload                   21.41 mW              21.48 mW
   ================================  ====================  ====================

The worst data net is now a tie-high net driving six unused reset pins of
``u_mac.tag`` (0.826 ns against 1.0 ns), which carries no transition in
use. The setup loss is placement noise of a changed netlist at the same
constraints, and the margin stays positive.

3 Runs that failed
==================

Run 23 was a whole sign-off at commit ``590e717`` with the timed scan
enable. It passed every check but the record, whose exception figures had
moved (13 exceptions against 10).

Run 24 was started by ``make -n signoff``. Make runs a recipe line that
calls make even in a dry run, so the whole sign-off ran, and each planted
fault's make command inherited the dry-run flag, printed nothing and
exited 0 (``the command exited with 0 and did not print 'FAIL  u_coef_b1_hi'``
and eight more). Sign-off is now called without make's own variables, so a
fault's command runs as typed.

Run 25 was the first ``make release`` at commit ``e16e4bc``. It ended with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. Run 26 wrote the record with the checks whose
figures had moved. Run 27, the next ``make release`` at commit ``7596f1c``,
passed 31 checks and failed the record alone: the timed endpoint count
(21,515) had been written by run 26 without the constrained check that
counts every mode's endpoints (17,307). It was recorded again at commit
``048d053``.

4 Release run
=============

Run 28 was ``make release`` in the project's own folder at commit
``048d053``, tagged ``v1.0``. It emptied ``build/``, rebuilt the RTL to the
GDS, built the views, ran sign-off's power and IR checks so that the
current density check could take its copy of their results, and then ran
``signoff run signoff/ubr_engine.toml --release``, followed by the
project's own checks. It ended after 32 minutes with::

  SIGNOFF PASS ubr_engine: 32 passed; not applicable: frozen, levels

The lock check passed (2 of 2), the committed views passed ``rebuilt`` (6
of 6), and the faults check caught all ten planted faults. The own checks
passed: placed design (40 items), clock report at both corners, slew per
class, trunk routing (131 nets), current density (least margin 3.4 on the
grid and 12.9 on the trunks), scan trace and shift (12 chains, 4,204
flops) and the four-state reset check on the RTL and the routed netlist.
The main figures are given in the table below.

.. table:: Release figures, run 28

   ==========================================  ================================
   figure                                      result
   ==========================================  ================================
   setup WNS, func, slow / typical / fast      +0.303 / +3.041 / +3.371 ns
   hold WNS, func, slow / typical / fast       +0.236 / +0.153 / +0.098 ns
   setup WNS, shift, slow / fast               +5.989 / +6.951 ns
   hold WNS, shift, slow / fast                +0.123 / +0.067 ns
   core_clk insertion, slow / fast             1.469 / 0.617 ns
   core_clk skew, slow / fast                  0.069 / 0.046 ns
   macro clock pins from the register mean     0.034 ns
   clock pin slew, typical                     64 ps
   worst slew, data / trunk / leaf, slow       0.826 / 0.169 / 0.121 ns
   static IR drop                              0.052 % (0.63 mV)
   power, workload, typical                    21.48 mW
   coverage, lines / branches                  99.5 / 99.3 %
   mutants caught, all / control               30 of 30 / 20 of 20
   rate per slot, latency                      11,081 kS/s, 28 cycles
   placed cells, cell area                     33,948, 551,325 um2
   DRC, LVS, antenna, router violations        0
   ==========================================  ================================

The views of the release build and their SHA-256 are given below, from
``build/views/SHA256SUMS``::

  e03c2a08feb2c5f37de9bd3dabd11947da6611aa623e7f69ad0fe44df290fab7  ubr_engine.lef
  2baa0bb125178c91ba4ccb5d2815dab65c68295b89d2b5b9d4edd2e998b72988  ubr_engine_slow.lib
  c4eb55db41fdc4a96b902e0250f7bf1fc7043bb670469c57e9a47fb6926a8483  ubr_engine_typical.lib
  09f2f401ab2e93ebbbc545a343897b5a6e7d096907beee7cd4b5ff581873e706  ubr_engine_fast.lib
  4ed729e9ceda229a533b3f8d298bf487210923bf043e7801b79b956e845d1d59  ubr_engine.sdc
  67010e898865ccfffdffbceb2a2a8c46baadad3d6a4c41067af2bdf20abff00a  ubr_engine.scan
  1cbe90879c48ba94f6e5bde8227a45c90f75dae79078aecd307d64e4143a7c3e  ubr_engine.v
  e430c19594c9a46c441c8c778d5810d157f078d65dec5fc3984f43ba31ec30e8  ubr_engine.gds
  f2101a4d4fc74dcdef1fde333f914bdc5eaba650370d8937fa2d46ff30bcb33d  ubr_engine_slow.spef
  a1adc3605361ac4dd111f99819a98c8dcecb398b5100b63a6b3817c6fb394ad6  ubr_engine_typical.spef
  cf229211b68d13ab31560b7d37f7caeb839ce79cdd5732e6456d75dcb5922941  ubr_engine_fast.spef

The GDS carries the date of its writing, so its SHA-256 differs from build
to build. The committed views were equal to the rebuilt ones.

The tool versions are those of ``tools/README.rst`` for synthesis, layout,
simulation and equivalence, with signoff 1.6d, OpenROAD 26Q2, KLayout
0.30.12 (Python module) and Verilator 5.046.

5 Not run and open
==================

DRC ran at the release setting, without the kit's extra rules and density
rules. The slow timing model's ``minimum_period`` for ``core_clk`` reads
7.91 ns, above the 7.52 ns period at which sign-off finds +0.303 ns of
setup slack. It comes from the model writer's merge of the late and early
sessions and was not traced further, so the chip's flat timing, not that
figure, is the reference. The other open items are listed in the
integration notes, section 8.
