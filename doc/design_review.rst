Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and worked from the requirements and the plan alone, by hand calculation from the kit's Liberty and LEF. Each finding below was shown with a failing case, and the plan was corrected before the RTL was written. The last column names the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four lanes, back-to-back VGA frames: two border slots a line and an input stall through a two-line drain give 8 x 482 x 642 / (480 x 640) = 8.058 cycles a pixel (14.58 Mpixel/s) against 8 (14.69).
     - high
     - The line-end windows are issued in the next line's first two slots, and a frame's last two lines during the next frame's first two lines, masked by valid bits. The drain also runs on its own when no next frame comes.
     - bench run ``test=workload`` (asserts S cycles a pixel over back-to-back frames and compares every border window with the model), ``test=borders``
   * - R2
     - Settings changed after frame N's last pixel reach windows of frame N still in the lanes; a weight table written in several writes is used half written by a frame that starts between them.
     - medium
     - A commit bit. The frame group is copied at the frame's first pixel and the window group at its first window, after the pipeline holds no window of the previous frame. Writes to settings while the commit is pending get SLVERR.
     - bench run ``test=settings``
   * - R3
     - Shift-group gates at the west end put a 2 mm detour into every core clock path, leaving 0.2 to 0.8 ns of the 4.46 ns pixel output budget.
     - medium
     - The phase counter, group gates and core reset synchronizer sit beside the ``clk`` pin; the ``reg_clk`` tree gets a root delay to match ``clk`` at the register file.
     - clock-tree report of the clock-tree stage (insertion delay per clock, skew per shift group, memory clocks against their flops) and the skew check; the first routed layout (runs record B1) fails the skew check in three groups and the port budgets of every mode are not yet judged (open)
   * - R4
     - With 9,000 scan flops a 25.5% group limit allows 2,295 flops in one group, 45 more than a quarter.
     - high
     - No group holds more than ceil(N/4) of the N scan flops of the scan-inserted netlist; scan insertion sets the group of each flop and clones clock gates where needed.
     - scan balance check on the scan-inserted database, which passes on the first routed layout and fails on a database with 400 flops moved into one group (``make test-scan``)
   * - R5
     - Five 3x3 solvers, twenty multipliers and a window copy in each lane add up to 55,000 to 65,000 cells against 32,000 planned.
     - medium
     - Per-unit cell budgets, one lane synthesized first, time-shared solver multipliers and operands narrowed by the model; LANES set to come nearest 32,000 placed cells, and the planned size corrected if still off.
     - first synthesis, cells per unit in the runs record
   * - R6
     - A two-cycle weight step makes a window take 2 x (2 + 14) + 1 = 33 cycles, so four lanes fall below one pixel every 8 cycles.
     - medium
     - A fixed lane cycle table with a one-cycle weight step; normalization by a per-window amplitude exponent instead of a divide.
     - assertion in ``krems_fit_lane``, exercised by ``test=workload``
   * - R7
     - Every line-bank write is a half-word write, but March C- writes whole words; a macro that ignores the bit mask corrupts half of all pixels and still passes.
     - medium
     - Two mask elements after March C- write the complement with one half enabled and read the whole word.
     - fault entry with a wrapper that ignores the bit mask, which must fail ``test=mbist``
   * - R8
     - A two-flop release of ``trst_n`` loses the first two TCK edges of a tester's TMS sequence, so the IR keeps IDCODE and scan mode is never entered.
     - medium
     - The TAP controller and IR are reset by ``trst_n`` directly; TMS must be high while ``trst_n`` rises.
     - bench run ``test=tap_reset``

Review of the detailed plan
---------------------------

