Runs
====

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, 8.70 ns; hold is the worse of slow and fast. Overflow counts
global-route tiles with overflow. Function runs are ``signoff run`` with
``--only``. The sign-off run names S21 and S22 are not used, since they
name S-parameters.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - R1
     - prx_rx, DELAY_DEPTH 64
     - detailed placement
     - +0.677 ns
     - 0
     - +0.088 ns
     - not run
     - not run
     - 350,225 um2 synthesized
     - prx_rx_trial_synthesis.rst
   * - R2
     - prx_rx, DELAY_DEPTH 32
     - detailed placement
     - +0.532 ns
     - 0
     - +0.091 ns
     - not run
     - not run
     - 359,627 um2 placed
     - prx_rx_trial_synthesis.rst
   * - R3
     - prx_top
     - detailed placement, global route
     - +0.107 ns
     - 0
     - -0.676 ns (no tree)
     - 9,928 tiles
     - not run
     - 672,170 um2 cells
     - prx_top_place_1.rst
   * - R4
     - prx_rx
     - GDS, ECO, full sign-off (SIGNOFF OPEN)
     - +1.443 ns
     - 0
     - +0.051 ns
     - 0
     - 0 (router and KLayout deck)
     - 68.5% utilization
     - prx_rx_first_pass.rst
   * - R5
     - prx_rx, inferred clock gates
     - GDS, ECO, full sign-off (SIGNOFF FAIL, clock fanout 16)
     - +0.917 ns
     - 0
     - +0.023 ns
     - 0
     - 0
     - 779.52 um outline, 18,890 logic cells
     - idle_power_estimate.rst
   * - R6
     - prx_top, regions kept, crossbar in channels
     - global route
     - -1.503 ns
     - -203.1 ns
     - not run
     - 10,000+ tiles (gaps 711 and 787)
     - not run
     - same floorplan as R3
     - prx_top_congestion.rst
   * - R7
     - prx_top, R6 and readback select in engine band
     - global route
     - -3.829 ns
     - -418.7 ns
     - not run
     - 10,000+ tiles (gaps 77 and 262, column)
     - not run
     - same floorplan as R3
     - prx_top_congestion.rst
   * - R8
     - prx_top, setup repair without buffering
     - stopped in global route
     - -17.938 ns
     - -5,415 ns
     - not run
     - not reached
     - not run
     - same floorplan as R3
     - prx_top_congestion.rst
   * - R9
     - prx_rx, clock fanout split
     - GDS, ECO, full sign-off (SIGNOFF PASS)
     - +0.871 ns
     - 0
     - +0.027 ns
     - 0
     - 0 (router and KLayout deck)
     - 69.8% utilization
     - prx_rx_signoff.rst

   * - R10
     - prx_top, side gaps without rows, control in a 55% band (A)
     - global route, 3 iterations
     - +0.031 ns
     - 0
     - not run
     - total 57,060 (column 9,950 tiles, gaps 37 and 13)
     - not run
     - 3,298.36 um die
     - prx_top_side_gaps.rst
   * - R11
     - prx_top, A with regions kept (B)
     - global placement (GPL-0307)
     - not reached
     - not reached
     - not run
     - not reached
     - not run
     - as R10
     - prx_top_side_gaps.rst
   * - R12
     - prx_top, A with a 45% band (C)
     - global route, 30 iterations
     - +0.097 ns
     - 0
     - not run
     - total 3,083
     - not run
     - as R10
     - prx_top_side_gaps.rst
   * - R13
     - prx_top, C with regions kept (D)
     - stopped in setup repair
     - -47.643 ns before repair
     - -33,172 ns
     - not run
     - not reached
     - not run
     - as R10
     - prx_top_side_gaps.rst
   * - R14
     - prx_top, C with all control in the band, result and register pins between partitions (E)
     - global route, 10 iterations
     - +0.033 ns
     - 0
     - not run
     - total 2,259 (gaps 163 and 169 tiles)
     - not run
     - 672,355 um2 cells
     - prx_top_side_gaps.rst

   * - R15
     - prx_top, E with strayed cells put back into their regions (F)
     - global route, 10 iterations
     - -0.370 ns
     - -0.370 ns
     - not run
     - total 3,372
     - not run
     - as R14
     - prx_top_side_gaps.rst

   * - R16
     - prx_top, placement E, tree, routing, fill, ECO stage (no round), GDS
     - GDS, sign-off (S1)
     - -2.547 ns (flow, nominal RC); -3.514 ns (sign-off)
     - -100.4 ns (flow)
     - -0.044 ns (sign-off, fast)
     - total 1,494 after 15 iterations
     - 2,467 (router), 174 (kit deck)
     - 3,298.36 um die, 31,632 logic cells
     - prx_top_first_route.rst
   * - R17
     - prx_top, R16 tree database with Metal2/Metal4 blocked over the SRAMs
     - global route only
     - not read
     - not read
     - not read
     - total 1,661; 26 nets over banks 3 and 4
     - not run
     - as R16
     - prx_top_routing_cause.rst
   * - R18
     - prx_top, blockages in the floorplan
     - global route
     - +0.049 ns placed
     - 0
     - not read
     - 2,241 check route, 2,014 global route
     - not run
     - as R16
     - prx_top_routing_cause.rst
   * - R19
     - prx_top, read multiplexers moved to the band's edges
     - placement check route
     - not read
     - not read
     - not read
     - 9,568
     - not run
     - as R18
     - prx_top_routing_cause.rst
   * - R20
     - prx_top, 40 um centre gap, result and register pins on the south edge
     - placement check route
     - +0.074 ns placed
     - 0
     - not read
     - 6,923
     - not run
     - 3,298.36 um die
     - prx_top_routing_cause.rst
   * - R21
     - prx_top, crossbar fences through placement
     - placement check route
     - -9.211 ns placed
     - -2,160 ns
     - not read
     - 199,241
     - not run
     - as R20
     - prx_top_routing_cause.rst
   * - R22 to R25
     - prx_top, gap repeaters (R22 with a control fence)
     - placement check route
     - -5.873 to -0.926 ns placed
     - not read
     - not read
     - 7,285 to 8,348; R24 stopped (DPL-0017)
     - not run
     - as R20
     - prx_top_routing_cause.rst
   * - R26
     - prx_rx, own clock tree, moved budgets
     - GDS, sign-off (S4, S5)
     - +0.809 ns (sign-off)
     - 0
     - +0.055 ns (sign-off)
     - 0
     - 0
     - 382,720 um2 cells
     - prx_rx_clock_tree.rst
   * - R27, R28
     - prx_top, layer and region adjustment tests
     - placement check route
     - not read
     - not read
     - not read
     - void
     - not run
     - as R20
     - prx_top_routing_cause.rst
   * - R29
     - prx_top, 120 um centre gap, 92 um side gaps
     - placement check route
     - +0.100 ns placed
     - 0
     - not read
     - 5,927
     - not run
     - 3,298.36 um die, 52.5% placed
     - prx_top_routing_cause.rst
   * - R30
     - prx_top, no centre gap, 152 um side gaps
     - placement check route
     - +0.093 ns placed
     - 0
     - not read
     - 6,165
     - not run
     - as R20
     - prx_top_routing_cause.rst
   * - R31
     - prx_top, floorplan of R29, partition of R26, designed tree
     - global route (stopped in hold repair)
     - +0.070 ns (tree); -6.467 ns (global route, before repair)
     - 0 (tree)
     - +0.018 ns (tree); -3.861 ns (global route)
     - 6,004 check route, 10,080 global route
     - not run
     - 3,298.36 um die
     - prx_top_routing_cause.rst
   * - R32
     - prx_rx, balancing buffers behind the clock gates
     - GDS, sign-off (S6)
     - +0.924 ns (sign-off)
     - 0
     - +0.046 ns (sign-off)
     - 0
     - 0
     - 383,180 um2 cells
     - prx_rx_clock_tree.rst
   * - R33
     - prx_top, R31's tree database, 15 global-route iterations
     - global route only
     - not read
     - not read
     - not read
     - total 5,630 (30 iterations in R31 gave 10,080)
     - not run
     - as R31
     - prx_top_routing_cause.rst
   * - R34a
     - prx_top, R31's netlist, regions kept, gap crossings (978 nets, 2,516 buffers), old layer adjustments
     - placement, check route
     - -0.377 ns (placement)
     - -10.308 ns
     - -0.695 ns (placement)
     - 6,654 check route; 0 nets without a route in their box
     - not run
     - as R31
     - prx_top_gap_crossings.rst
   * - GA to GC
     - prx_top, global route of R34a's placement: as R34a; no region adjustments; and Metal2 0.3, Metal4 0.1
     - global route only
     - not read
     - not read
     - not read
     - 6,654; 2,525; 331
     - not run
     - as R31
     - prx_top_gap_crossings.rst
   * - R34b
     - prx_top, R34a with GC's adjustments and spread buffers
     - placement, check route
     - -0.346 ns (placement)
     - -8.275 ns
     - -0.695 ns (placement)
     - 115 check route; 12 nets without a route in their box
     - not run
     - as R31
     - prx_top_gap_crossings.rst
   * - R35
     - prx_top, gap crossings through the whole flow, partition of R32 (``make top-gds``)
     - GDS, sign-off (S8)
     - -1.602 ns (sign-off); -0.891 ns (global route)
     - -127.5 ns (240 endpoints)
     - -0.016 ns (sign-off, fast)
     - 238 check route; 23 global route, congestion left after repair (not counted)
     - 0 router violations (main pass)
     - 3,298.36 um die
     - prx_top_gap_crossings.rst
   * - E1 to E10
     - prx_top experiments on R35's flow, one setting each: speed synthesis (E1), antenna rounds on R35's routed database (E3, E3b), antenna repair on global routes (E6), timing-driven placement (E4), trunk splits and repeaters (E5, E9, E10)
     - placement or routing pass
     - -0.158 ns (E1, placement, ideal clocks)
     - not read
     - not read
     - not read
     - 0 router violations after each antenna round (E3, E3b)
     - as R31
     - prx_top_closure.rst
   * - R36
     - prx_top, speed synthesis, chain removal after the tree, placement margin 0.3 ns, NWell row cut (``41d4efe``)
     - tree (stopped for R37)
     - -0.059 ns (placement, ideal clocks); +0.047 ns (tree)
     - -0.059 ns (placement)
     - +0.084 ns (tree)
     - not run
     - not run
     - as R31
     - prx_top_closure.rst
   * - R37
     - prx_top, R36 with the trunk fanout split (``8f777d4``); route resumed after its main pass (``d0c82a2``)
     - GDS, sign-off (S12)
     - -0.863 ns (sign-off); -0.631 ns (global route); -0.369 ns (final, flow extraction)
     - -56.15 ns (141 endpoints)
     - met (sign-off); +0.039 ns (flat, fast)
     - 66 global route after 15 iterations
     - 0 router violations (main pass, 8 iterations; four antenna rounds); deck: no violation
     - as R31
     - prx_top_closure.rst
   * - R38
     - prx_top, R37 with trunk repeaters at 1,400 um (``8358da2``)
     - detailed route (stopped)
     - -0.618 ns (global route)
     - -8.772 ns (global route)
     - +0.091 ns (global route)
     - 107 global route
     - not read
     - as R31
     - prx_top_closure.rst
   * - R39
     - prx_top, repeaters in their head's gap at 1,200 um (``cb52518`` to ``5c1b02b``)
     - global route (stopped)
     - -0.721 ns (global route)
     - not read
     - -0.652 ns (global route, after repair)
     - 56 global route
     - not run
     - as R31
     - prx_top_closure.rst

   * - R40
     - prx_top, first engine retiming (slot pick, exponent sum, multiplicand swap, adder with 5-bit counts in its stage)
     - global route (stopped)
     - -0.652 ns (placement); -0.598 ns (tree)
     - not read
     - not read
     - not reached
     - not run
     - not read
     - prx_top_engine_retiming.rst
   * - R41
     - prx_top, R40 with the adder taking its own operands and registered 5-bit shift counts
     - global route
     - -1.036 ns before, -0.842 ns after repair (global route)
     - not read
     - +0.069 ns (global route)
     - 62 global route
     - not run
     - not read
     - prx_top_engine_retiming.rst
   * - R42
     - prx_top, R41 with a carry-save first multiplier stage, multiplicand swap taken out
     - global route
     - -0.603 ns before, -0.499 ns after repair (global route)
     - not read
     - +0.045 ns (global route)
     - 86 global route
     - not run
     - not read
     - prx_top_engine_retiming.rst
   * - R43
     - prx_top, R42 with the carry-select add/sub, rebuffer runs removed from eight (``47655aa``)
     - detailed route (stopped in its second antenna round)
     - -0.336 ns before, -0.054 ns after repair (global route, report -0.096 ns); -0.827 ns before and -0.373 ns after the ECO round on its main pass (E17)
     - -0.357 ns (global route)
     - +0.100 ns (global route); +0.074 ns (E17)
     - 87 global route
     - 0 router violations (main pass); 205 antenna nets, 63 after the first round
     - not read
     - prx_top_engine_retiming.rst
   * - R44
     - prx_top, R43 with the converted word registered early and a leading-sign count per normalizer source (``9b87570``)
     - detailed route (stopped in its first antenna round)
     - -0.557 ns before, +0.033 ns after repair (global route); -0.682 ns before and -0.387 ns after the ECO round on its main pass (E18)
     - 0 (global route)
     - +0.001 ns (global route); +0.066 ns (E18)
     - 70 global route
     - 0 router violations (main pass); 207 antenna nets
     - not read
     - prx_top_engine_retiming.rst
   * - R45
     - prx_top, R44 with one-hot operand port selects (``f7ad2f8``)
     - GDS (main routing pass from E20, route stage resumed without antenna rounds, ECO stage, four antenna rounds; ``8b8dcbf``)
     - -0.496 ns before, +0.052 ns after repair (global route, report +0.057 ns); -1.153 ns on the main pass, -0.353 ns after the ECO round, -0.470 ns after the antenna rounds (S14)
     - -8.554 ns (S14)
     - +0.068 ns (S14)
     - 81 global route
     - 0 router violations; antenna nets 242, 68, 42, 27, 12 over four rounds; kit deck clean (S14)
     - not read
     - prx_top_engine_retiming.rst
   * - R46
     - prx_top, R45's synthesis and floorplan with every stage's estimates corner scaled and a 0.6 ns data slew target in design repair (``76d2e4f``)
     - ECO stage (placement to ECO in the flow at 4 threads, route stages at 10); antenna rounds 239, 58, 23 nets (70 and 58 minutes), the third stopped in its 11th routing iteration (125 router violations, about 5 minutes an iteration); no final layout
     - -0.020 ns after repair (global route, scaled); -0.318 ns on the main pass, -0.057 ns after the ECO round (2 of 13,105 endpoints, -0.108 ns; S16)
     - -0.108 ns (S16)
     - +0.072 ns (S16)
     - 204 global route
     - 1 router violation after the main pass's 20 iterations and after the ECO's pass (a Metal2 and Metal3 short of ``u_engine/u_program/net13231`` with VDD at (1589.7, 1379.6) um); 239 antenna nets
     - not read
     - prx_top_engine_retiming.rst

   * - R47
     - prx_top, R46's synthesis, floorplan, placement and tree through the flow of ``e604dc5`` to ``b412ddc``: antenna jumpers and diodes on the global routes, a late clock for the adder's shift counts in the ECO round, diode nets repaired like any other
     - final layout and GDS (global route at 4 threads, route stages at 12); main pass 66 minutes, ECO round 40 minutes (run twice, see the record), six antenna rounds 52 minutes; the slew rounds came after its final (R47s)
     - -0.046 ns after repair (global route, scaled); -0.236 ns on the main pass, +0.000 ns after the ECO round; +0.0001 ns in sign-off S17
     - 0 (S17)
     - +0.073 ns (S17)
     - 204 global route
     - 21 router violations after the main pass, 0 after the ECO's pass and after each antenna round; antenna nets 274 estimated before repair and 2 after it on the global routes, 60 on the main pass, 0 after six rounds; kit deck clean (S17)
     - 942,060 um2 cells (S17)
     - prx_top_engine_retiming.rst
   * - R47s
     - R47's final database through the antenna stage's new slew rounds (``top-eco-antenna-resume``, 8 threads), in a build folder of its own, twice: first with design repair alone (``f63ad74``), then with a buffer beside a macro input over its limit from the first round (``44d449d``)
     - final layout and GDS
     - +0.0008 ns after the first (S18)
     - 0 (S18)
     - +0.073 ns (S18)
     - not run
     - 0 router violations after each round; 0 antenna nets
     - not read
     - prx_top_engine_retiming.rst
   * - R48
     - prx_rx, the partition's clock-gating change (group gates, held read pointer, configuration gate, write data taken with ``cfg_we``) and the tree rebuilt for power (free-running subtree, buffers cut to their load), 4 threads, in a build folder of its own
     - views and GDS
     - +0.114 ns (ECO stage); +0.648 ns in sign-off S27
     - 0
     - +0.062 ns (S27)
     - not read
     - 0 (S27)
     - 373,430 um2 cells (S27)
     - prx_rx_idle_power.rst
   * - R49
     - prx_rx, R48 with the configuration gate open in reset and the samples passed only to the group being written (``29e064e``), 4 threads; the tree stage stopped twice on skew before its pad step and per-round legalization were fixed
     - views and GDS
     - +0.670 ns (S28)
     - 0
     - +0.053 ns (S28)
     - not read
     - 0 (S28)
     - 373,240 um2 cells (S28)
     - prx_rx_idle_power.rst
   * - R50
     - prx_rx in the whole run W5 (``00a0bae``: R49 with the configuration write data taken every cycle again), 4 threads
     - views and GDS
     - +0.419 ns (S29)
     - 0
     - +0.084 ns (S29)
     - not read
     - 0 (S29)
     - 373,451 um2 cells (S29)
     - whole_run_w5.rst
   * - R51
     - prx_top in the whole run W5, on R50's views and abstract with antenna data, 4 threads with routing at 12
     - final layout and GDS (155 minutes)
     - -0.175 ns after repair (global route); -0.392 ns before the ECO round, +0.059 ns after it; +0.0528 ns in sign-off S30
     - 0 (S30)
     - +0.084 ns (S30)
     - 184 global route (Metal5 127, Metal3 37, Metal4 16, Metal2 4)
     - 6 router violations after the main pass, 0 after the ECO round; antenna rounds 62, 5, 3, 1 nets; DRC clean (S30)
     - 940,541 um2 cells (S30)
     - whole_run_w5.rst
   * - R52
     - prx_top on W6's partition views, with one strobe register per partition (``prx_strobe_stage``), 4 threads, to global route
     - global route
     - -0.814 ns after repair (global route); +0.046 ns at the tree stage
     - -27.377 ns (global route)
     - +0.098 ns (global route)
     - 265 global route
     - not run
     - not read
     - prx_top_budget_causes.rst
   * - R53
     - R52 with a strong buffer at each partition read-data pin, to the tree stage
     - tree
     - +0.046 ns (tree)
     - 0 (tree)
     - +0.089 ns (tree)
     - not run
     - not run
     - not read
     - prx_top_budget_causes.rst

