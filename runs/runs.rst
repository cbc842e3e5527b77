Runs
====

Each row is one run of the flow on the full design. Timing is func mode at the slow corner with 5% derates and placement parasitics, ideal clocks. Area is standard-cell area without the SRAMs. The records below the table give cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
     - cells
   * - S1
     - lane alone
     - synthesis
     - 7.20 ns longest path, no wires
     -
     -
     -
     -
     - 0.32
     - 28,368
   * - P1
     - four lanes
     - global placement, stopped
     -
     -
     -
     -
     -
     - 2.33
     - 204,659 synthesized
   * - P2
     - three lanes
     - detailed placement
     - -18.26
     - -7,914
     - -0.45
     - 0 (global route estimate)
     - not run
     - 2.06 (2.19 with ties)
     - 181,053 synthesized, 206,528 placed
   * - P3
     - three lanes
     - detailed placement
     - -12.97
     - -12,682
     - -0.45
     - not run
     - not run
     - 2.31
     - 181,053 synthesized
   * - P4
     - three lanes
     - detailed placement
     - -9.91
     - -8,735
     - -0.46
     - not run
     - not run
     - 2.53
     - 183,034 synthesized, 196,789 placed
   * - P5
     - three lanes
     - detailed placement, setup repair
     - -7.95
     - -8,527
     - -0.46
     - not run
     - not run
     - 2.53
     - 183,034 synthesized, 196,805 placed
   * - P6
     - three lanes, restart at in_sof, synchronous settings reset
     - detailed placement, setup repair
     - -7.51
     - -6,723
     - -0.44
     - not run
     - not run
     - 2.39
     - 186,024 synthesized
   * - P7
     - as P6
     - global placement and repair, flow transition limit 0.75 ns
     - -5.76
     - -3,081
     - not run
     - not run
     - not run
     - 2.46
     - 186,024 synthesized
   * - P8
     - lanes, solver and screen rebalanced; egress and register-port fixes
     - detailed placement, setup repair
     - -2.70
     - -1,607
     - -0.46
     - not run
     - not run
     - 2.44
     - 179,805 synthesized
   * - P9
     - as P8
     - detailed placement, setup repair on every endpoint
     - -0.80
     - -10.02
     - -0.46
     - not run
     - not run
     - 2.46
     - 179,805 synthesized, 204,296 placed
   * - P10
     - as P8
     - detailed placement, rebuffer chains removed, repair after legalization
     - -0.02
     - -0.03
     - -0.46
     - not run
     - not run
     - 2.46
     - 179,805 synthesized, 204,449 placed and twelve memories
   * - B1
     - as P5 (RTL of commit 15691b8)
     - routed, fill, GDS
     - -9.40
     - -22,284
     - -0.37 slow, -0.14 fast
     - 0
     - 0 (router), 0 antennas
     - 2.76 before fill
     - 208,837 before fill
   * - B2
     - as P8 (RTL of commit dc01405)
     - routed, fill, GDS
     - -3.06
     - -1,220
     - -0.13 slow, -0.07 fast
     - 0
     - 0 (router), 0 antennas
     - 2.67 before fill
     - 215,712 before fill
   * - B3
     - as P8 (RTL of commit dc01405)
     - routed, fill, GDS
     - -2.06
     - -220
     - -0.156 slow, -0.055 fast
     - 0
     - 0 (router), 2 antenna nets
     - 2.76 before fill
     - 257,252 fill cells
   * - B3 sign-off
     - as B3
     - sign-off, func variant
     - -2.50 (sign-off)
     - -670 (sign-off)
     - -0.138 slow, -0.069 fast (sign-off)
     - 0
     - 0 (main decks), 2 antenna nets
     - 2.76
     - 169,319 without buffers and ties
   * - B3E
     - as B3
     - ECO on routed B3
     - -0.81
     - -35.7
     - +0.023 slow, +0.025 fast
     - 0
     - 0 (router), 6 antenna nets
     -
     -
   * - B4
     - frozen RTL (commit ef1a7cb)
     - clock tree; global route stopped on a script error
     - -0.12 placed, -2.39 after the tree
     - -0.25 placed, -166 after the tree
     - +0.063 slow, +0.040 fast after the tree
     -
     -
     - 3.42 with memories, placed
     -
   * - B4b
     - frozen RTL (commit ef1a7cb)
     - clock tree from the B4 scan database; global route stopped once with GRT-0232
     - -2.39 after the tree
     - -164 after the tree
     - +0.063 slow, +0.043 fast after the tree
     -
     -
     -
     -
   * - B5
     - frozen RTL (commit ef1a7cb)
     - from synthesis with port buffers at placement (commit 6552c2e); see its record for the stage reached
     - -0.74 placed, -2.22 after the tree, -2.11 at global route after leaf trimming
     - -30 placed, -240 after the tree
     - +0.087 slow, +0.044 fast after the tree
     -
     -
     -
     -

S1: one lane alone
------------------

The fit lane, the screen and the plane solver were synthesized alone first (record: lane synthesis). A lane came to 28,368 cells with its solver, against a budget of 5,500, and the screen to 29,012 against 3,500. About 17,000 cells of each lane are its solver: three radix-4 Booth multipliers of 21 x 21 bits for the determinant and numerators, three cofactor units and the divider. The time-shared schedule already puts twelve products on three multipliers over four cycles, so the remaining levers are narrower products and a solver shared by two lanes, whose solve starts lie at least seven cycles apart. LANES was set to 3, the least that meets 10.5 Mpixel/s, which brings the design nearest the planned size without cutting the function.

P1: four lanes, timing-driven placement
---------------------------------------

ORFS synthesis gave 204,659 cells. Timing-driven global placement had not finished after 45 minutes, stuck in the resizer's rebuffering of every net, and was stopped. Timing-driven placement is now off by default and timing is repaired after placement instead.

P2: three lanes, first placed timing
------------------------------------

