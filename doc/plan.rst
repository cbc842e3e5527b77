Krems-FPF plan
==============

Krems-FPF is the flying-pixel and mixed-edge classifier of a VGA time-of-flight depth processor. It is one flat block in IHP SG13G2 (level and top module ``krems_fpf``) clocked at 117.5 MHz, with twelve RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs as line banks. The ports and registers are specified in the interface page; this page specifies the arithmetic, the pipeline, the clocks, the floorplan and the main sizes.

Pixel arithmetic
----------------

Every quantity below is an integer. ``>>`` is a shift towards minus infinity, ``//`` a division of non-negative integers rounded down, ``bitlen(x)`` the number of bits of a non-negative integer (0 for 0), ``clamp(x, lo, hi)`` a limit to the range, and ``sign(x)`` is -1 for negative x and 1 otherwise.

Residual
~~~~~~~~

For each input pixel with depth D and wrapped phases P1 and P2, using the frame's PHASE_SCALE1 and PHASE_SCALE2 (K1, K2):

- predicted phase ``p_k = ((D * K_k) >> 12) mod 4096``
- wrapped error ``e_k = (P_k - p_k) mod 4096``, then ``e_k - 4096`` where ``e_k >= 2048``
- residual ``Q = |e_1| + |e_2|``, 0 to 4096

The line banks store depth, amplitude and Q of every pixel. Q never marks a pixel invalid. It raises the weight index of a neighbour in both reweighted passes, so a neighbour whose two frequencies disagree counts less in the fit. A window that is not a candidate is kept whatever its residuals.

Window
~~~~~~

The window of the pixel at line y and column x of a frame holds the 25 pixels at offsets ``(dx, dy)``, dx and dy from -2 to 2, where dx counts columns to the right and dy lines downwards. Its centre is ``(0, 0)``. Pixel i of the window has depth D_i, amplitude A_i, residual Q_i and a valid bit V_i. V_i is 1 exactly when the position lies inside the frame and ``A_i >= AMP_MIN``. Positions outside the frame have no data and are never read for the result.

With the centre depth ``Dc``, amplitude ``Ac`` and these per-window values:

- relative depth ``d_i = clamp(D_i - Dc, -2048, 2047)``
- amplitude exponent ``p = bitlen(Ac)``, 0 to 12
- normalization of a magnitude m in quarter units: ``norm(m) = (m << p) >> NORM_SHIFT``
- ``nvalid``, the number of valid pixels among the 24 neighbours (the centre excluded)

Plane solve
~~~~~~~~~~~

A solve takes a weight ``w_i`` for each window pixel, with ``w_centre = 0``, and returns a plane ``(a, b, c)`` in quarter depth units relative to Dc, or "singular". Its sums run over the 25 pixels:

- ``S0 = sum w``, ``Sx = sum w dx``, ``Sy = sum w dy``
- ``Sxx = sum w dx^2``, ``Syy = sum w dy^2``, ``Sxy = sum w dx dy``
- ``Sz = sum w d``, ``Sxz = sum w dx d``, ``Syz = sum w dy d``

Cofactors and determinant:

- ``C11 = Syy S0 - Sy Sy``, ``C12 = Sx Sy - Sxy S0``, ``C13 = Sxy Sy - Syy Sx``
- ``C22 = Sxx S0 - Sx Sx``, ``C23 = Sxy Sx - Sxx Sy``, ``C33 = Sxx Syy - Sxy Sxy``
- ``det = Sxx C11 + Sxy C12 + Sx C13``

The plane is singular when ``det = 0`` (det is never negative). Otherwise:

- numerators ``NA = C11 Sxz + C12 Syz + C13 Sz``, ``NB = C12 Sxz + C22 Syz + C23 Sz``, ``NC = C13 Sxz + C23 Syz + C33 Sz``
- ``e = max(0, bitlen(det) - 14)`` and ``dn = det >> e``
- ``q(N) = sign(N) * min(((|N| >> e) << 2) // dn, 8191)``
- ``a = q(NA)``, ``b = q(NB)``, ``c = q(NC)``

With weights of at most 15, S0 is at most 360, every cofactor fits in 21 signed bits, det in 28 bits and each numerator in 44 signed bits. The quotient is rounded towards zero, which costs up to one quarter unit, and truncating det to 14 significant bits can add about one more near the saturation limit of 8191.

Screen
~~~~~~

The screen solves with ``w_i = V_i`` (the centre excluded) and gives the start plane ``(a0, b0, c0)``. The window is a candidate when ``norm(|a0| + |b0|) > GRAD_THRESH`` or ``norm(|c0|) > EDGE_THRESH``. Depths are relative to the centre, so ``c0`` is the centre's distance from the unweighted plane of its neighbours, and the second test flags an isolated flying pixel on a flat surface (neighbours at 1000 and a centre at 1800 give ``c0 = -3200``).

Reweighted passes
~~~~~~~~~~~~~~~~~

A candidate's lane runs two passes. Pass k uses the plane of the step before it (the start plane for pass 1, the plane of pass 1 for pass 2):

- plane residual ``r_i = 4 d_i - (a dx_i + b dy_i + c)``
- weight index ``k_i = min(15, norm(|r_i|) + (Q_i >> RES_SHIFT))``
- weight ``w_i = WEIGHT[k_i]`` where ``V_i = 1`` and i is not the centre, else 0

and solves with these weights, giving ``(a1, b1, c1)`` and then ``(a2, b2, c2)``.

Class and output
~~~~~~~~~~~~~~~~

The first rule that matches decides:

.. list-table::
   :header-rows: 1

   * - condition
     - class
     - output depth
   * - ``V_centre = 0``, or ``nvalid < MIN_VALID``, or the start plane is singular
     - 3
     - Dc
   * - not a candidate
     - 0
     - Dc
   * - plane 1 or plane 2 is singular
     - 3
     - Dc
   * - ``t = norm(|c2|) <= EDGE_THRESH``
     - 0
     - Dc
   * - ``t <= FLY_THRESH``
     - 1
     - Dc
   * - otherwise
     - 2
     - ``clamp(Dc + ((c2 + 2) >> 2), 0, 16383)``

The output amplitude is always Ac.

Pipeline
--------

The block works in slots of S = ceil(32 / LANES) core cycles. One input pixel is accepted and one window issued per slot. The pixel at line L, column C of a frame issues the window centred at line L - 2, column C - 2 when C >= 2, and the window at line L - 3, column W - 2 + C (the end of the line before) when C < 2, where W is FRAME_WIDTH. Pixels of the first two lines, and the first two of the third, issue nothing of their own frame: those slots belong to the drain of the previous frame. After the last pixel of a frame, the drain issues the remaining 2W + 2 windows, one each slot, and pixels of the next frame are accepted in the same slots. Back-to-back frames therefore run at exactly S cycles a pixel. The result of a window is offered to ``out_ready`` 54 ``clk`` cycles after the slot that issues it with three, four, five and six lanes alike (``tests/latency/run.sh`` at commit eef37b3, with ``out_ready`` high). The interface page gives 64 cycles as the bound.

Slot k's window goes to lane k mod LANES, so a lane gets a new window every LANES slots (33, 32, 35 and 36 cycles for 3 to 6 lanes). Each lane keeps to a fixed cycle table, counted from the cycle in which column 0 of its window arrives on the column bus:

.. list-table::
   :header-rows: 1

   * - cycles
     - lane work
   * - 0 to 4
     - columns 0 to 4 arrive and are kept for pass 2; amplitude exponent taken once
   * - 1 to 15
     - pass 1: weights of column j in cycle j + 1, sums, solve; plane 1 ready at cycle 15
   * - 16 to 30
     - pass 2: weights from cycle 16, plane 2 ready at cycle 30
   * - 29 to 31
     - centre test on the constant term as it leaves the divider, result to the egress from flops in cycle 31

The loop from a column's weights to the updated plane is 14 cycles; the weight step is one cycle because the amplitude normalization is a shift by a per-window exponent, never a divide. A lane asserts that every result leaves within 32 cycles of its first column.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - ingress
     - ``krems_ingress``
     - input handshake with a two-entry buffer, slot pacing, column and line counters, marker checks, drop until ``in_sof`` after a core reset, settings capture at the port's acceptance of a frame's first pixel, frame-group shadow
   * - residual
     - ``krems_residual``
     - phase residual Q of each pixel
   * - line banks
     - ``krems_line_banks``, ``krems_sram_512x32`` (12)
     - three planes (depth, amplitude, residual) of four lines, one pixel in each 16-bit half of a word, read before write at every column
   * - window
     - ``krems_window``
     - 5x5 window of the three planes with a valid bit per pixel, line-end and drain windows, window-group shadow
   * - screen
     - ``krems_screen``
     - start plane and candidate flag, then the window to its lane over the column bus, five columns in five cycles
   * - fit lane
     - ``krems_fit_lane`` (LANES)
     - two reweighted passes and the centre test; clock-gated while it holds no candidate
   * - plane solve
     - ``krems_plane_solve``
     - the 3x3 solve, shared in structure by the screen and the lanes
   * - egress
     - ``krems_egress``
     - results in slot order, output buffer with credits back to the slot engine
   * - register port
     - ``krems_regfile``
     - AXI4-Lite slave, settings, commit bit, status
   * - TAP
     - ``krems_tap``
     - IEEE 1149.1 controller and instruction register
   * - memory BIST
     - ``krems_mbist``, ``krems_sram_bist_check`` (12)
     - March C- and the two mask elements, comparison inside each SRAM wrapper
   * - clocking
     - ``krems_clocking``
     - shift phase counter, four shift-group clock gates, register-port test clock mux, reset synchronizers

Only the wrappers ``krems_clock_gate``, ``krems_clock_mux``, ``krems_sync``, ``krems_reset_sync`` and ``krems_sram_512x32`` instantiate kit cells or the SRAM macro.

The frame geometry is a setting (FRAME_WIDTH up to 640, FRAME_HEIGHT up to 1023) rather than a constant. A line of 640 pixels uses 320 of the 512 words of a bank. The same logic serves cropped sensor windows, and the testbench runs complete frames of a few hundred pixels instead of 307,200.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - note
   * - ``clk``
     - port ``clk``
     - 8.51 ns
     - core
   * - ``reg_clk``
     - port ``reg_clk``
     - 17.02 ns
     - divided from ``clk`` outside the block, rising edges aligned with every second ``clk`` rising edge at the pins, timed synchronously with ``clk``
   * - ``tck``
     - port ``tck``
     - 50 ns
     - asynchronous to both
   * - ``shift_clk0`` to ``shift_clk3``
     - output of shift-group gate g
     - 34.04 ns
     - shift mode only, rising at core edge 4n + g; generated from the ``clk`` pin, so each carries the tree's latency from the pin to its gate (``clk`` is stopped at the loads of the gate's output, not at the output)