The detailed plan (pixel arithmetic, programmable frame geometry, settings capture, the column bus from the screen) was reviewed in the same way before its RTL was integrated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Frame F at W = 640, frame F+1 committed at W = 320, back to back: line 1 of F+1 overwrites the bank of line H-3 of F at slot 320 + x, 320 slots before the drain reads it, so windows (H-1, 0) to (H-1, 321) of F use pixels of F+1.
     - high
     - A frame whose geometry differs from the previous one is accepted only after the previous drain is complete.
     - bench run ``test=settings`` (geometry changes between frames)
   * - P2
     - After a core reset COMMIT is 0, so a setting written during the first frame reaches the window unit's copy 642 slots after the ingress copied the old geometry; likewise a register-port reset between the two copies.
     - high
     - All settings are captured at the frame's first pixel into the ingress shadow and a pending copy, which the window unit applies at the first window.
     - bench runs ``test=core_reset`` and ``test=reg_reset``
   * - P3
     - The line-bank read starts at the SRAM clock: 8.51 - 0.25 - 6.69 x 1.05 = 1.24 ns remain, against about 0.84 ns of repeated wire for 1.6 mm plus select and setup.
     - medium
     - The wrapper registers the SRAM output beside the macro; the 1.6 mm run starts from those flops, and the BIST compares the registered word.
     - placed timing in func and mbist
   * - P4
     - The register-port reset synchronizer is scanned and not bypassed, so random shift data resets about 300 register flops during shift.
     - high
     - Both reset synchronizers are bypassed in test mode.
     - bench run ``test=shift``; chain flush on the final netlist of the first routed layout (``make flush``, runs record B1)
   * - P5
     - The last window of a frame needs at least 47 cycles in the screen and a lane, more than the claimed LANES slots before a commit can be applied.
     - low
     - The bound is stated as ceil((screen latency + 32 + egress latency) / S) slots, unbounded under backpressure.
     - interface page; ``test=workload`` measures S cycles a pixel with no commit
   * - P6
     - ``tdo`` leaves on the falling edge of ``tck``, so 4.5 ns remain inside, not 29.5 ns.
     - low
     - The budget table counts ``tdo`` from the falling edge.
     - timing sign-off of ``tdo`` in every mode
   * - P7
     - Leaving scan with ``rst_n`` alone keeps scanned values in the register port, such as a set ``rvalid`` or an out-of-range FRAME_WIDTH.
     - medium
     - The scan exit holds both ``rst_n`` and ``reg_rst_n`` low.
     - bench run ``test=shift``
   * - P8
     - Rounding towards zero and the 14-bit divisor give up to 0.999 of a quarter unit of error, not "well inside a quarter unit".
     - low
     - The accuracy note states the real bound. Outputs are unaffected, since model and RTL share the arithmetic.
     - model tests
   * - P9
     - A write of COMMIT = 1 in the same cycle as the clear that follows a capture had two valid outcomes.
     - low
     - The write wins; COMMIT stays 1 and the next frame takes it.
     - register-port unit bench (a write on the clearing edge and one edge either side); bench run ``test=settings`` (a write placed on the clearing edge)

Second review of the detailed plan
----------------------------------

A second reading of the plan against the requirements raised five cases. Two held and were fixed in the plan, the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The core alone is reset while upstream is in line 100 of a frame. The counters restart at (0, 0) on a pixel without ``in_sof``, so the rest of that frame and every later frame are cut in the wrong place, with only a STATUS bit to show it.
     - high
     - After a core reset the ingress accepts and drops pixels until one carries ``in_sof``, which starts the counters. The output resumes with ``out_sof`` on that frame.
     - bench run ``test=core_reset`` (reset halfway through a frame, the source carries on with it); model test ``check_drop_until_sof``
   * - Q2
     - ``reg_rst_n`` asserts asynchronously, so a capture of the settings on the same ``clk`` edge can take some registers already reset and others not. (A reset between the two copies of one frame was already answered by P2.)
     - medium
     - The settings and COMMIT take the register-port reset through a synchronizer on a ``reg_clk`` edge, and the slave takes no request until they are out of reset.
     - bench run ``test=reg_reset`` (reset between the copies of a committed frame, asserted in mid-period, case ``commit_reset``); register-port unit bench

Three cases did not hold for this plan, and each now has a directed test:

- An isolated flying pixel on a flat surface would pass the screen unflagged. Depths are relative to the centre, so ``c0`` is the centre's distance from the unweighted plane and the EDGE_THRESH test flags it (model test ``check_isolated_flying``, isolated windows in the lane unit bench, isolated pixels in the flying case of ``test=borders``).
- The phase residual would affect no output. It raises the weight index of every neighbour in both passes, so candidate windows change with it (model test ``check_residual_weights``, phase case in ``test=borders``).
- A settings change would let the screen judge a window with the other frame's thresholds. The window unit applies the pending copy only when no window of the previous frame is left in the screen, the lanes or the egress (boundary case in ``test=settings``, whose threshold sets change all four corner windows and most border windows when swapped, played with ``out_ready`` high and with output holds).

Review of the frozen outline and placement
------------------------------------------

The outline frozen at RTL freeze and the placement regions of run B7 were reviewed against the requirements and the plan alone, by hand calculation from the kit's Liberty and LEF and the setRC wire figures (2.07 ohm/um and 0.173 fF/um, a buf_8 every 400 um, about 0.52 ns/mm at the slow corner), before B7 was run. Eleven cases were raised. Six held and changed the plan or the run record. None changed the layout scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F2
     - The plan gave the core tree's longest insertion as about 1.8 mm of wire. From the ``clk`` pin at the south corridor to the far corner of lane 0 or lane 1 is 2.49 + 1.14 = 3.6 mm, and the plan set no target for the skew between groups.
     - medium
     - The plan gives the 3.6 mm branch and balances every gated branch to one insertion delay (Timing budgets).
     - clock-tree report of run B7 (insertion per clock, skew per group) and the skew check on the routed layout
   * - F5
     - The plan gave no width or pitch for the Metal5 straps, so the channel's capacity could not be checked. About 1,500 long horizontal nets cross the channel near x = 2,300 um, against 2,014 tracks each on Metal3 and Metal5 in its 845.82 um.
     - medium
     - The plan gives the straps (2 um, one pair every 52.92 um, 8% of Metal5). The capacity is judged at global route, where detailed routing starts only with no overflowing edge in any route.
     - global-route overflow record of run B7
   * - F6
     - The 30% cap over the corridor mouths and the wrapper bands hold for global placement only. Repair and legalization add about 25,000 cells, many of them repeaters on the 384 read bits near the mouths.
     - medium
     - The cell density in the mouths is measured after legalization and after the tree, and reported with the run.
     - runs record B7 (mouth density)
   * - F8
     - Both ends of every chain near the west ports is false for the groups that lie in the centre and east: their westernmost flops are about 2.3 mm from the ports.
     - low
     - The plan states the distance and the clocks that time the scan ports in each mode.
     - scan chain file of run B7
   * - F9
     - Lane 0's region covers the whole west edge, so the register port, TAP and BIST engine cannot sit behind their pins as the plan said. They sit about 0.8 mm away, which the budgets allow (about 1.5 ns of 8.02 ns on the register port, 1.7 ns of 4.5 ns on ``tdo``).
     - low
     - The plan places them beside the western memories.
     - port timing of run B7
   * - F11
     - The die is 6,261,505 um2, not 6,261,606, and the lanes are 58% of the cell area, not two thirds.
     - low
     - Figures corrected.
     - plan, Outline and Placement

Five cases did not hold:

- F1, shift group 2 holding lanes 0 and 2 (39% of the cell area) against a quarter of the flops. Scan insertion moves flops between groups and clones gates until no group holds more than a quarter of the scan flops, and the scan balance check judges it (chains of 702 and 703 flops in every group on the B6 placement).
- F3, the shift enable register left free far from the ``scan_en`` pin. Its path from the pin is a capture-mode port path with the 40% budget, which sign-off of B5f met with 2.75 ns to spare at the slow corner. It stays in the sign-off of every run.
- F4, the 52.2% utilization taken as cells after repair. It is the synthesized netlist's cells and memories over the core, as the floorplan stage reports (0.522).
- F7, the ``reg_clk`` mux far from the register port. The mux is placed with the register port at the west end (x = 1,075 um in run B6), and the tree stage delays the ``reg_clk`` root to match ``clk`` at the register file.
- F10, the memories' split supply pins. The grid connects ``VDD!`` and ``VDDARRAY!`` to VDD and crosses them with Metal5 straps, and the IR drop of B5f was 0.58% on VDD.
