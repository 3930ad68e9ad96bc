Antenna data in the partition's abstract
========================================

Sign-off noted that the partition's LEF carries no ``ANTENNAGATEAREA``,
so neither the top's antenna repair nor sign-off saw the gates behind a
partition pin. That was the cause of the strict-deck findings A1 and A3,
which the port diodes (D1) then removed.

``flow/scripts/rx_abstract.tcl`` now writes, on every signal pin of the
abstract (``clk`` included), ``ANTENNADIFFAREA``, ``ANTENNAMODEL OXIDE1``
and ``ANTENNAGATEAREA``, summed over the cell pins on the pin's net inside
the partition's final database. A cell pin counts its largest entry over
layers, as ``check_antennas`` does. The values come from the cell LEF that
the database writes out, because this OpenROAD's Tcl binding of
``getGateArea`` and ``getDiffArea`` cannot return their lists. A Python
check through the same calls agreed on all 112 pins. The script stops and
leaves no LEF when a signal port has neither gate nor diffusion area, when
a pin or a cell value cannot be read, or when the abstract's pins and the
block's ports disagree. Nine such bad inputs were run, and each stopped it.

A4: W4's partition and tree database
------------------------------------

.. code-block:: text

   antenna data on 112 signal pins, largest gate area 1.4508 um2 (clk), 41 pins with a diode

   inputs           gate 0.1092 to 1.4508 um2   diffusion 2.0154 um2 (the port diode)
   clk              gate 1.4508 um2             diffusion 0
   outputs (70)     gate 0                      diffusion 0.7086 um2

We moved the four partition instances of a copy of W4's tree database onto
the new abstract's master and ran the top's global route stage unchanged
(4 threads, 14 minutes), against W4's own stage on the old abstract:

.. code-block:: text

                                          old abstract (W4)    new abstract
   antenna nets before repair             253                  253
   diodes per pass                        264, 178, 70, 43, 1  the same
   check_antennas after repair            1 net (a top buffer) the same
   partition pins counted as gates, GR    0                    123
   partition pins counted as gates, DR    0                    164 (every input with a gate area)

The checker reads the values: ``u_rx_a1/cfg_we`` shows a Metal3 ratio of
112 against a required 40,308, and a net that a partition output drives
now counts that output's diffusion. Nothing else changed, because every
input already has its port diode. The pin nearest its limit is
``u_rx_a1/clk`` at 24 against 200 on W4's routed wiring, since ``clk`` has
no diode.

Open: on global routes the checker leaves out 41 of the 164 partition
inputs, so the repair at that stage cannot see them (the cause was not
found), and the top keeps its own diodes at the partition edge for that
reason. Whether sign-off reads the new values on a routed top is shown by
W5, the first whole run that builds the top with this abstract.