Every flop of the core sits below one of four shift-group clock gates, which stand beside the ``clk`` pin together with the phase counter and the core reset synchronizer, so the core tree starts at the centre of the block. In functional mode all four gates are open. In shift, gate g opens only on core cycles 4n + g, so at most a quarter of the scan flops switch on any edge. In capture all four open on one common edge. ``scan_en`` reaches the gates and the scan enables through one shift enable register on the core clock, so both act one core cycle after ``scan_en`` is sampled (interface page, Scan). Like the phase counter it is reset from ``rst_n`` and kept off the chains. It was added after the first routed pass, where ``scan_en`` from the west edge straight into the gates at the ``clk`` pin missed its capture-mode budget by 1.3 ns. The register-port flops take the group-0 clock through ``krems_clock_mux`` while the test mode is on.

.. list-table::
   :header-rows: 1

   * - mode
     - test mode
     - ``scan_en``
     - clocks at the flops
   * - func
     - 0
     - 0
     - ``clk``, ``reg_clk``, ``tck``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``, ``tck`` at the TAP
   * - capture
     - 1
     - free
     - ``clk`` through all four group gates
   * - mbist
     - 0, MBIST selected
     - 0
     - ``clk`` at the BIST engine and the SRAMs, ``tck``

Test mode and the MBIST select come from the TAP instruction register and change only while the core is held in reset. Uncertainty is 0.25 ns for setup on ``clk`` and the shift clocks, 0.5 ns on ``reg_clk`` and ``tck``, and 50 ps for hold on all. Every timing exception is written in the mode's SDC with its reason.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - left inside the block
   * - pixel input to first flop
     - 3.4 ns
     - 8.51 - 3.4 - 0.25 = 4.86 ns
   * - last flop to pixel output
     - 3.8 ns
     - 8.51 - 3.8 - 0.25 = 4.46 ns, clock latency included
   * - AXI4-Lite input or output
     - 8.5 ns
     - 17.02 - 8.5 - 0.5 = 8.02 ns
   * - scan pins, ``tms``, ``tdi``
     - 40% of the period
     - 60% of the period less uncertainty
   * - ``tdo``, launched on the falling edge of ``tck``
     - 20 ns
     - 50 - 25 - 20 - 0.5 = 4.5 ns