.. list-table:: Function runs
   :header-rows: 1

   * - run
     - checks
     - result
   * - F1
     - lock, design, bench (ten runs)
     - PASS; 4.0 updates per cycle, 69.03 correction cycles per position
   * - M1
     - mutants
     - PASS; 26 of 30, 14 of 20 in control logic
   * - C1
     - coverage
     - PASS; 98.98% of lines, 97.97% of branches
   * - M2
     - lock, design, bench (eleven runs), mutants
     - PASS; 27 of 30, 16 of 20 in control logic
   * - M3
     - prx_rx: bench, mutants
     - PASS; three survivors (doc/verification.rst)
   * - P1
     - idle power estimate, partition of R2
     - FAIL; idle 20.0% of full load
   * - P2
     - idle power estimate, partition of R5
     - FAIL; idle 15.9% of full load
   * - P3
     - idle power estimate, partition of R5, top of R14
     - FAIL; idle 16.0% of full load
   * - S1
     - prx_top, every check, on R16
     - SIGNOFF FAIL; see prx_top_first_route.rst
   * - S2
     - prx_top: equiv, crossings, with [[inserted]] and [[crossing]] entries
     - both pass once their pending rows are gone
   * - S3
     - prx_top: rtl, with [[inserted]]
     - see prx_top_first_route.rst
   * - S4
     - prx_rx, every check, on R26
     - SIGNOFF FAIL on record only (figures moved from R9's row)
   * - S5
     - prx_rx, every check with --record, on R26
     - SIGNOFF PASS; row of runs/signoff.csv rewritten
   * - X1
     - make check-flat on R16 and R9
     - FAIL; setup -3.617 ns slow, hold -0.044 ns fast, clk insertion 5.780 ns, skew 1.159 ns
   * - X2
     - make check-topmetal2, check-scan on R16
     - PASS; 86 wide TopMetal2 lines, no spacing miss; 24 chains shift
   * - X3
     - make check-flat with the R26 partition beside the R16 top (strobes added)
     - FAIL; setup -2.796 ns, hold -0.175 ns slow and -0.061 ns fast, insertion 5.346 ns, skew 1.439 ns; strobes pass (setup +2.317 ns, hold +0.763 ns)
   * - S6
     - prx_rx, every check, on R32
     - SIGNOFF PASS, record within 2% of S5's row
   * - P4
     - idle power on routed databases: partition of R26, top of R16
     - FAIL; idle 16.6% of full load (partitions 15.0%, top 23.7%)
   * - X4
     - latency and strobe monitor on RTL (harness with strobes)
     - PASS; accumulate 4, read 3 cycles; 139 rx_wake, 139 gate_start, 70 nco_reset at all four partitions together
   * - P5
     - idle power on routed databases: partition of R32, top of R16
     - FAIL; idle 16.5% (partitions 14.5 to 15.4%, top 23.7%); trees ahead of the gates 2.25 mW per partition and 6.55 mW in the top
   * - S7
     - prx_top, every check, on R35 before the port-net fix (stopped during the DRC deck)
     - FAIL; 82 output ports driven twice in the written netlist (structure, equiv, rtl, gatesim, power, ir); routing, clocks pass
   * - S8
     - prx_top, every check, on R35 with the port nets named after their ports
     - SIGNOFF FAIL on slack, electrical, antenna and stale pending rows; structure, equiv, rtl, gatesim, power, ir, routing, clocks and LVS pass
   * - S9
     - prx_top, crossings, on R35 without the shift-mode entry
     - PASS
   * - P6
     - idle power on routed databases: partition of R32, top of R35 (make check-power)
     - FAIL; idle 15.3% (partitions 14.5 to 15.4%, top 17.1%); top tree ahead of the gates 5.29 mW
   * - X5
     - make check-flat on R35 (S8) and R32 (S6)
     - FAIL on setup -1.602 ns slow func, -0.059 ns slow shift, hold -0.016 ns fast; clk insertion 4.081 ns slow (1.783 fast), skew 0.563 ns (0.256), clock-pin slew 0.091 ns, strobes PASS
   * - S12
     - prx_top, every check, on R37
     - SIGNOFF FAIL: 26 passed (LVS, equiv, routing, clocks, IR, hold among them); slack -0.863 ns, 5 antenna nets, 3 slew and 1 capacitance pins open; drc failed only on its stale pending row (no deck violation); record open
   * - X6
     - make check-flat on R37 (S12) and R32 (S6)
     - FAIL on setup -0.863 ns slow func; shift, hold (+0.071 ns slow, +0.039 ns fast), clk insertion 4.023 ns slow (1.757 fast), skew 0.406 ns (0.183), clock-pin slew 0.088 ns and strobes PASS
   * - H1
     - make handoff from R37 (S12) and R32 (S6)
     - PASS; 23 views with checksums matching the sign-off runs; the four stand-alone SDCs read back in OpenSTA without a warning
   * - B1
     - make check-budgets on the hand-off of H1
     - FAIL; slow func: wave 6.426 ns against 4.0 ns, lane 4.966 ns against 4.3 ns, scan_in 5.801 ns against 5.55 ns; fast: lane 4.353 ns; strobes, configuration, reset met
   * - P7
     - idle power on routed databases: partition of R32, top of R37 (make check-power)
     - FAIL; the check's gate-level replay of R37's netlists gave X in the result data from the first beat (16 of 16 beats wrong), so no figure; the cause was not found
   * - E11
     - ECO timing round on R37's final database with sign-off's corner parasitics, then one antenna round
     - setup -0.863 to -0.567 ns after routing, hold +0.062 ns, 0 slew and capacitance pins, antenna 7 to 0 nets; 28 minutes at 8 threads
   * - E12
     - E11 with corner-scaled estimates for the nets the round changes
     - setup -0.571 ns after routing (estimate -0.451 ns), hold +0.062 ns
   * - E13
     - a second ECO round on E11's database
     - stopped on RSZ-0074 (a global route to 2 of 3 pin positions of a net made by the first round)
   * - E14
     - E12 with the four tree delay buffers of the micro-op registers removed
     - setup -0.402 ns, hold -0.073 ns fast (paths from the micro-op registers)
   * - E15
     - E12 with the two tree delay buffers nearest the micro-op gate removed and hold repaired to 0.1 ns
     - setup -0.400 ns, hold +0.060 ns, 0 slew and capacitance pins after routing (stopped in its antenna round)
   * - P8
     - idle power on routed databases with the fixed replay: partition of R32, top of R37 (checks/check_power.sh)
     - FAIL on u_rx_a2 15.4% against 15% per partition; design 14.2%, top 12.1%, partitions 14.5 to 15.4%; replays pass
   * - W2
     - make signoff in a clean clone of 7362a8b, resumed from the ECO stage with make top-signoff checks check-scan after 8cfca35 and 43177cb
     - partition SIGNOFF PASS (setup +0.924 ns, hold +0.046 ns, as S6); top identical to R37 through its main routing pass; ECO setup -0.398 ns, hold +0.058 ns, 0 slew, capacitance and antenna misses; top SIGNOFF FAIL on setup (S13); latency, four-state, TopMetal2, top floorplan and scan shift PASS; power (P9), flat timing (X7) and budgets (B2) FAIL
   * - S13
     - prx_top, every check, on W2's top (make top-signoff in the clean clone)
     - SIGNOFF FAIL: 26 passed (LVS, DRC deck, equiv, routing, IR, hold, clocks among them); setup -0.398 ns (78 endpoints) open; antenna and electrical failed only on their pending rows (no violation left); record open
   * - P9
     - idle power in the whole run W2 (make check-power on its partition and top)
     - FAIL on u_rx_a2 15.4% against 15% per partition; design 14.2% (199.260 mW full, 28.274 mW idle), top 12.1%; replays pass
   * - X7
     - make check-flat in the whole run W2 (S13 and the clone's partition sign-off)
     - FAIL on setup -0.398 ns slow func; shift, hold (+0.148 ns slow, +0.054 ns fast), clk insertion 4.024 ns slow (1.748 fast), skew 0.401 ns (0.173), clock-pin slew 0.088 ns and strobes PASS
   * - B2
     - make check-budgets in the whole run W2 (its hand-off views)
     - FAIL; slow func: wave 6.202 ns against 4.0 ns, lane 4.958 ns against 4.3 ns, scan_in 5.794 ns against 5.55 ns, lane minimum -0.074 ns; fast: lane 4.352 ns, lane minimum -0.019 ns; strobes, configuration, reset, scan_out met
   * - E16
     - trials for R40 to R43: R40's netlist placed at densities 0.7 and 0.8; the adder synthesized alone in three sum forms (Yosys and ABC, no wires)
     - densities no better (-0.616, -0.691 ns after placement); slack 1.185 ns (mux of add and subtract), 2.333 ns (inverted operand and carry in), 3.313 ns (the same in carry-select form)
   * - E17
     - ECO stage's timing round (top_eco.tcl) on R43's main routing pass, in a folder of its own
     - setup -0.827 ns before, -0.373 ns after the round (normalizer input path); hold +0.074 ns; 1 slew pin
   * - E18
     - the same on R44's main routing pass
     - setup -0.682 ns before, -0.387 ns after the round (Q exponent into the adder's shift counts); hold +0.066 ns; 0 slew and capacitance pins
   * - E19
     - antenna repair on R44's global routes (repair_antennas, 2 threads)
     - 203 nets, 94 jumpers, 300 diodes, not ended after 22 minutes; stopped
   * - E20
     - R45's global routes through the route stage's main pass (no antenna rounds, 14 threads), then the ECO round
     - main pass 39 minutes, 0 router violations, 242 antenna nets; setup -1.153 ns before the round, hold +0.052 ns, 21 slew pins; the round did not run (the trial's environment still named the removed uop_p_sel register as the early clock)
   * - S14
     - prx_top, every check, on R45's GDS (signoff run, 6 jobs)
     - SIGNOFF FAIL: 26 passed (DRC, LVS, routing, IR, clocks, bench, equiv, rtl, mutants among them); setup -0.470 ns (54 of 13,105 endpoints, -8.554 ns), engine only; antenna 12 nets (11 gap trunks); slew 2 pins at 2.649 ns against 2.507 ns (a trunk load buffer and its diode); levels (the partition's sign-off predates the engine's RTL changes); record open
   * - S15
     - prx_rx, every check, on the partition's layout in the build (R32's flow; its setup and hold equal S6's) again (signoff run, 4 jobs), since the top's S14 found its sign-off older than the engine's RTL changes
     - SIGNOFF PASS: 29 passed; setup +0.924 ns, hold +0.046 ns (as S6)
   * - S16
     - prx_top, slack, electrical, antenna and clocks only (``--only``, 4 jobs), on R46's ECO database written as final with no antenna round
     - slack open: setup -0.057 ns (``u_normalizer/held_exp[7]`` to ``u_adder/b_shift[3]``; 2 of 13,105 endpoints, -0.108 ns in all), hold +0.072 ns; clocks PASS; antenna FAIL 239 nets (no round yet); electrical FAIL on one SRAM address pin, 0.730 ns against 0.595 ns; the other checks not run
   * - E21
     - R45's power-grid database through placement, tree and global route with every stage's estimates scaled as sign-off scales the extracted capacitance (1.12 slow, 0.88 fast), 2 threads
     - setup -0.021 ns after the tree, +0.016 ns after global-route repair (scaled estimate; R45 read -0.356 ns on the same scaling), hold +0.076 ns
   * - E22
     - E21 with design repair to 0.6 ns of data slew in the placement, tree and global-route stages
     - setup -0.011 ns after the tree, -0.020 ns after global-route repair, hold +0.084 ns; 6,384 buffers from design repair after placement (R45: 5,279)
   * - E23
     - R46's tree database through global route with a diode beside every standard-cell input on a gap trunk (1,649 diodes) and only the diodes legalized (the other cells locked), 4 threads; the flow change is kept in the trial's folder, not committed
     - global-route antenna estimate 118 nets (R46: 274); but setup -0.240 ns after repair (R46: -0.020 ns), the waves class from +0.469 to -0.240 ns, overflow 401 (R46: 204), hold +0.020 ns; the diodes were legalized up to 403 um from their loads. Without the lock, hold before repair read -1.101 ns (R46: +0.004 ns); stopped before its main routing pass
   * - E24
     - R46's ECO round with a setup margin of 0.2 ns and slew repaired with a 10% margin (``050576e``), on R46's final routed database in a folder of its own, 5 threads
     - repair reached +0.216 ns on the estimates (R46's round with 0.05 ns: +0.049 ns), 510 nets rerouted (R46: 350); after the round setup -0.059 ns (R46: -0.057 ns), TNS -0.121 ns, only the adder's shift counts missing (b_shift -0.059 ns, a_shift -0.014 ns; from the normalizer's held exponent through a 5-bit subtract of about 30 cells), hold +0.073 ns, 1 slew pin; the margin went back to 0.05 ns
   * - E25
     - one antenna round on R46's ECO database with every placed cell locked while the diodes go in (a test of whether the rounds' cost comes from cells moved under routed wires), 5 threads
     - no difference: repair_antennas legalizes only its 358 diode sites either way (494 diodes), and the router's first pass started from 14,075 violations as in R46's own first round; stopped after that pass
   * - E26
     - antenna rounds routed as the ECO round routes: a full global route, then repair_antennas between global_route -start_incremental and -end_incremental, and only the changed nets' wires destroyed (239 nets), on R46's ECO database, 6 threads
     - no gain: the router's first pass still started from 14,288 violations (R46's own first round: 14,075); so a round's cost seems to follow the 494 diodes set into a routed area rather than the nets rerouted (the collisions themselves were not read); stopped after two passes
   * - E27
     - antenna repair on R46's global-route database, routed globally again (4 threads): ``repair_antennas -jumper_only -allow_congestion``, then ``-diode_only -allow_congestion`` with three passes (E27c; without ``-allow_congestion`` the first diode pass's reroute had not ended after 30 minutes, E27b, stopped)
     - estimated antenna nets 283 (80 on Metal2, 50 on Metal3, 153 on Metal4) -> 182 after 186 jumpers on 136 nets (23 s; 176 left on Metal4, 6 on Metal3) -> 103, 40, 17 after 315, 211 and 94 diodes (170 s); diodes a mean 9 um from the nearest load; setup on the estimates -0.196 ns before and after (the trial's own global routes, not the stage's repaired ones), hold +0.048 ns; taken into the flow (``e604dc5``)
   * - E28
     - the ECO round's late-clock step (``e604dc5``) alone on R46's ECO database with its extracted parasitics, 2 threads
     - selected a_shift[4] (input setup +0.005 ns, output +2.601 ns, input hold +0.583 ns), b_shift[3] (-0.057, +1.939, +0.587) and b_shift[4] (-0.051, +2.617, +0.566); two buffers on two leaf nets; on placement estimates b_shift[3] read +0.40 ns with them and +0.28 ns without, hold at its input +0.54 ns. Three earlier attempts of the step crashed or found no pin (slack read after a later path search had freed it; escaped names passed twice) and were fixed before the commit
   * - S17
     - prx_top, every check, on R47's GDS (signoff run, 12 jobs, 58 minutes, 45 of them in the DRC deck)
     - SIGNOFF FAIL: 28 passed (DRC, LVS, routing, antenna, IR, clocks, bench, equiv, rtl, mutants, levels among them); setup +0.0001 ns and hold +0.073 ns, so slack failed only on its pending row, which matched nothing (removed since); electrical: one net of three gap crossings and five diodes at up to 3.17 ns against 2.507 ns, and one sg13g2_buf_1 at 342.7 fF against 300 fF; record open
   * - S18
     - prx_top, slack and electrical only (``--only``, 4 jobs), on R47s after its first pass (a copy of the configuration naming that build folder, not committed)
     - slack PASS: setup +0.0008 ns, hold +0.073 ns; electrical FAIL on one SRAM address pin (``g_bank[3]`` ``u_ram_i`` ``A_ADDR[6]``, 0.6106 ns against 0.5952 ns); the trunk and the buf_1 repaired; "antenna diodes count as capacitance, and not as fanout"
   * - S19
     - prx_top, every check, on R47s's GDS with ``--record`` (signoff run, 12 jobs, 51 minutes, 47 of them in the DRC deck)
     - SIGNOFF PASS: 30 passed (record written, 20 figures to runs/signoff.csv; frozen, rebuilt and faults not applicable); setup +0.0008 ns and hold +0.073 ns at 8.70 ns; electrical, DRC, LVS, routing, antenna, IR, clocks, benches, equivalence, mutants, levels and goals pass
   * - X8
     - own checks on R47 and R47s, each run by its command outside make (make was kept away from the build folder while sign-off read it): the top floorplan check on the placed database (R47's placement is R46's), the TopMetal2 spacing check on R47s's GDS, and the scan shift simulation of both levels on their final databases
     - top floorplan and scan check PASS (chains 16 to 23 hold 6,009 of 6,009 top scan flops); TopMetal2 PASS (86 wide lines, 0 violations); scan shift PASS: prx_rx 4 chains in 3,132 cycles, prx_top 24 chains in 3,384 cycles of 40 ns with the 16 SRAMs' enables low throughout
   * - X9
     - ``checks/check_flat.sh`` (as ``make check-flat``, run by its command) on the netlists and parasitics of sign-off S19 (top, R47s) and the partition's last sign-off, four sta runs, 50 s
     - FLAT PASS: setup +0.001 ns slow func (shift +2.434 ns), hold +0.229 ns slow and +0.054 ns fast; clk insertion 4.053 ns slow and 1.785 ns fast, skew 0.353 ns and 0.163 ns over 18,480 pins (limits 5.1 and 0.8 ns); clock pin slew at most 0.113 ns; strobes PASS (setup slack at least 5.124 ns slow, hold slack at least 0.399 ns)
   * - P10
     - ``checks/check_power.sh`` (as ``make check-power``, run by its command) on the partition's final database and the top of R47s, with the typical-corner parasitics of their last sign-offs (S19 for the top), sustained workload, 6 minutes
     - POWER FAIL, as P9: design 14.2% (201.148 mW full, 28.516 mW idle), top 12.1%, partitions 14.6%, 14.9%, 15.4% (u_rx_a2) and 14.5%; the partition's idle power lies in its tree ahead of the root gate (31.5% of idle) and its delay line (29.7%)
   * - F2
     - make check-latency and check-four-state on the RTL of ``f7ad2f8`` (the four-state check on R45's synthesized netlist)
     - PASS; accumulate latency at most 4 cycles (limit 6), engine read at most 3 (limit 7), strobes at all four partitions in one cycle; no unknown output sample after reset
   * - H2
     - ``make handoff`` on R47s (S19) and the partition's S15 layout, in the build folder
     - every view written and checked against the checksums that S19 and S15 recorded; all four SDCs read back in OpenSTA without a warning; both levels' verdicts PASS; 5 minutes
   * - B3
     - ``make check-budgets`` on H2 (R47s)
     - BUDGETS FAIL: wave 6.427 ns against 4.0 ns (a2), lane 5.026 ns against 4.3 ns (b1) and minimum -0.098 ns against 0 (a2), scan_in 5.775 ns and scan_out 6.296 ns against 5.55 ns at the slow corner; strobes, configuration, read data and reset met (``runs/prx_rx_budgets.rst``)
   * - A1
     - a strict copy of the kit's antenna deck (only a diode of over 0.16 um2 protects a gate) on R47s's GDS, KLayout, 19 minutes
     - nine gates behind partition inputs at ratios of 302 to 1,131 (hold buffers on ``cfg_we``, ``cfg_wdata``, ``cfg_addr``, ``nco_reset`` in all four partitions), four SRAM input gates at 229 to 270, one flop at 201.4; sign-off and the kit's deck pass them all (``runs/prx_rx_port_diodes.rst``)
   * - D1
     - the partition from its tree with a diode on every input port but ``clk`` (41), 4 threads, in a folder of its own; sign-off on a copy of its configuration
     - first try: parasitics failed on 34 port nets (bracketed diode names); with plain names every check passed but the copy's record; setup +0.890 ns, hold +0.048 ns
   * - A2
     - the strict deck on R47s's top streamed again with D1's partition GDS
     - the nine partition gates gone; the four SRAM inputs (229 to 270) and the flop (201.4) remain
   * - B4
     - the partition built again from its synthesis with budgets derived from B3 and D1's diodes (4 threads, 19 minutes), signed off on a copy of its configuration, and the budget check on R47s's top with it (its SDCs resolved into a hand-off folder of their own)
     - partition: every check passed but the copy's record, setup +0.664 ns, hold +0.040 ns; BUDGETS PASS in every placement, corner and mode (tightest: lane minimum -0.123 ns against -0.15 ns, wave 6.471 ns against 6.70 ns, both a2)
   * - X10
     - ``checks/check_flat.sh`` on S19's top (R47s) with B4's partition netlist and parasitics
     - FLAT PASS: setup +0.001 ns slow func, hold +0.229 ns slow and +0.073 ns fast; insertion 4.061 ns, skew 0.361 ns slow; strobes PASS
   * - W3
     - ``make signoff`` in a clean clone of ``4d07b02`` with an empty build link, in one go (21:03 to about 02:30; partition at 4 threads, top at 4 with routing at 12); release 1.0 (``runs/release_1_0.rst``). A first start on ``a465795`` stopped in the partition's synthesis (the flow's make ran its two synthesis steps at once under ``-j2``)
     - both levels SIGNOFF PASS (S20, S24); the top repeats R47 stage for stage up to its antenna rounds (placement byte for byte, the same router and antenna counts), and its one slew round buffered the SRAM address pin that R47s's second pass had; own checks: latency, four-state, flat timing, TopMetal2, top floorplan and scan shift PASS, idle power (P11) and budgets (B5) FAIL
   * - S20
     - prx_rx, every check, in W3 (``make rx-signoff`` beside the top's flow, 4 jobs, 10 minutes)
     - SIGNOFF PASS: 29 passed; setup +0.924 ns, hold +0.046 ns, IR 0.070%, record within its bounds (as S15)
   * - S23
     - prx_rx with ``--release``, on W3's partition (4 jobs, 8 minutes)
     - SIGNOFF PASS: 29 passed
   * - S24
     - prx_top, every check, in W3 (``make top-signoff``, 12 jobs, 60 minutes, 54 of them in the DRC deck)
     - SIGNOFF PASS: 31 passed; setup +0.0021 ns slow func (+2.434 ns shift), hold +0.073 ns fast; DRC 0, LVS clean, antenna 0, electrical 19 of 19, IR 0.076%, coverage 98.80% lines and 97.88% branches, mutants 90% (control 80%), record within its bounds of S19
   * - S25
     - prx_top with ``--release``, on W3's top (8 jobs beside S24's DRC, 18 minutes; a release leaves out the deck's extra rules above 10,000 cells)
     - SIGNOFF PASS: 31 passed
   * - F3
     - ``make check-latency check-four-state`` in W3 (RTL of ``4d07b02``, the top's synthesized netlist)
     - PASS: accumulate latency at most 4 cycles (limit 6), engine read at most 3 (limit 7), strobes at all four partitions in one cycle (139 rx_wake, 139 gate_start, 70 nco_reset); no unknown output sample after reset
   * - P11
     - ``make check-power`` in W3 (routed databases of S20 and S24, typical-corner parasitics, sustained workload, 9 minutes)
     - POWER FAIL, as P10: design 14.2% (201.146 mW full, 28.516 mW idle), top 12.1%, partitions 14.6%, 14.9%, 15.4% (u_rx_a2) and 14.5%
   * - X11
     - ``make check-flat`` in W3 (S20 and S24 netlists and parasitics)
     - FLAT PASS: setup +0.002 ns slow func (+2.434 ns shift), hold +0.229 ns slow and +0.054 ns fast; clk insertion 4.053 ns slow and 1.785 ns fast, skew 0.353 ns and 0.163 ns over 18,480 pins; clock pin slew at most 0.113 ns; strobes PASS (setup slack at least 5.124 ns, hold at least 0.399 ns)
   * - A3
     - the strict antenna deck of A1 on W3's GDS
     - the same items as A1, gate for gate: nine partition input gates at 302 to 1,131, four SRAM inputs at 229 to 270, a flop at 201.4 (W3 repeats R47s's wiring at those nets); 19 minutes
   * - B5
     - ``make check-budgets`` in W3 (its hand-off SDCs, S20 and S24 netlists and parasitics)
     - BUDGETS FAIL, the same figures as B3 (W3's top repeats R47s's wiring): wave 6.427 ns against 4.0 ns (a2), lane 5.026 ns against 4.3 ns (b1) and minimum -0.098 ns against 0 (a2), scan_in 5.775 ns and scan_out 6.296 ns against 5.55 ns at the slow corner; strobes, configuration, read data and reset met
   * - X12
     - the rest of W3's own checks (``make check-topmetal2 check-top-placed check-scan``), and the pin order written from W3's final database by the command of ``make pin-order`` with ``checks/check_pin_order.py``
     - TopMetal2 PASS (86 wide lines, 0 violations); top floorplan PASS (utilization 53.2% placed, partitions R0 and MY, no rotation, channels 40.00 um); scan shift PASS (prx_rx 4 chains in 3,132 cycles, prx_top 24 chains in 3,384 cycles, SRAM enables low); pin order: the committed file (from R37) differed in 169 positions and failed, the file written from W3 passes (254 pins: 32 west, 137 south, 32 east, 53 north)
   * - H3
     - ``make handoff`` in W3's clone after ``make signoff`` (the SDCs written and read back during W3's budget check)
     - 23 views written and checked against the checksums that S20 and S24 recorded; every SDC read back in OpenSTA without a warning; both verdicts PASS; both SDCs the ones sign-off read
   * - W4
     - ``make signoff`` in a clean clone of ``29e6199`` (release 1.0 with the port diodes, the budgets of B4 and the conflicts run), started at 10:24 and stopped during the top's main routing pass at 11:56 to free the cores for W5
     - partition built and signed off (S26); the top's synthesized netlist served P12 to P14 and its tree database the abstract trial A4
   * - S26
     - prx_rx, every check, in W4 (signoff run, 4 jobs)
     - SIGNOFF FAIL on the record alone: power_mw 7.424 against the 7.112 of S20's row (within 0.142); setup +0.664 ns, hold +0.040 ns; the row predated the port diodes and budgets
   * - S27
     - prx_rx, every check, on R48 (a copy of the configuration naming its build folder)
     - SIGNOFF FAIL on the record alone (no row for the copy's name): 28 passed, gatesim and equivalence among them; setup +0.648 ns, hold +0.062 ns, power_mw 4.229
   * - S28
     - prx_rx, every check, on R49 with ``--record`` (a copy of the configuration named prx_rx that names R49's build folder, 4 jobs)
     - SIGNOFF PASS: 28 passed (record written to runs/signoff.csv, 19 figures); setup +0.670 ns, hold +0.053 ns, clock skew 0.265 ns (sign-off's figure), power_mw 4.220
   * - P12
     - the power check's script on W4's partition (S26) with W4's synthesized top, partition only (see the record)
     - idle 5.87 to 6.07 mW, full 37.3 to 38.5 mW, 15.4% to 16.3% (u_rx_a2); tree ahead of the gates 2.57 mW of u_rx_a2's 6.07 mW idle
   * - P13
     - as P12 on R48
     - idle 2.81 to 3.01 mW, full 31.7 to 32.9 mW, at most 9.5% (u_rx_a2)
   * - P14
     - as P12 on R49
     - idle 2.02 to 2.08 mW, full 30.8 to 32.0 mW, at most 6.8% (u_rx_a2); the four partitions 8.22 mW idle against 23.86 mW in P12
   * - L1
     - ``make check-rx-lockstep`` (R49's RTL against ``4d07b02``, 8 seeds of 5,000,000 cycles), again with the power-up reset on the level and with DELAY_DEPTH 36; the bench from random starts (``+verilator+rand+reset+2``, seeds 1 to 6, six runs each)
     - LOCKSTEP PASS in all three; the bench 36 of 36 PASS (before the reset fix 5 of 6 seeds failed); on one-line mutants of the change the lockstep failed 8 of 10 (the other two change no port), and it caught the row-15 gate mutant that the bench misses
   * - M4
     - lock, design, bench, coverage and mutants of prx_top on the RTL of ``29e064e``
     - PASS; mutants 26 of 30, 16 of 20 in control logic; three new survivors listed in doc/verification.rst
   * - A4
     - the partition abstract with antenna data (``flow/scripts/rx_abstract.tcl``) on W4's partition, and the top's global route stage on W4's tree database with it (4 threads, 14 minutes), against W4's own stage
     - 112 signal pins written (41 inputs with a diode, largest gate area 1.451 um2 at ``clk``); the top's checker reads the partition pins as gates (164 on the detailed routes, 123 on the global routes); antenna nets before repair 253 with either abstract, every report of the stage identical
   * - W5
     - ``make signoff`` in a clean clone of ``00a0bae``, 11:56 to 15:42 (226 minutes)
     - both levels built and signed off; both sign-offs failed on their records alone (S29, S30), the budgets on three shares (B6); every other own check passed
   * - S29
     - prx_rx, every check, in W5 (beside the top's flow, 4 jobs)
     - SIGNOFF FAIL on the record alone (R49's row: setup 0.419 against 0.670 ns, wire length); setup +0.419 ns, hold +0.084 ns, clock skew 0.247 ns, power_mw 4.173
   * - S30
     - prx_top, every check, in W5 (12 jobs, DRC deck 34 minutes)
     - SIGNOFF FAIL on the record alone (power_mw 59.347 against 71.19); 30 passed; setup +0.0528 ns, hold +0.084 ns; antenna check clean with the partition's antenna data in the database
   * - S31
     - prx_rx, every check, with ``--record`` on R50 in W5's clone
     - SIGNOFF PASS: 28 passed (record written); the same figures as S29
   * - S32
     - prx_top, ``--only power --record`` on R51 in W5's clone
     - power_mw 59.347 written to runs/signoff.csv
   * - P15
     - ``make check-power`` in W5 (S29 and S30 databases and parasitics)
     - POWER PASS: design 8.0% (175.442 mW full, 14.059 mW idle), top 11.9%, partitions 6.3% to 6.7% (u_rx_a2 6.7%)
   * - X13
     - ``make check-flat`` in W5
     - FLAT PASS: setup +0.053 ns slow func; clk insertion 3.693 to 4.043 ns slow, 1.596 to 1.765 ns fast, skew 0.350 and 0.169 ns; strobes PASS
   * - B6
     - ``make check-budgets`` in W5 (B4's budgets)
     - BUDGETS FAIL: lane, wave and scan met in every placement; strobes 2.612 ns (u_rx_a1) and 2.565 ns (u_rx_b1) against 2.50 ns, cfg_rdata 3.536 ns (u_rx_a1) against 3.50 ns, slow corner, functional mode
   * - L2
     - ``make check-latency-netlist`` in main on W5's final top and partition netlists; ``make check-latency`` and ``check-four-state`` in W5
     - LATENCY PASS on the netlists (16,384 updates at most 4 cycles, 1,024 reads at most 3) and on the RTL (60,952 and 2,668); FOUR-STATE PASS
   * - X14
     - the rest of W5's own checks (TopMetal2, top floorplan, scan shift)
     - PASS: 86 wide lines; floorplan; prx_rx 4 chains in 3,136 cycles, prx_top 24 chains in 3,384 cycles
   * - A5
     - the strict antenna deck of A1 on W5's GDS (13 minutes, one core)
     - no gate inside a partition; bank column only: 269.0, 256.9, 242.8, 232.9 and 222.0, then ten at 200.2 to 217.7
   * - S33
     - prx_rx, ``signoff run --release`` on R50 in W5's clone at ``d077743`` (renewed records)
     - SIGNOFF PASS: 29 passed, record within bounds
   * - S34
     - prx_top, ``signoff run --release`` on R51 in W5's clone at ``d077743`` (8 jobs)
     - SIGNOFF PASS: 31 passed, record within bounds; setup +0.0528 ns, hold +0.084 ns
   * - H4
     - ``make handoff`` in W5's clone after S33 and S34
     - 23 views written with their checksums, every SDC read back without a warning; the verdicts it copies are S29's and S30's (FAIL on the old records), so it is no release hand-off