Synthesis took 3.5 minutes and gave 181,053 cells, of which 10,487 are flops and 11,263 buffers. Floorplan, scan flop replacement (10,424 scan flops, 63 kept plain), grid and placement took under 5 minutes. The outline is 4940.16 x 1251.18 um (core 4920.00 x 1228.50 um, ratio 4.00) at 52.1% starting utilization, and the global route estimate showed no overflow (58% of Metal2, 52% of Metal3). The worst path::

    Startpoint: u_screen/last_entry$_DFFE_PN0P_
    Endpoint: u_screen/column_yz[30]$_DFFE_PP_/D
      0.37    0.37 ^ u_screen/last_entry$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      0.17    0.54 ^ u_screen/_16138_/X (sg13g2_buf_16)
      0.53    1.20 ^ u_screen/fanout24330/X (sg13g2_buf_1)
      ...
     26.14   data arrival time
    -18.26   slack (VIOLATED)

The screen's entry select, a net with about a thousand loads, went through 59 buffers in series: ABC had built a chain of large buffers, and fanout repair then added a small buffer after each. The lanes' solver paths failed by up to 9.66 ns in the same way. Placement had no timing repair at all.

Fix: the placement stage removes the synthesis buffers before global placement, so that the resizer builds fanout trees from the placed loads, and runs ``repair_timing`` after ``repair_design``. The placement check also found about 7,000 repair buffers whose supply pins were never connected; the detailed placement stage now runs ``global_connect``.

P3: buffer trees
----------------