In capture the register port runs on the core clock while its pins keep the ``reg_clk`` budget. The tester applies them before the shift and holds them through the capture cycle, so the paths from and to these pins take two core cycles in that mode.

Port budgets count from the mean clock arrival at the registers, so the clock tree's insertion delay is part of the budget inside the block. The core tree is rooted beside the ``clk`` pin at the south end of the corridor, so its longest branch runs about 3.6 mm (2.5 mm to the end of the block and 1.1 mm up it). Every gated branch is balanced to one insertion delay, which was 3.9 ns on average at the slow corner in run B6, so the skew between groups in functional and capture mode stays within the skew between the registers of one group.

Throughput
~~~~~~~~~~

A lane needs 32 cycles a window and gets one every LANES slots, so S = ceil(32 / LANES). Four lanes give S = 8, 14.69 Mpixel/s at 117.5 MHz; three lanes give S = 11, 10.68 Mpixel/s. VGA at 30 frames/s with blanking needs about 10.5 Mpixel/s, so three lanes are the least that meets the requirement.

Floorplan
---------

The outline is a 4:1 rectangle with its long edges on the neighbours, the phase-unwrap engine to the south and the depth output formatter to the north. The twelve SRAMs stand in two rows of six along the long edges: the south row mirrored with its pins up, the north row unmirrored with its pins down, both facing the central channel. Each row is split 3 + 3 by a 200 um corridor at the centre, where the pixel pins, ``clk`` and ``rst_n`` enter from the south and the output pins leave to the north. The register port, the TAP and the BIST engine sit beside the western memories, between lane 0 and the memories, about 0.8 mm from their pins on the west edge.

Outline
~~~~~~~

The first synthesis sized the core at 52% utilization, which gave a die of 4,977.60 x 1,262.52 um (6,284,320 um2). That area is the specification's outline goal, and the die is frozen as an exact 4:1 rectangle inside it. The figures below are fixed in the floorplan stage and no longer follow the synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - ideal die
     - 5,013.7 x 1,253.4 um
     - 4:1 at 6,284,320 um2
   * - core height
     - 1,228.50 um
     - 325 rows of 3.78 um, the most that keeps the die inside the goal
   * - die height
     - 1,251.18 um
     - core height and two margins of 11.34 um (three rows)
   * - core width
     - 4,984.32 um
     - 10,384 sites of 0.48 um, the most whose die width stays within 4 x 1,251.18 um
   * - die width
     - 5,004.48 um
     - core width and two margins of 10.08 um (21 sites)
   * - die
     - 6,261,505 um2, ratio 3.9998
     - 99.6% of the goal
   * - utilization
     - 52.2%
     - the frozen netlist's cells and memories over the core

One more row (326) would give a die of 5,019.84 x 1,254.96 um, 0.2% over the goal. The margins are whole sites and rows, so the rows start on the core edge.

Placement
~~~~~~~~~

The three fit lanes hold 58% of the cell area, and each talks to the rest of the block only over the column and screen buses and its result port. The SRAM's own access (6.4 to 6.7 ns at the slow corner) ends in the data flops of its wrapper, which leave no time for wire, so those flops must stand at the macro's pins. Read data then travels in a full cycle from the wrapper to the window, at most about 1.6 mm. Global placement therefore works with an exclusive region for each lane, which is removed again before legalization and the later repairs, since OpenROAD's detailed placer treats a region as a fence that new buffers could not enter. The 66 flops of each memory's wrapper are set in four rows in the 80 um in front of the memory, each below the pin that it serves, and held fixed during global placement, so that the rest of the wrapper gathers behind them. (Exclusive regions of that depth for the wrappers made the global placer diverge.)

