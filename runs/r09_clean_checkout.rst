.. =====================================================================
.. r09_clean_checkout.rst  make signoff from a clean checkout
.. =====================================================================

======================================
R09 Sign-off from a clean checkout
======================================

R09 repeats the sign-off of R08 as the target table requires it: one
``make signoff`` in a fresh clone of commit fbeaa11, with nothing built
in the checkout but the link of ``build/`` to the build cache. The
cache held R08's stages, and every stage hash matched the clone's
content, so ``make`` rebuilt no layout stage and started at the views.
The layout is therefore R08's, built stage by stage by ``make`` from
the same committed files.

1 Run
=====

::

   git clone <repository> main && cd main && git checkout fbeaa11
   ln -s /var/cache/wmp-build build
   NUM_CORES=8 make signoff

The run took 35 minutes at 8 threads: about 4 minutes for the views
and the feed points, 14 for the sign-off command and 17 for the own
checks. ``r09_signoff_excerpt.txt`` holds its check lines.

2 Results
=========

``make views`` wrote the LEF and both Liberty models byte for byte equal
to the committed ones, and the sign-off command's ``rebuilt`` check
passed. ``make bumps`` wrote ``signoff/wmp_bumps.toml`` unchanged. The
sign-off command ended SIGNOFF PASS with 30 checks passed, one more than
R08, because ``record`` now compares the 19 figures with
``runs/signoff.csv`` and found them equal. Every own check passed, and
the target ended with "make signoff: every step passed".

.. table:: Figures of R09 against R08

   ================================  ================  ================
   Figure                            R08               R09
   ================================  ================  ================
   Verdict                           SIGNOFF PASS, 29  SIGNOFF PASS, 30
   Setup slack, SS                   +24.4 ps          +24.4 ps
   Hold slack, FF                    +3.7 ps           +3.7 ps
   Static drop, VSS and VDD          0.68%, 0.65%      0.68%, 0.65%
   Clock-pin slew, TT                37.3 ps           37.3 ps
   Filter and setup latency          46, at most 66    46, at most 66
   Fanout over 24                    0                 0
   SLVT share                        24.5%             24.5%
   netsim-reset, netsim-scan         pass              pass
   ================================  ================  ================

3 Port skew of ``ring_clk``
===========================

R08 left the cause of the 83 ps port skew untraced. The sign-off item
names the register:

.. code-block:: text

   port_skew/func/SS/ring_clk  0.083028 ns (at most 0.5), u_ring/in_data[3]$_DFF_P_/CLK at 0.2585, mean 0.1755

``in_data[3]`` stands near the ``ring_in`` pins on the west edge and is
one of two loads of ``ring_clk_sinkbuf_3``, a sink buffer that the clock
tree script adds for registers more than 30 um from their leaf buffer.
The other west-edge input registers hang on ``ring_clk_sinkbuf_1`` and
``ring_clk_sinkbuf_2``. The added buffer stage puts them about 85 ps
after the mean. The port skew limit of ``ring_clk`` is 500 ps, so
nothing was changed.

4 Not covered
=============

The run rebuilt the views and ran every check, but took the layout
stages from the build cache. A ``make gds`` from an empty build folder
takes about three hours and was not repeated. R08 built the same stages
with the same commands and settings at 8 threads, and the flow gave the
same clock tree and global route to the last figure when its routing
pass was repeated in R08.