The same netlist was placed with the synthesis buffers removed and the fanout trees built by ``repair_design``. A second copy with ``repair_timing`` after it was stopped after 27 minutes without a result, because the failing paths below are logic depth that sizing cannot fix. Setup improved from -18.26 to -12.97 ns, but the worst paths are now the adders themselves::

    Startpoint: gen_lane[2].u_lane/u_solve/det_rows[3]$_DFF_P_
      0.50    0.50 ^ .../det_rows[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.13    9.33 v .../_12455_/Y (sg13g2_nand2_1)
      0.09    9.43 ^ .../_12457_/Y (sg13g2_nand2_2)
      ... 45 nand stages of one carry chain ...
     -12.97   slack (VIOLATED)

The RTL writes every wide adder as a Sklansky prefix network, but the flow's area script for ABC (``strash; dch; map -B 0.9``) rebuilt them as ripple chains. The lane synthesis record had shown the same effect on a single 44-bit adder (8.56 ns against 2.72 ns). Other modes: shift -2.86 ns, fast corner -1.13 ns.

Fix: synthesis runs ``synth`` without its own ABC pass (``SYNTH_ARGS = -noabc``) and maps with the flow's delay script (``ABC_AREA = 0``).

P4: delay-oriented mapping
--------------------------

With ``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 0`` the netlist grew by 1% to 183,034 cells and the standard-cell area by 10%, so the floorplan grew to a die of 5131.68 x 1300.32 um (core 5111.52 x 1277.64 um) at 52%. The prefix adders survived, and setup at the slow corner improved from -12.97 to -9.91 ns. The fast corner now passes setup in every mode (+0.66 ns func, +3.87 ns shift); shift at the slow corner is -3.14 ns. The worst path is now logic depth inside one cycle of the solver, not an adder chain::

    Startpoint: gen_lane[1].u_lane/u_solve/det_rows[4]$_DFF_P_
      0.75    0.75 ^ .../det_rows[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.93    4.76 ^ .../_19700_/Y (sg13g2_nor3_2)
      1.16    5.92 v .../_20076_/Y (sg13g2_o21ai_1)
      ... fanout chain of four sg13g2_buf_1 ...
     17.81   data arrival time
     -9.91   slack (VIOLATED)

The determinant stage adds the three determinant rows, finds the leading one, shifts and compares against the quotient limit in one cycle: about 40 levels before any wire. The lane synthesis record timed the same stage at 6.78 ns, but with wires of near zero resistance and capacitance and an aggressive sizing margin, which the placed design does not have. ``check_place`` and ``signoff run --early`` pass on this database.

P5: setup repair after placement
--------------------------------

``repair_timing`` on the worst endpoint alone (``-repair_tns 0``) took the slack from -9.91 to -7.85 ns and then stopped with RSZ-0062, 4,152 endpoints still failing. After detailed placement the worst slack is -7.95 ns (TNS -8,527 ns) in func, capture and mbist, -3.14 ns in shift, and every mode passes setup at the fast corner (+1.18 ns func). Hold is -0.46 ns at the slow corner and -0.21 ns at the fast one before any hold repair. This is the flow as committed (``make place``); the placement check passes on it in all four modes. The next worst endpoints are the lanes' moment sums (``g_moment``) and the screen's column sums. Sizing and buffering cannot close a gap of this size.

The worst path after detailed placement is a lane's weight step (from ``weight_column`` through the residual, the normalization and the table look-up), with fanout repair adding two to four ``sg13g2_buf_1`` in series on each wide select (excerpt in ``runs/p5_timing_summary.txt``).

What follows: the weight step, the solver's determinant, normalization and limit steps, and the lanes' and screen's accumulation stages, must be rebalanced so that no stage holds more than about 6 ns of logic within the fixed 14-cycle loop, the fanout repair must build trees rather than chains, and the lanes must shrink (narrower products, a shared solver) so that the channel is not filled end to end. Placed timing is therefore open at -7.95 ns against the target of -0.43 ns.

P6: the flow's area script for ABC
----------------------------------

The stage notes for this kit report that the flow's ABC area script (``strash; dch; map -B 0.9`` with the clock period as delay target, then buffering and sizing) gives faster logic than its speed script once Yosys runs without its own ABC pass. P3 had changed both settings at once, so the area script alone was never tried on ``-noabc`` synthesis. Run P6 repeats P5 with ``ABC_AREA = 1`` and the RTL of this run (the ingress restart and the register-port reset, which add a few flops):

.. list-table::
   :header-rows: 1

   * - figure
     - P5 (speed script)
     - P6 (area script)
   * - synthesized cells
     - 183,034
     - 186,024
   * - standard-cell area at the floorplan, with tie cells (mm2)
     - 2.44
     - 2.25
   * - standard-cell area after detailed placement (mm2)
     - 2.53
     - 2.39
   * - core (um)
     - 5111.52 x 1277.64
     - 4968.48 x 1243.62
   * - buffers from ``repair_design``
     - 17,008
     - 10,984
   * - WNS / TNS after detailed placement (ns)
     - -7.95 / -8,527
     - -7.51 / -6,723

The adders kept their prefix structure. The flow now uses the area script. Failing endpoints by unit after P6 (worst slack in ns, from ``find_timing_paths`` on the placed database): lanes -7.51 (solver -7.18), screen -4.36 (its solver -3.54), window -2.89, line banks -2.33, egress -1.92, register port -1.71, ingress -1.18. Outside the lanes and the screen the paths are short in logic but carry chains of ``sg13g2_buf_1`` from fanout repair (the kit's libraries limit every net to a fanout of 8) and no sizing, because ``repair_timing`` was held to the worst endpoint. Both are open.

P7: weak buffers on long wires
------------------------------

Outside the lanes and the screen, the failing paths of P6 hold 10 to 15 cells, but single-strength buffers and gates drive wires of up to 0.25 pF with edges of 1.5 to 2.2 ns, all within the kit's 2.5 ns limit, so ``repair_design`` had no reason to change them. A window path from P6::

    Startpoint: u_window/operation_read$_DFFE_PN0P_
      0.25  1.58  1.42   6.79 ^ u_window/fanout22425/X (sg13g2_buf_1)
      0.16  2.23  1.90   9.64 v u_window/_09153_/Y (sg13g2_nand3_1)
    -2.89   slack (VIOLATED)

Three variants of the placement stage were run from the P6 floorplan database, each judged after global placement and repair:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS (ns)
     - TNS (ns)
     - note
   * - P6 as committed
     - -7.45
     - -6,555
     - before detailed placement
   * - ``repair_timing`` on every endpoint (``-repair_tns 100``), 14 minutes
     - -5.90
     - -5,946
     - window, egress, register port and ingress paths unchanged; 677 cells upsized
   * - ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred from fanout repair
     - -14.13
     - -31,997
     - larger buffers, same chains; dropped
   * - transition limit of 0.75 ns in the flow constraints
     - -5.76
     - -3,081
     - window, ingress and line banks pass; 2,025 cells resized, 15,497 buffers

The flow constraints now hold every net to 0.75 ns (sign-off keeps the kit's limit). Failing endpoints by unit after the last variant (worst slack in ns): lanes -5.76 (solvers -5.59), screen -3.43 (its solver -4.69), egress -1.44, register port -1.00. The egress path runs from ``out_ready`` through the bypass select into the store's clock-gate enable and the output register. The egress now writes every result into its store and loads the output register only from there, so ``out_ready`` reaches only the output register's load (one cycle more of latency, same capacity; the testbench passes).

P8: rebalanced lanes, solver and screen
---------------------------------------

The lanes, the plane solver and the screen were rebalanced inside the fixed lane cycle table (lane synthesis record): the plane term of each column is registered a cycle ahead so that the weight step adds only two registered operands, wide selects and counters are decoded a cycle ahead and copied, the solver's products leave their stage in carry-save form, and each divide stage has its own copies of the divisor multiples. Synthesis gave 179,805 cells (186,024 in P6), with the transition limit of P7 and the egress and register-port changes in the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - P7 (global placement)
     - P8 (global placement)
     - P8 (detailed placement)
   * - WNS (ns)
     - -5.76
     - -2.56
     - -2.70
   * - TNS (ns)
     - -3,081
     - -1,512
     - -1,607

Failing endpoints by unit after detailed placement (worst slack in ns): lane solvers -2.70, lane weight-step plane terms -2.45, screen -2.64 (its solver -1.28), window -0.41; the egress, register port, ingress and line banks pass. Two worst paths::

    Startpoint: gen_lane[0].u_lane/u_solve/stage2_dividend[0]$_DFF_P_
      ... last divide stage, 22 cells to 5.91 ns ...
      0.30   6.22 ^ .../u_solve/wire20680/X (sg13g2_buf_4)
      ... six more sg13g2_buf_4 in series on one wire ...
      0.30  10.29 ^ gen_lane[0].u_lane/g_weight[3].plane_value[15]$_DFF_P_/D
     -2.45   slack (VIOLATED)

    Startpoint: gen_lane[1].u_lane/u_solve/operand_b[47]$_DFF_P_
      ... Booth select fanout, 4.8 ns with buffers, then the compressor tree ...
      0.62  10.41 ^ .../u_solve/_16177_/Y (sg13g2_xnor2_1)
     -2.70   slack (VIOLATED)

The first path is the last divide stage feeding b of column 0 into the plane term of the next pass in the same cycle, across a 2 mm wire between the lane's solver and its weight logic. Placement is not timing driven and keeps no unit together, so a lane's parts spread along the channel. The second is a 21 x 21 product in one cycle whose Booth selects fan out to 21 rows.

P9: setup repair on every endpoint
----------------------------------

``repair_timing`` now works on every failing endpoint instead of the worst one alone. On the P8 netlist and floorplan it resized 2,393 cells, added 972 buffers and took 19 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - P8
     - P9
   * - WNS / TNS after global placement and repair (ns)
     - -2.56 / -1,512
     - -0.40 / -3.02
   * - WNS / TNS after detailed placement (ns)
     - -2.70 / -1,607
     - -0.80 / -10.02
   * - failing endpoints after detailed placement
     - about 1,600
     - 199

Legalization moved cells by up to 293 um and cost 0.4 ns, so the placed slack misses the -0.43 ns target by 0.37 ns. Two ways to win it back after detailed placement were tried from the P9 database and dropped:

- ``repair_timing`` on every endpoint, then a second full legalization: the repair reached -0.46 ns, legalization left -1.04 ns.
- The same with every cell that the repair had not touched locked, so that only 914 new and resized cells moved (by 46 um at most): -1.00 ns. The worst path then ran through 35 ``rebuffer`` cells (``sg13g2_buf_1``) in series on one net of a lane's divisor, which the repair had strung up without a gasp limit.

The committed flow therefore ends placement at -0.80 ns (TNS -10.02 ns, 199 endpoints, all in the lane solvers' divide stages and the screen). A trial of the clock-tree stage on this database gave -3.15 ns at the slow corner after the tree, with hold met at both corners: each shift group's tree spreads its arrivals over 0.58 to 0.96 ns at the slow corner and the core tree's insertion delay is about 3.5 ns. The slack lost to the tree, and the skew limit of 0.6 ns per group, are open.

P10: repair after legalization
------------------------------

The P9 database after global placement and repair held 997 ``rebuffer`` cells, 13 chains of three or more in series, the longest 32 cells on a divisor net of lane 1. Removing the chains left the worst slack at -0.40 ns and cut TNS from -3.02 to -2.33 ns, and fewer cells then moved in legalization. The detailed placement stage now removes the chains, legalizes, repairs setup again on every endpoint, removes the new chains, repairs once more by sizing and pin swaps alone, and legalizes only the cells that the two repairs added or resized, with every other cell locked. A trial at 4 threads and the committed stage at 8 gave the same figures at each step:

.. list-table::
   :header-rows: 1

   * - step of the detailed placement stage
     - WNS (ns)
     - TNS (ns)
   * - P9 after global placement and repair
     - -0.403
     - -3.02
   * - chains removed (141 cells), legalized
     - -0.550
     - -8.24
   * - full repair
     - -0.360
     - -0.75
   * - chains removed again (112 cells)
     - -0.412
     - -0.72
   * - repair by sizing and pin swaps
     - -0.003
     - -0.00
   * - changed cells legalized (P10)
     - -0.02
     - -0.03

The placed slack is now within the -0.43 ns target (5% of the period) at the slow corner in func, with scan flops, clock gates, 5% derates and uncertainty in. The stage takes about 20 minutes at 8 threads. The same trial with an incremental global placement ahead of legalization gave identical figures and was dropped. Cell area is 2.46 mm2 without the memories (56% of the core with them), and 204,461 instances are placed, the twelve memories among them. The picture is ``runs/placed.png``.

B1: first routed layout
-----------------------

The stages after placement were built and run once on the P5 database (the RTL before the rebalancing of P8, which fails setup by 7.95 ns after placement), to have the scan stage, the clock tree, routing and the GDS working before the final netlist. The run used the clock tree of the stage before its branch trimming, and its memory antenna diodes had names that the extracted parasitics could not match, so it differs slightly from the committed stages.

Scan stitching made sixteen chains of 655 or 656 flops, four per shift group, with 2,622 to 2,624 flops per group after 1,903 flops were moved between groups and the lane-0 fit gate was cloned under group 0. Sixty-three flops (the TAP's registers and the shift phase counter) stay off the chains, each listed with its reason in ``scan_chains.txt``. The scan balance check passes; its test fails on each of four damaged inputs.

.. list-table::
   :header-rows: 1

   * - point in the flow
     - setup slow WNS / TNS (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - after the clock tree
     - -8.49 / -26,898
     - -1.44
     - +0.59
     - -1.15
   * - after hold repair (2,824 buffers)
     - -8.97 / -27,490
     - +0.034
     - +0.59
     - +0.046
   * - global route, after repair
     - -10.30 / -15,163
     - -0.19
     - +0.72
     - -0.04
   * - routed, extracted
     - -9.40 / -22,284
     - -0.37
     - +1.01
     - -0.14

Global routing had no overflow (Metal2 60.2%, Metal3 53.3%, Metal4 33.0%, Metal5 32.9%); 2,232 diodes at the memory pins and 575 from antenna repair left no antenna violation. Detailed routing went from 58,950 violations after the first pass to none in 55 minutes, then two antenna rounds took it to 83 minutes. The layout has 208,837 cells before fill, 10.79 m of wire and 1.43 million vias; the GDS streamed with KLayout. The picture is ``runs/routed_p5.png``.

The clock tree is the main finding. Mean insertion delay at the slow corner is 4.43 ns for ``clk``, 4.38 ns for ``reg_clk`` (matched to ``clk`` within 0.04 ns at the 433 shadow registers) and 1.53 ns for ``tck``. Two levels of gating and the tree builder's balancing buffers make it, against the plan's 1.8 mm of wire, and it leaves nothing of the 4.46 ns pixel output budget. The skew check fails at 0.6 ns:

.. list-table::
   :header-rows: 1

   * - shift group
     - slow (ns)
     - fast (ns)
   * - 0
     - 1.37
     - 0.50
   * - 1
     - 1.35
     - 0.77
   * - 2
     - 0.58
     - 0.33
   * - 3
     - 0.79
     - 0.31

Branch trimming, committed after this run, brought the worst group from 1.89 to 0.86 ns at the tree stage on this database; on the P9 database a trial of the committed stage gave 0.58 to 0.96 ns. The memory clocks arrive up to 0.47 ns after their input flops in 18 of 24 memory and corner cases, against the plan. Seven scan-data endpoints (two at slow, five at fast) keep hold misses after routing, because repair at global route stopped with RSZ-0064. Setup repair after the tree did nothing in its five passes at this slack. Not run on this layout: sign-off, the DRC and LVS decks, the strict antenna deck, the chain flush and equivalence after scan insertion.

B2: routed layout of the P9 placement
-------------------------------------

The committed stages ran from the P9 database through scan stitching, the clock tree, routing, fill and GDS (``make final``, 8 threads, about 90 minutes). Scan stitching made sixteen chains of 702 or 703 flops, 2,809 to 2,811 flops per shift group.

.. list-table::
   :header-rows: 1

   * - point in the flow
     - setup slow WNS / TNS (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - after the clock tree and hold repair (2,499 buffers)
     - -3.15 / -5,092
     - +0.056
     - +1.68
     - +0.049
   * - global route, after repair
     - -3.70 / -691
     - -0.30
     - +2.26
     - -0.18
   * - routed, extracted
     - -3.06 / -1,220
     - -0.13
     - +1.73
     - -0.07

Global routing had no overflow (40.9% of the routing resources used, 13.3 m of wire). Detailed routing went from 51,945 violations after the first pass to none, and antenna repair left no violation after 299 diodes at global route and 40 more after detailed routing, beside the diodes at every memory pin. The layout holds 215,712 cells and twelve memories before 264,101 fill cells; cell area with the memories is 3,628,096 um2 (59% of the core). The picture is ``runs/routed.png``.

The clock tree is the same as in the trial of P9: mean insertion delay at the slow corner 3.65 ns for the core clock, with 0.58, 0.58, 0.66 and 0.96 ns of skew in shift groups 0 to 3, and the ``reg_clk`` root matched within 0.04 ns. Setup at the slow corner is lost to the tree (from -0.80 ns placed to -3.15 ns after the tree), because a path between two flops of one group can see most of that group's skew and setup repair after the tree is bounded. The hold misses are on scan-data paths, as in B1. The parasitics that the final stage reads back miss the antenna diodes at the memory pins (STA-1648 on names such as ``u_sram/u_macro_A_DIN[3]_diode``, which still hold a slash), so those nets are partly unannotated in the stage's report. The figures above are from that report, not from sign-off.

Project checks on this layout: the scan balance check passes (2,809 to 2,811 flops a group, chains of 702 or 703, no excluded flop on a chain, no chain ending on a synchronizer's first stage); the chain flush on ``final.v`` passes for all sixteen chains; the skew check on extracted parasitics fails at the slow corner in groups 0 (0.710 ns) and 3 (0.652 ns) and passes in groups 1 (0.585 ns) and 2 (0.544 ns) and at the fast corner (0.27 to 0.43 ns). A sign-off run on this layout was started; at the time of this record lock, design, bench, placement, antenna, equivalence (with ``scan_en`` at 0) and coverage had passed, and structure had failed on sixteen constant read-data bits and ten unread address and protection pins, which the register map leaves unused and which the configuration now lists with their reasons; with them, ``signoff run --only structure`` passes (7 of 7 items).

Crossings failed in the first full runs because the configuration listed no crossing and did not relate ``clk`` and ``reg_clk``, which the plan times together. With the two clocks related and entries for the reset synchronizers, the direct resets of the test modes and of the shift phase counter, the TAP's ``trst_n``, the BIST DONE synchronizer and the fail bits that it qualifies, ``signoff run --only crossings`` passes on this layout (13 of 13 items). Those entries other than the synchronizer and reset schemes are taken on their written reasons and are not verified by the check.

B2 sign-off: what the full run found
------------------------------------

A full ``signoff run`` of the func variant on B2 (started with the kit's extra DRC rules) gave these misses. Each led to a change in the stages of run B3, listed after it.

- routing and lvs: one short between VDD and VSS, on Metal5 at (42.08, 14.97) um, which LVS saw as the two supplies on one net (``VDD to VSS on Metal5 at 42.080 14.965 um``). The lateral Metal5 straps were centred a row off the rails they were meant to follow, so the first VSS strap (13.12 to 15.12 um) overlapped the Metal5 pad of a VDD via stack on the rail at 15.12 um. The straps now sit on rails of their own net (offset 7.56 um), and ``flow/pdn_refresh.tcl`` rebuilds the grid on a placed database.
- power and ir: the analysis stopped, because the parasitics named the memory pin diodes by the memory's hierarchical name (``u_sram/u_macro_A_BIST_BM[30]_diode``), which a SPEF reader takes for a pin of the memory. The same names left 1,250 nets partly without parasitics in the parasitics check. The diode names now hold no slash or bracket.
- rtl: 120 registers of the window differed, all through three RTL registers that synthesis removes (two unread bits of the frame height, and a row bit that is 1 after every load). They are listed as retimed in the configuration.
- electrical: 146 pins over the kit's slew limit at slow (worst 3.41 ns in a lane's compressor), a memory output over its 64 fF and memory inputs over the typical corner's 0.48 ns edge. Global route now repairs slew and capacitance with 20% and 25% margins.
- clocks: the two phase flops on the clk pin's own net had no tree between, four clock pins were over 150 ps of slew at the typical corner, and 12 port registers were over 0.5 ns from the mean arrival in capture mode. The phase flops now hang behind a buffer of their own, and the leaf trimming of B3 lines up the early registers.
- slack: setup -3.41 ns in func and capture at slow (1,850 endpoints), -1.48 ns in shift; hold -0.10 ns at slow and -0.09 ns at fast on scan-data paths (10 to 12 endpoints). A first hold repair with 0.15 ns of margin at global route, tried for B3, was followed by GRT-0232 (routing congestion too high) in the incremental route after the repair. The repair's own counts did not reach the log. The larger margin, which asks for a delay on nearly every short flop-to-flop scan-data input, is the likely cause, and it was dropped.
- exceptions: passes, with a note that the capture-mode multicycle paths of the register port need the project's assertion. The testbench now checks, in scan mode, that no register-port input changes within two core cycles of a capture edge.

The main DRC decks (front end, back end, wells) and three of the five extra decks found nothing. Lock, design, bench, structure, placement, grid, equiv, coverage, crossings, antenna, gatesim, macros, corners, constrained, sdc, exceptions and mutants passed, and size failed as listed in signoff/pending.

B3: stages after placement on P10
---------------------------------

The P10 placement went through the changed stages of commit e420d4e and after (run at 8 threads, each stage started by hand with the Makefile's command). Scan stitching built the scan-enable tree in four levels (2,048, 256, 32 and 4 buffers) under the AND gate at the ``scan_en`` pin. The clock tree stage trims branches as before and then leaf nets in three rounds to targets of 4.012 ns at slow and 2.288 ns at fast (the 90th percentile of all flop latencies), with 3,501, 1,030 and 166 cells. A first trial that took the target from each round's own distribution and trimmed at the leaf buffer's input whatever it drove raised the late end instead (group 0 up to 4.79 ns) and was replaced.

.. list-table::
   :header-rows: 1

   * - after the clock tree (placement parasitics, slow)
     - B2
     - B3
   * - mean clk insertion (ns)
     - 3.65
     - 3.99
   * - skew in groups 0 to 3 (ns)
     - 0.585, 0.580, 0.664, 0.964
     - 0.354, 0.183, 0.449, 0.307
   * - skew in groups 0 to 3 at fast (ns)
     - 0.442, 0.533, 0.734, 0.836
     - 0.447, 0.312, 0.645, 0.553
   * - setup WNS / TNS before hold repair (ns)
     - not recorded
     - -1.458 / -149
   * - setup WNS / TNS after hold repair (ns)
     - -3.15 / -5,092
     - -1.296 / -454
   * - hold slow / fast after repair (ns)
     - +0.056 / +0.049
     - +0.069 / +0.042

Group 2 stays over the limit at the fast corner: its latest flops are lane 2's solver (4.35 ns slow, 2.60 ns fast), a branch above the slow target that the trim cannot pull in, and its earliest are lane 0's store, held just under the slow target. The worst setup endpoints after the tree are ``scan_en`` into the four group gates' enables (-1.30 ns; the gates' clock arrives about 0.4 ns after the pin while the port budget counts from the 4.0 ns mean, and the enable crosses 2.5 mm from the west edge), window settings into the screen's entries (-1.06 ns), a lane solver's multiples into its plane term (-0.90 ns) and ``out_ready`` into the egress output registers (-0.88 ns).

The grid of the CTS database was then rebuilt with the corrected lateral straps (``flow/pdn_refresh.tcl``, same 21 PDN-0110 warnings about vias at memory edges as at the floorplan). The placement does not depend on those straps: the CI run of commit 4ebd8f9, which builds the grid with the corrected straps from a clean checkout, gave the same slack as P10 at every step of placement.

Global routing of B3 had no overflow (41.7% of resources, 13.56 m of wire) before the repair, with setup -2.13 ns and hold -0.98 ns slow, -0.95 ns fast from the routed parasitics. Three tries of the repair that follows failed:

- the incremental route after the repair stopped with ``GRT-0232 Routing congestion too high``, with a hold repair at 0.15 ns of margin, and again at 0.05 ns with ``-allow_congestion``;
- the repair outside the incremental mode rerouted the changed nets after every hold buffer (seen in a stack trace of the running repair) and was stopped after 70 minutes;
- the incremental repair with a full route as fallback in a Tcl ``catch`` stopped at the same error, which the catch did not hold.

The first route of B3 had needed extra iterations to end without overflow, with one congestion marker on the window's nets near the north memories, so the stage now leaves more room on Metal2 and Metal3 (adjustments 0.55 and 0.4 instead of 0.65 and 0.5). With that, the first route used 38.4% of the resources with no overflow, and the incremental route after the repair came through with none either. The antenna repair then left the router with no routes to estimate from (``EST-0005``), so the stage now routes the block once more after it.

.. list-table::
   :header-rows: 1

   * - B3 at global route (slow / fast)
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - before the repair
     - -2.13 / +2.61
     - -338 / 0
     - -0.98 / -0.95
   * - after the repair
     - -1.19 / +2.17
     - -267 / 0
     - -0.18 / -0.10

Detailed routing went from 23,717 violations after the first pass to none, and the antenna rounds after it left 2 nets over the rule (from 105 at the first check). Fill placed 257,252 cells, and the GDS streamed with no orphan cell. Cell area with the memories is 3,717,900 um2 (60% of the core). The picture is ``runs/routed.png``. Figures from the final stage's own extraction:

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - B2, slow
     - -3.06 / -1,220
     - -0.13
   * - B3, slow
     - -2.06 / -220
     - -0.156 / -0.3
   * - B3, fast
     - +1.79 / 0
     - -0.055 / -0.2

On B3 the scan balance check passes. The skew check on extracted parasitics fails at the slow corner in groups 0 (0.866 ns) and 3 (0.788 ns) and passes in groups 1 (0.462 ns) and 2 (0.583 ns) and at the fast corner (0.137 to 0.286 ns): routing moved the slow-corner latencies by up to 0.6 ns against the placement estimate that the trimming used, so the trim has to be judged on routed or global-route parasitics. The sign-off run and the chain flush on B3 have not been run.

B3 sign-off: what the full run found
------------------------------------

A full ``signoff run`` of the func variant on B3 (``build/signoff/b3_func``, 8 jobs, 50 minutes) was started from the working tree while the constraints for the registered shift enable of the next RTL were being committed, so its timing, crossings, power and IR checks stopped on ``shift_enable_pin: expected one register, found 0``, a register that B3 does not have. Those checks were run again on B3 from a checkout of commit 3437ae7, whose constraints match it (``--only crossings,power,ir,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners``, ``build/signoff/b3_timing``). The shift variant was not run on B3.

Passed: lock, design, bench, structure, equiv (scan_en at 0), coverage (99.40% lines, 99.36% branches), placement, grid, gatesim, mutants, macros, faults, crossings (13 of 13 items), sdc, constrained, exceptions, corners, and the kit's main DRC decks (the extra rules are off above 10,000 cells, and density was not checked). Routing (0 router violations) and LVS passed every item of their own; they and rtl failed only because their pending rows from B2 had nothing left under them, and those rows are gone. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - B3 at sign-off
     - change for the next layout (B4)
   * - antenna
     - ``in_phase1[9]`` and ``in_phase2[9]`` on Metal2 at their hold cells (ratio 438.6 and 402.8, at most 200)
     - up to three antenna rounds after detailed routing instead of two
   * - power, ir
     - no result: ``the parasitics do not fit the layout (net scan_out\[8\]_buffer not found)``
     - scan port buffers and chain nets without brackets in their names
   * - parasitics
     - 64 of 217,616 nets partly without parasitics, the scan port nets
     - same names
   * - slack
     - setup -2.497 ns at slow in func, capture and mbist (``out_ready`` into ``u_egress.out_amplitude[10]``, 1,481 endpoints in func, TNS -670 ns), -1.653 ns in shift (the screen's ``fresh_copy`` into ``column_yz``); hold -0.138 ns at slow (``in_depth[12]`` into the ingress buffer), -0.068 ns in shift (memory data input)
     - ECO stage on the routed database: sizing and pin swaps for setup, hold cells, from the extraction of the routed block
   * - electrical
     - 59 memory inputs over the 0.595 ns edge that sign-off derives at slow from the typical view's 0.476 ns (worst ``A_DIN[23]`` 0.846 ns), 4 at typical, 2 at fast; three compressor pins at 2.69 ns against 2.51 ns; 105 ports that meet logic with no buffer
     - a buffer at the memory pins of every input net over 0.45 ns, at global route and in the ECO; slew repair in the ECO; a buffer at every data port in the ECO
   * - clocks
     - capture-mode port registers up to 0.594 ns from the mean arrival (9 over 0.5 ns), 3 in func at 0.538 ns; 6 clock pins at 215 ps at typical against 150 ps
     - leaf trimming again at global route
   * - size
     - 169,319 cells with buffers and ties aside, against 96,000
     - none (open)
   * - goals, record
     - no period figure in the first run; ``runs/signoff.csv`` has no row yet
     - the record is written once a full run of the final layout passes its checks

The worst path at slow is the ready input of the output port, whose budget starts at the tree's mean arrival plus 3.8 ns: it passes a 0.7 ns hold cell at the pin and then a fanout tree of ``sg13g2_buf_1`` (slews up to 0.80 ns) into the 64 output registers, 6.3 ns of data path against 4.7 ns. The ECO stage, tried on this database before detailed routing, took the flow's setup figure from -1.98 to -0.60 ns by sizing up 346 cells and swapping pins on 283, and hold from -0.228 to +0.031 ns with 24 delay cells.

The chain flush on the B3 netlist passes (``FLUSH PASS: 16 chains, each bit out exactly its chain length later``, run with the flush testbench of commit 3437ae7, which matches B3's combinational shift enable).

B4: the frozen RTL through the clock tree, and B4b
--------------------------------------------------

The RTL of commit ef1a7cb (the registered shift enable) went through the whole flow from synthesis (``make final``, 8 threads). Placement ended at -0.12 ns (TNS -0.25 ns) at the slow corner in func after detailed placement (-0.64 ns after global placement), within the -0.43 ns target, with 3,422,105 um2 of cells and memories (56%). The outline is the same as before: die 4977.60 x 1262.52 um, core 4957.44 x 1239.84 um at 52% starting utilization. Scan insertion made sixteen chains of 702 or 703 flops (11,242 scan flops, 2,809 to 2,811 a group) and left 64 flops off the chains: the TAP's registers, the two phase flops and the shift enable register, each listed with its reason in ``scan_chains.txt``.

The clock tree came out later and wider than on B3:

.. list-table::
   :header-rows: 1

   * - after the clock tree, slow, placement parasitics
     - B3
     - B4
     - B4b
   * - mean clk insertion (ns)
     - 3.99
     - 4.67
     - 4.76
   * - skew in groups 0 to 3 (ns)
     - 0.354, 0.183, 0.449, 0.307
     - 0.906, 0.275, 0.618, 0.417
     - 0.906, 0.275, 0.618, 0.417
   * - hold slow before repair (ns)
     - -0.408
     - -1.062
     - -1.062
   * - setup WNS / TNS after hold repair (ns)
     - -1.296 / -454
     - -2.393 / -166
     - -2.393 / -164

On B4 the shift enable register stayed on the clk pin's net, and the tree builder split that root into a register net and a gate net. B4b repeated the tree stage from the same scan database with the register held off the tree like the phase flops and brought to 4.14 ns by seven delay cells at its clock pin. The tree was the same, so the change from B3 comes from the new placement, not from the register. In group 0 the late end is the memory output gates of plane 2 (4.75 ns against a group median of 4.06 ns), which branch trimming cannot pull in. The hold repair after the tree then put delay cells on paths that also carry a lane's worst setup path (four ``hold`` cells in series before ``gen_lane[2].u_lane/g_moment[0].rows[29]``), which costs the 1.3 ns of setup between the two rows.

Global route of B4 first stopped in the new leaf trimming (``expected integer but got "route_1"``, a round label that the trim printed with ``%d``); the label is now printed as text. B4 was then stopped, and B4b, whose tree stage is the committed one, goes on to routing.

B3E: the ECO stage on routed B3
-------------------------------

The ECO stage (``flow/eco.tcl`` of commit 46e1c98: setup repair by sizing and pin swaps, hold repair with 0.03 ns of margin, legalization of the changed cells alone, reroute of the touched nets) ran on the filled B3 database with the flow's own extraction of it. It sized up 346 cells, swapped pins on 283, added 24 hold cells and rerouted 1,962 nets; detailed routing ended with no violation in 15 minutes, and left 6 antenna nets, since that version had no antenna round (the stage now has up to three). It ran before the memory input buffers, the port buffers and the slew repair were added to the stage. Flow extraction of the result at slow and fast:

.. list-table::
   :header-rows: 1

   * - routed B3, extracted
     - setup slow WNS / TNS (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - before the ECO
     - -2.06 / -220
     - -0.156
     - +1.79
     - -0.055
   * - after the ECO
     - -0.81 / -35.7
     - +0.023
     - +2.54
     - +0.025

The worst endpoints left are lane paths (a weight step's plane term, a solver operand, a moment row), -0.62 to -0.81 ns. B3E was not signed off, since its RTL is older than the freeze.

B4b at global route: two stops with GRT-0232
--------------------------------------------

The first route of B4b used 39% of the resources and ended with one overflowing edge, at the pin edge of memory ``gen_plane[1].gen_line[1]`` (``capacity:17 usage:18 overflow:1``, memory output registers' nets). Setup was -2.93 ns and hold -0.52 ns at slow. The new leaf trimming then ran two rounds from the routed parasitics (1,823 and 514 cells) and took hold at slow to -0.37 ns, at the same setup. The memory input step buffered 132 nets. The repair that follows stopped twice with ``[ERROR GRT-0232] Routing congestion too high``, right after ``repair_design`` had printed its header, first with the memory input buffers at the pins and then with them 25 um out.

Cause: ``global_route`` sets the router's congestion allowance from its own flags on every call, so ``global_route -start_incremental`` without ``-allow_congestion`` switched off what the first route had allowed, and the repair's own route update stopped on the one overflowing edge. The same reset after ``repair_antennas`` is what left the router without routes (EST-0005) on B3. Every incremental start and every antenna repair now allows congestion; the detailed router resolves the edge, as it did on B3. The stage was started again at 16:42.

B4b global route with repair
----------------------------

With congestion allowed at every incremental start, the stage came through (16:42 to 17:30). The first route had one congestion marker at the pin edge of memory ``gen_plane[1].gen_line[1]`` and none after the repair. The repair fixed 774 slew violations by resizing 450 cells, and the antenna repair left no violation. Figures from the global routes at slow and fast:

.. list-table::
   :header-rows: 1

   * - B4b at global route (slow / fast)
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - first route
     - -2.93 / +2.32
     - -307 / 0
     - -0.52 / -0.22
   * - after leaf trimming (2,337 cells)
     - -2.93 / +2.31
     - -321 / 0
     - -0.37 / -0.06
   * - after the repair and the final route
     - -2.44 / +2.18
     - -364 / 0
     - -0.47 / -0.61

Hold is worse after the repair than after the trim. The repair's hold pass ran from the incremental routes, and the final route after the antenna repair moved the parasitics again; the ECO stage repairs hold from the extraction of the routed block. The congestion picture is ``runs/congestion_b4b.png``, and the placement of B4 is ``runs/placed.png``. Detailed routing started at 17:30.

CI from a fresh clone of commit 40aaa3e with an empty HOME, at 4 threads: passed in 58.6 minutes, with the placed slack of B4 (-0.12 ns) repeated at every step.

The chain flush of the registered shift enable was run on the scan-inserted netlist of B4b, written from ``3_3_scan_chains.odb`` before the tree (the final netlist does not exist yet): ``FLUSH PASS: 16 chains, each bit out exactly its chain length later``, and its self-test with one chain length off by one failed as it must (22 bits wrong).

B4b detailed route
------------------

Detailed routing went from 63,310 violations after the first pass to none (17:30 to 18:30), and three antenna rounds took the antenna nets from 107 to 3 and then 1: ``in_phase1[9]`` stays over the rule, the same input port net as on B3. Cell area with the memories is 3,769,057 um2 (61% of the core) before fill. The ECO stage, which puts a buffer beside that port, started at 19:12.

B4b ECO stage
-------------

The flow's extraction of filled B4b gave setup -2.92 ns (TNS -345 ns) and hold -0.435 ns at slow, -0.61 ns at fast. The ECO stage buffered 64 memory input nets, put 107 input and 75 output port buffers in, resized 639 cells for slew, sized up 443 and swapped pins on 404 for setup, and added 404 hold cells; legalization moved a new cell by up to 370 um, and 9,259 nets were left to route again. Its detailed route came down from 4,596 violations to 404 by the 10th iteration and stayed at 404 in the 11th (19:57); it then went to 371 and back up to 869 (20:10), and the run was stopped as not converging, so the ECO's timing, the final database, the GDS and the sign-off of B4b are not in this record. A reroute of 9,259 nets is four times the 1,962 of B3E, mostly from the port, memory input and slew buffers and the 404 hold cells; whether the remaining violations sit at those cells was not read.

B5: the frozen RTL from synthesis, port buffers at placement
-------------------------------------------------------------

The build folder of B4b was lost with the machine, so the frozen RTL went through the whole flow again from synthesis (``make place`` at 8 threads, then ``make final`` at 12 threads). Two changes from B4b: the port buffers are put in before global placement (122 input and 59 output buffers, scan ports left to the scan stage) instead of in the ECO, where B4b's legalization had moved them up to 370 um; and the ECO no longer buffers ports. Port buffering changed the placement, and detailed placement ended at -0.74 ns (TNS -30 ns) instead of B4's -0.12 ns, which misses the -0.43 ns placed target; it was not rerun, because the tree and hold repair decide the routed slack.

.. list-table::
   :header-rows: 1

   * - B5, slow corner
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - after global placement and repair
     - -1.50 / -260
     -
   * - detailed placement
     - -0.74 / -30
     - -0.45 (ideal clocks)
   * - after the tree, before repair
     - -1.46 / -233
     - -0.623 (fast -0.607, TNS -481)
   * - after hold repair (2,347 hold cells)
     - -2.22 / -240
     - +0.087 (fast +0.044)
   * - global route, first route
     - -2.49 / -414
     - -0.419 (fast -0.184)
   * - global route, after two rounds of leaf trimming (2,643 cells)
     - -2.11 / -387
     - -0.129 (fast -0.031)

Scan insertion gave the same sixteen chains of 702 or 703 flops (11,242 scan flops), and the scan balance test passed on the good database and failed on each of its four damaged inputs. The tree (20 minutes) has a mean clk insertion of 4.22 ns at slow. Group skew after the tree stage, placement parasitics: 0.702, 0.147, 0.901 and 0.444 ns at slow, 0.594, 0.334, 0.891 and 0.656 ns at fast. The late ends are the gated lane branches of 1,224 flops (``gen_lane[2].u_lane/u_gate`` at 4.29 ns against a group target of 3.73 ns, ``gen_lane[1].u_lane/u_gate`` at 4.09 ns), which branch trimming can only delay further, and the early ends needed 5,576 leaf delay cells in three rounds. The hold misses after the tree (3,274 endpoints) come from that spread, and their repair cost 0.76 ns of setup.