.. list-table::
   :header-rows: 1

   * - region
     - extent (core coordinates, um)
     - cells
     - fill at placement
   * - lane 0
     - west core edge to 320 west of the western memories, full height
     - fit lane 0
     - about 52%
   * - lane 2
     - from the end of lane 0 to 967 east of the western memories' west edge, inside the channel less the wrapper bands
     - fit lane 2
     - about 60%
   * - lane 1
     - 320 east of the eastern memories to the east core edge, full height
     - fit lane 1
     - about 52%

The screen, window, residual, ingress, egress, line-bank control and the port buffers are placed freely in the rest of the channel, between lane 2 and lane 1 (about 2,100 um wide), and the register port, TAP and BIST engine in the strips beside the western memories. That leaves the centre at about 52%, where run B6 held the same logic and all twelve wrappers at about 75% and its global routes overflowed at the south corridor mouth. Each corridor and 190 um of the channel in front of it hold at most 30% of cells, which leaves its mouth to the pixel and output port buffers and the clock root.

Lanes 0 and 2 share the gate of shift group 2 in the RTL, so both sit at the west. Scan insertion then moves flops between groups, cloning gates as needed, until no group holds more than a quarter of the scan flops. Lane 2 ends about 300 um short of the corridor. The scan chains of each group run east along one band of its flops and back west along the next, so each chain starts and ends at the group's western edge. Groups whose flops lie in the centre and east (1 and 3) still end about 2.3 mm from the scan ports, against up to 4.5 mm when the chains were read from west to east. The scan ports are timed on their group's shift clock in shift mode and on ``clk`` in the other modes, with 40% of the period outside the block.

Routing and grid
~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5, with no signal over an SRAM, so Metal5 over the macros is left to the grid. The grid has Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and vertical TopMetal1 straps. The Metal5 straps are 2 um wide, one VDD and one VSS every 52.92 um, so they take 8% of Metal5 and leave the rest to signals. TopMetal2 belongs to the chip. VDD and VSS each enter at five points on TopMetal1, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width near mid-height, where the chip's TopMetal2 straps cross. Detailed routing starts only when no global route of the block, the incremental ones included, has an overflowing edge.

Layout as built
~~~~~~~~~~~~~~~

