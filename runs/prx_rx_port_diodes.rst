Antennas behind the partition's inputs
======================================

Sign-off's antenna check and the kit's antenna deck both pass the top of
R47s (S19). The kit's deck counts a gate as protected by any driver on
its net, even one that joins the net only through a higher metal, and
neither the partition's abstract nor the flow's repair sees the gates
behind the partition's inputs. We therefore ran a stricter copy of the
kit's deck on the top's GDS, in which only a diode of more than
0.16 um2 on the net protects a gate (the kit's ``antenna.drc`` with its
driver term set to zero, run by KLayout outside the flow; an antenna
ratio up to 220 against the limit of 200 may stand).

A1: R47s as signed off
----------------------

The strict deck took 19 minutes on one core. It reports nine gates with
cumulative Metal1 to Metal4 ratios of 302 to 1,131, all inside the
partitions, 15 to 35 um from their inner edge, plus four SRAM input
gates at 229 to 270 and one flop at 201.4:

.. code-block:: text

   Ant.b_Metal4  ratio 1131.3  (796.0, 2129.0)  u_rx_a1  hold5449 (cfg_wdata[6])
   Ant.b_Metal4  ratio 1051.6  (791.7, 2129.0)  u_rx_a1  hold5445 (cfg_we)
   Ant.b_Metal4  ratio  760.2  (2519.7, 1288.8) u_rx_b2  cfg_addr, nco_reset hold buffers
   Ant.b_Metal4  ratio  716.4  (787.8, 1290.8)  u_rx_b1  as u_rx_b2
   ...           five more at 302 to 713 on the same ports
   Ant.b_Metal4  ratio  269.5  (1273.9, 339.0)  g_bank[7] u_ram_i macro input
   Ant.b_Metal4  ratio  261.5, 257.6, 228.7      three more SRAM inputs

The gates behind the partitions' inputs are the hold buffers
(``sg13g2_dlygate4sd3_1``) that the partition's flow puts on
``cfg_we``, ``cfg_wdata``, ``cfg_addr`` and ``nco_reset``. The top
places a diode beside every partition input before its global route,
but the side gaps have no rows, so those diodes are legalized away from
the pins, and where the top reaches the diode only over Metal5 the gate
sees its Metal4 wiring without one.

D1: a diode on every partition input
------------------------------------

The partition's global-route stage now puts an ``sg13g2_antennanp`` on
the net of every input port except ``clk`` (41 diodes), inside the core
next to the pin, ahead of the incremental global route and detailed
placement. Whatever the top does, the diode then joins the gates on the
partition's own Metal1 to Metal3.

D1 ran the partition's flow from its tree database (R32's flow, in a
folder of its own, 4 threads; the stages before the tree are unchanged):

.. code-block:: text

                        build (S15)       D1
   ECO stage, setup     +0.259 ns         +0.272 ns
   hold, fast corner    +0.055 ns         +0.059 ns
   antenna after GR     0                 0

Its first sign-off failed ``parasitics`` on 34 port nets ("no or partial
parasitics"): the diodes were named after their ports, brackets included,
and a bracketed instance name did not match between the netlist and the
parasitics. The seven nets without a bus index passed. The diodes are
now named without brackets (``port_diode_cfg_wdata_7``) and D1 was run
again from the same tree database (15 minutes to its views). Its
sign-off (``signoff run`` on a copy of the configuration that names
D1's folder, 4 jobs, 11 minutes) passed every check but ``record``,
which has no row under the copy's name:

.. code-block:: text

   SIGNOFF FAIL prx_rx_d (not signed off): 28 passed; failed: record
   setup_slack_ns=0.8896 hold_slack_ns=0.048017 cell_area_um2=3.8341e+05
   (S15 and S20: 0.92376, 0.046069, 3.8318e+05)

A2: R47s with D1's partition
----------------------------

R47s's top DEF was streamed again with D1's partition GDS (the pins are
unchanged) and the strict deck run on it: the nine partition gates are
gone, and only the four SRAM inputs at 229 to 270 and the flop at 201.4
remain. The SRAM's LEF carries antenna gate areas, so the top's repair
sees those gates; what the strict deck adds there is the driver that
joins the net only at a higher metal.

What is open
------------

- The port diodes are in the flow from the commit of this record, after
  release 1.0. No top has been routed with D1's partition, so the strict
  figure above is from R47s's wiring with D1's partition merged in.
- The four SRAM input gates at 229 to 270 stay; sign-off and the kit's
  deck pass them.
- The strict deck is a probe, not a project check; it is not part of
  ``make signoff``.
