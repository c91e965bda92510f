.. ===========================================================================
.. 17_release.rst : release 1.1 with the memory test
.. ===========================================================================

==========================================
Run 33: release 1.1
==========================================

Run 33 was ``make release`` in the project's own folder at commit
``ba69f9c``. It emptied ``build/``, rebuilt every stage from the RTL to the
GDS and the views, ran ``signoff run signoff/ubr_engine.toml --release`` and
then the project's own checks. It took about 45 minutes. The layout is that
of run 32 (``runs/16_memory_test.rst``), rebuilt from the committed files.

1 Verdict
=========

Sign-off ended with the line below. The lock check passed (2 of 2), the
committed views equalled the rebuilt ones (6 of 6), all eleven planted
faults were caught, and the figures lay within 2% of the record (17 of 17).

::

  SIGNOFF PASS ubr_engine: 32 passed; not applicable: frozen, levels

Every own check that follows sign-off passed: placed design (41 items),
clock report at both corners, slew report, trunk report (163 trunk nets),
current density (least margin 3.7 on the grid and 17.7 on the trunks),
timing models against flat timing (753 figures), scan shift (12 chains,
4,570 flops shifted and flushed), the four-state check on the RTL and the
routed netlist, and the test-input report. Sign-off's figures equal those
of run 32 to the last digit.

2 Figures
=========

The main figures of release 1.1 against release 1.0 are given in the table
below.

.. table:: Release 1.0 (run 28) and release 1.1 (run 33)

   ==========================================  ==============  ==============
   figure                                      run 28          run 33
   ==========================================  ==============  ==============
   setup slack, func, slow / fast              +0.303 / 3.371  +0.929 / 3.754
   hold slack, func, slow / fast               +0.236 / 0.098  +0.219 / 0.075
   setup slack, shift, slow / fast             +5.989 / 6.951  +6.085 / 6.984
   hold slack, shift, slow / fast              +0.123 / 0.067  +0.326 / 0.103
   insertion delay, core_clk, slow / fast      1.469 / 0.617   1.576 / 0.654
   skew, core_clk with macros, slow / fast     0.069 / 0.046   0.083 / 0.078
   macro clock pins                            6               12
   placed cells                                33,948          35,279
   cell area                                   551,325 um2     587,416 um2
   power, workload, typical                    21.48 mW        24.47 mW
   static IR drop, worst rail                  0.052 %         0.047 %
   RTL compare points on random cycles         384 of 13,520   382 of 14,620
   ==========================================  ==============  ==============

Sign-off's note of the RTL check reads ``382 of 14620 compare points rest on
20000 random cycles (u_mac.product_i[0][10], u_mac.product_i[0][11],
u_mac.product_i[0][12] and 379 more)``. The release 1.0 documents gave 381
for run 28, the count of its note's "more" alone, where the whole count was
384.

The worst functional hold path ends at a test port mask pin of
``u_coef_b0_lo`` (``A_BIST_BM[27]``), +0.075 ns at the fast corner. The
worst shift hold path is a scan input of a history flop, +0.103 ns at the
fast corner.

3 Timing models
===============

``make check-models`` compared 753 figures of the three models with flat
timing. The greatest gain of a model over flat timing was +1.7 ps (hold of
``chan_valid`` at the slow corner), within the 5 ps that the check allows,
and every other kind of figure was worse than flat timing. The minimum
period of ``core_clk`` is 6.597 ns in the slow model against 6.591 ns of
flat register-to-register timing, so a chip timing run at 7.52 ns sees no
miss. The greatest pessimism is 0.248 ns, on the setup check of
``core_rst_n`` at the slow corner.

4 Views
=======

The SHA-256 of each view built by run 33 is given below. The first six
are committed in ``views/`` and equal to them.

::

  34d53f983b94107765d6018672f76aa408ae3e827bef25d8170956850f381ec3  ubr_engine.lef
  c1fad015520648a5de500ff499a1480dcab979e89012a8c686a29bceaf53288e  ubr_engine_slow.lib
  dbfb5881b1cba042f68ba49df2a441a501368708ea2dff00e2e34abcea242108  ubr_engine_typical.lib
  5cc4b1e50f0fb1177a229e9549395894e9298007d86a4069a43a60bc37ac8ea5  ubr_engine_fast.lib
  9f3bd4e86716032585353f15f9a9b9a41e563f985aa8ad6d47e6c7376354e597  ubr_engine.sdc
  af4ebe13f0f326e13d815cc2958ba2a5807e356db22056f780b2dec6ae5a26bd  ubr_engine.scan
  df68d3ecd6990275fbed51e9e6170c35f8495a1e9d01afb9543fbe78d9991c11  ubr_engine.v
  7035024411718a9742e698234deae3ac1ef457305f9b630e154c2ed37feb8add  ubr_engine.gds
  e67678a2e50a7e48adbcdb410381d2a912f1d9dd01e060be947d54763c6f3ad7  ubr_engine_slow.spef
  794574d3d539b5b1e9b9639627cac73a78934396e2f34c2600b01615b9a30e85  ubr_engine_typical.spef
  6154b73a3cdbf63d05f4139f2c7983abee954ceada3d0d7a8c5004e3384d6969  ubr_engine_fast.spef

5 Placement of the memory test
==============================

The placer put the 25 flops of each wrapper's test slice along its memory's
pin edge, on average 80 um from it in the north row and 120 to 150 um in
the south row, and the controller's 100 flops in the middle of the logic
band (x 480 to 1,064 um, y 522 to 699 um), between the two rows, since it
feeds all six slices. No placement constraint was set for either.

6 Not run
=========

DRC ran without the kit's extra rules, as sign-off does at a release of
over 10,000 cells, and without the density rules. The power of a memory
test itself was not simulated, because sign-off's power check takes the
workload run. The SRAMs are black boxes in DRC, LVS and the equivalence
proof.