This section describes C2, the layout of the present RTL: ``make signoff`` of the committed flow, every stage from synthesis, the ECO stage in two working rounds on the routed database, and sign-off of both variants (runs record, Run C2, and C2's first sign-off). The sizes below come from C2's stage logs and its func sign-off, the clock figures from ``make check-skew`` on C2's final database, which times it with the extraction that the check makes, its capacitance read 1.12 times at slow and 0.88 times at fast as sign-off reads it.

.. image:: ../runs/routed.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - size
     - C2
   * - die, core
     - 5,004.48 x 1,251.18 um, 4,984.32 x 1,228.50 um
   * - cell area with the memories, placed / final
     - 3.41 mm2 (56% of the core) / 3.73 mm2 (61%); standard cells 2.78 mm2 at sign-off
   * - routing
     - Metal2 to Metal5, 9.34 m of wire and 1,388,185 vias after the last ECO round
   * - scan
     - 16 chains of 716 or 717 flops, 2,864 or 2,865 flops a shift group

The core tree is rooted at the ``clk`` pin in the south corridor. The clock root (the four group gates, the phase counter and the core reset synchronizer) stands beside the pin, so two registers of different groups share only the first 0.4 ns of the tree at the slow corner. Below each group gate the tree is built and trimmed per group, and each functional gate (a lane's fit and store gates, the window, egress and gather gates) hangs a branch of its own, balanced to the rest of the group by delay cells at its root.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion at slow, min / mean / max (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 11,474
     - 0.53 / 3.45 / 3.90
     - 0.33 / 2.20 / 2.50
     - 0.21 / 1.50 / 1.70
   * - ``reg_clk``
     - 225
     - 3.49 / 3.54 / 3.64
     - 2.21 / 2.24 / 2.30
     - 1.49 / 1.52 / 1.56
   * - ``tck``
     - 61
     - 1.37 / 1.43 / 1.44
     - 0.90 / 0.94 / 0.95
     - 0.62 / 0.65 / 0.66

The registers at 0.53 ns are the clock root's own. Skew within the shift groups (0 to 3) is 0.506, 0.444, 0.545 and 0.477 ns at slow, 0.314, 0.273, 0.327 and 0.279 ns at typical, and 0.223, 0.188, 0.221 and 0.198 ns at fast, all within the 0.6 ns limit. The ECO moves leaf trim cells that lie far from their flops to their loads (on B7, before that move, groups 0 and 3 had missed the limit at slow through a few flops behind such cells). Its useful skew delays the clocks of registers within 0.1 ns of a setup miss by one buffer each (0.117 ns at slow, measured on B7i), to no later than their group's latest clock or 0.55 ns after its earliest, whichever is later. A register clock pin over 0.19 ns at slow whose driver cannot be sized up, which the tree builder leaves on an upper tree net, moves to the nearest leaf buffer of that net (C2: lane 1's ``pass_two[7]``, 183.55 ps at typical before the move).

With a mean insertion of 3.45 ns at slow, the 5% derate costs about 0.35 ns of the 8.51 ns period on a path between two registers whose clocks part at the root (late launch and early capture over some 3.3 ns of tree each), against the 0.25 ns of setup uncertainty. The tree's structure limits that share where it matters most. Paths inside a lane, which carry the worst setup slack, share the tree down to the lane's own gate, because each lane lies in one placement region with its own branch, so their uncommon part and the derate on it are shorter: on a lane 2 solver path of trial T1's routed database, OpenSTA gave 0.28 ns of clock reconvergence pessimism back (``runs/t1_worst_path.txt``). The memory clocks come off the same group trees as their wrapper flops. Paths that cross the block, such as the line-bank reads from the wrappers to the window and the column bus to the lanes, part at the root and carry the full derate.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the power of each workload, which is 1.6% (19.2 mV at 1.2 V) at the simulated power. Both the sustained workload on an edge-dense scene and shift with random chain data are signed off. The block is one level, so the whole limit is its own.

Size
----

The planned size was about 32,000 cells with four lanes, with budgets of 5,500 cells for a lane, 3,500 for the screen and 6,800 for the rest. The units synthesized alone (lane synthesis record, after the rebalancing of run P8) and the whole top in the flow gave:

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - synthesized
   * - fit lane, with its solver and column store (each)
     - 5,500
     - 27,422
   * - screen, with its solver
     - 3,500
     - 25,223
   * - window
     - 2,500
     - 6,098 (first synthesis)
   * - residual, ingress, egress
     - 1,300
     - 5,162 (first synthesis)
   * - line banks and twelve wrappers
     - 1,500
     - 2,026 (first synthesis)
   * - register port, TAP, BIST, clocking
     - 1,500
     - 1,364 (first synthesis)

LANES is therefore 3, the least that meets the pixel rate, which gives 179,805 cells in the flow's synthesis (run P8) and 204,449 after placement (run P10). The size target of the specification, about 32,000 cells, is missed by a factor of about 5.4: sign-off counts 171,636 synthesized cells with buffers and ties aside (run C2, commit f718e6f) and allows 1.5 times the target (48,000). Each fit lane is five times its budget and the screen seven times. The two changes that the solver's schedule allows, narrower numerator products and one solver shared by two lanes, have not been tried. The three lanes hold about 82,000 of the cells, so even halving them would leave about 130,000, four times the target. The miss stands as a pending row of sign-off's size check.

RTL freeze
----------

The RTL is frozen at commit ef1a7cb, which added the shift enable register after the first routed pass. The other misses of that pass (the output port's ready path, hold at memory and port inputs, memory input edges, skew within the shift groups) are left to the flow and its ECO stage, because sizing, buffering and the clock tree can close them. A later RTL change needs a reason from a report, a review or a failing test, and is listed in the runs record with it. Two such changes followed the layout of run C1 (commits eef37b3 and 50a2aee): the settings and COMMIT are captured at the clk edge at which the port accepts a frame's first pixel, a commit written at that edge stays pending, a STATUS bit set on the edge of its clear stays set, and STATUS clears with the register-port reset. Each was shown by a failing bench case at the ports.
