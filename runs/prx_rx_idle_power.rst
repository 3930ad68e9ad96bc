Partition idle power at its cause
=================================

Release 1.0 missed the checks document's 15% per level in one partition
(P11: ``u_rx_a2`` at 15.4% of its full load). We split the partition's
power by group and by cell kind on its routed database, changed the RTL
and the partition's tree where the power went, and measured again.

Method
------

Runs P12 to P14 use the power check's own script (``checks/prx_power.tcl``
with the breakdown by cell kind that it now prints) on the partition's
final database and the typical-corner parasitics of its sign-off, with
the same windows, activity sources and corner as P11. They differ from
``make check-power`` in one way: the top is the synthesized netlist of
W4 (commit ``29e6199``) rather than a routed top, because no top has been
routed with the rebuilt partition yet, and the top's own power is not
measured. The replays matched the RTL on every compared beat. Figures are
standard-cell power at the typical corner.

- P12: W4's partition (release 1.0's RTL with the port diodes and the
  budgets of B4, sign-off S26)
- P13: R48, the first rebuild (group gates, held read pointer,
  configuration gate, write data taken with ``cfg_we``, new tree)
- P14: R49, as R48 plus the configuration gate open in reset and the
  samples passed only to the group being written (sign-off S28)

Where the idle power went
-------------------------

P12 put 42% of ``u_rx_a2``'s idle power in the tree ahead of the gates:
116 ``sg13g2_buf_16`` that toggle on every cycle, 93 of them balancing
pads. The free-running registers hung from the same subtrees as the row
gates of the delay line, whose branches arrive later, so the pads could
not go high in the tree and were repeated in front of every early leaf.
The delay line followed, with 1.44 mW in its 512 row flops (their data
pins toggle with every sample, although each row takes one sample in 32)
and 0.70 mW in its read multiplexer, whose pointer moved on every cycle.

.. code-block:: text

   u_rx_a2, mW                        idle                   full load
                                P12    P13    P14      P12     P13     P14
   tree ahead of the gates     2.572  0.455  0.555    2.572   0.455   0.555
   tree behind the gates       0.077  0.096  0.097    9.342   6.365   6.246
   clock gates                 0.087  0.043  0.042    0.119   0.064   0.063
   delay line flops            1.443  1.432  0.507    1.384   1.388   0.494
   delay line logic            0.697  0.039  0.040    0.671   0.620   0.632
   pin registers               0.526  0.452  0.346    0.511   0.436   0.337
   NCO                         0.341  0.317  0.279    0.344   0.325   0.294
   configuration               0.179  0.061  0.109    0.423   0.337   0.379
   root enable                 0.045  0.046  0.045    0.045   0.046   0.047
   gated branch                0.105  0.074  0.063   21.886  21.680  21.745
   total                       6.071  3.014  2.083   37.298  31.716  30.793

Changes
-------

RTL (commit ``29e064e``, design review P1, ``make check-rx-lockstep``):

- A clock gate ahead of each group of eight delay-line rows, so that only
  the group being written sees the clock, and the samples are passed only
  to that group's rows (P14), so the other rows' data pins stay still.
- The read pointer moves only when the branch takes a sample in the next
  cycle (the root enable's next value), so the multiplexer holds between
  pulses.
- The staging and active settings and the arming flag behind one gate,
  opened by a write, the load and reset.

Tree (``flow/scripts/rx_cts.tcl``):

- The free-running registers hang from a subtree of their own below the
  port's buffer, so their balancing delay sits near its top (12 pads in
  R49) instead of in front of every leaf (93 pads before).
- Every tree buffer is cut to the smallest size that drives its net within
  six times its own input capacitance, leaves first. The leaves became
  ``sg13g2_buf_8``, the pads ``sg13g2_buf_2``.
- The pad step is that of ``sg13g2_buf_2`` (0.12 ns), and each balancing
  round is legalized before it is measured (see below).

The tree, from the stage's own report (estimated parasitics) and from
sign-off (extracted):

.. code-block:: text

                                   W4's partition           R49
   tree cells                      612 buf_16               606: 136 buf_16, 371 buf_8,
                                                            14 buf_4, 85 buf_2
   cells ahead of the gates        119 (26 tree, 93 pads)   30 (18 tree, 12 pads)
   slow insertion (tree stage)     1.353 to 1.502 ns        1.403 to 1.546 ns
   fast insertion (tree stage)     0.592 to 0.734 ns        0.620 to 0.752 ns
   skew slow / fast (tree stage)   0.148 / 0.142 ns         0.143 / 0.132 ns
   mean latency slow / fast (S.)   1.418 / 0.605 ns         1.473 / 0.625 ns
   skew (sign-off's figure)        0.159 ns                 0.265 ns
   clock power (sign-off's own)    3.544 mW                 1.232 mW

Clock network power (tree and gates, P12 and P14, ``u_rx_a2``): 2.74 mW
idle and 12.03 mW at full load before, 0.69 mW and 6.86 mW after.

Results
-------

.. code-block:: text

              idle mW                 full mW                 idle / full
              P12    P13    P14       P12     P13     P14     P12    P14
   u_rx_a1    5.931  2.886  2.058     38.499  32.914  31.989  15.4%  6.4%
   u_rx_b1    5.984  2.932  2.065     38.077  32.505  31.578  15.7%  6.5%
   u_rx_a2    6.071  3.014  2.083     37.298  31.716  30.793  16.3%  6.8%
   u_rx_b2    5.871  2.810  2.017     38.231  32.654  31.743  15.4%  6.4%

The four partitions' idle power fell from 23.86 mW to 8.22 mW, and their
full-load power from 152.1 mW to 126.1 mW, so the ratio fell with the
idle power and not through a higher full load.

Sign-off of R49 (S28, ``--record``): SIGNOFF PASS, 28 passed, setup
+0.670 ns, hold +0.053 ns, 20,309 synthesized cells.

What failed on the way
----------------------

- R49's tree stage stopped twice on its 0.25 ns skew check (0.294 ns). The
  eight ``cfg_wdata_in`` flops behind their own inferred gate arrived at
  1.703 ns: their branch needed eleven pads, each 0.12 ns rather than the
  step of 0.09 ns that the stage then assumed for ``sg13g2_buf_16``, and a
  chain of pads starts on one spot, so its wires only appear once it is
  legalized. The step and a legalization in every round fixed the stage.
- After routing, those eight flops were still 0.13 ns later than the rest
  (sign-off's skew 0.265 ns, against our target of 0.25 ns; the next
  latest register is at 1.568 ns and the earliest at 1.336 ns). The
  enable on ``cfg_wdata`` saved eight clock pins only, so it was dropped
  again (commit ``00a0bae``), which puts those flops back on the free
  subtree. That partition has not been signed off on its own; the whole
  run W5 builds it.

Not run: the power check with a routed top (P11's method exactly), the
top with the rebuilt partition, and flat timing through both levels.
W5 runs them.

.. image:: pictures/prx_rx_r49_layout.png
   :width: 400

R49's layout, with the clock gates in red: the delay line's group and
row gates at the upper left, the root gate and its neighbours at the
right edge by the clock pin.
