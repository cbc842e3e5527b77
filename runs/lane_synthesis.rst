Lane synthesis
==============

The fit lane, the screen and the plane solver are synthesized one at a time against the slow corner library (1.08 V, 125 C) and timed alone with OpenROAD at 8.51 ns. The lane figure includes its own solver, column store and clock gates. The screen figure includes its narrow solver and the window entries for LANES = 3. The solver figure is the lane configuration of ``krems_plane_solve``.

The unit target is a register-to-register arrival of at most 5.0 ns, clock-to-output included and setup excluded, after fanout repair alone, with no net above 16 loads before that repair. It leaves room for the wires, the clock tree, the 0.25 ns uncertainty and the setup time of a 5 mm die.

Measurement
-----------

``scripts/unit_timing.sh`` reproduces every figure below from the worktree root and writes its netlists, logs and reports to ``build/unit_timing``. Each module is synthesized with::

   yosys -p "read_liberty -lib $LIB; read_slang $FILES --top TOP; synth -top TOP -flatten -noabc;
             dfflibmap -liberty $LIB; abc -liberty $LIB -script speed.abc; chformal -remove;
             opt_clean; rename -wire -suffix _reg t:sg13g2_df*; stat -liberty $LIB; write_verilog -noattr TOP.v"

``LIB`` is ``sg13g2_stdcell_slow_1p08V_125C.lib`` of the PDK and ``speed.abc`` holds the four lines ``strash``, ``dch``, ``map -D 6000`` and ``topo``. The screen is read with ``-G LANES=3``. The ``rename`` step only gives the flops the names of their registers.

OpenROAD reads the netlist with the PDK LEF files and constrains it with ``create_clock -period 8.51``, ``set_clock_uncertainty 0.25`` and zero input and output delays. The loads of every signal net are counted first, leaving out the nets that reach a clock, gate or reset pin. The netlist is then placed at 40% utilization only so that fanout repair knows where its loads are, the wire resistance and capacitance are set to 0.0001 per unit, and ``set_max_fanout 16`` with ``repair_design`` is the only repair. ``repair_timing`` does not run, so every cell keeps the size that ABC chose.

Results
-------

The RTL before the change is commit edae0e7 and the RTL after it is commit e34162f. Later commits change only the script and this record.

.. list-table::
   :header-rows: 1

   * - module
     - RTL
     - cells
     - flops
     - area (um2)
     - worst path (ns)
     - from
     - to
     - most loads on one net
     - nets above 16 loads
   * - ``krems_plane_solve``
     - before
     - 17,075
     - 686
     - 184,537
     - 10.40
     - ``product[2]``
     - ``dividend_limit``
     - 288 (``start``)
     - 227
   * - ``krems_plane_solve``
     - after
     - 16,537
     - 653
     - 177,136
     - 8.20
     - ``stage_divisor[14]``
     - ``stage2_remainder[13]``
     - 62 (``numerator[43]``)
     - 226
   * - ``krems_fit_lane``
     - before
     - 28,368
     - 1,534
     - 320,241
     - 12.99
     - ``weight_column[3]``
     - ``weight[7]``
     - 746 (accumulator enable)
     - 320
   * - ``krems_fit_lane``
     - after
     - 27,422
     - 1,763
     - 318,218
     - 8.86
     - ``u_solve.stage_divisor[14]``
     - ``u_solve.stage2_remainder[12]``
     - 62 (inside the solver)
     - 297
   * - ``krems_screen``
     - before
     - 26,163
     - 2,019
     - 316,222
     - 9.25
     - ``u_solve.divisor[2]``
     - ``u_solve.stage1_remainder[2]``
     - 896 (entry write select)
     - 190
   * - ``krems_screen``
     - after
     - 25,223
     - 2,144
     - 314,485
     - 8.61
     - ``u_solve.top_copy[1]``
     - ``u_solve.stage1_remainder[10]``
     - 552 (input ``res_shift[0]``)
     - 280

The worst arrival of each pipeline stage shows where the time now goes. Each figure is the latest endpoint of that stage.

.. list-table::
   :header-rows: 1

   * - module
     - stage (endpoint)
     - before (ns)
     - after (ns)
   * - ``krems_fit_lane``
     - weight step (``weight``)
     - 12.99
     - 8.41
   * - ``krems_fit_lane``
     - cofactors (``u_solve.operand_a``)
     - 10.82
     - 7.99
   * - ``krems_fit_lane``
     - determinant (``u_solve.divisor``)
     - 7.79
     - 8.71
   * - ``krems_fit_lane``
     - numerator (``u_solve.dividend_limit``)
     - 7.91
     - 8.59
   * - ``krems_fit_lane``
     - divide stage 1 (``u_solve.stage1_remainder``)
     - 9.54
     - 8.50
   * - ``krems_fit_lane``
     - divide stage 2 (``u_solve.stage2_remainder``)
     - 9.83
     - 8.86
   * - ``krems_fit_lane``
     - solver result to the plane (``plane_a``)
     - 9.00
     - 8.38
   * - ``krems_fit_lane``
     - depth sums (``sum_yz``)
     - 7.90
     - 7.79
   * - ``krems_plane_solve``
     - cofactors (``operand_a``)
     - 10.45
     - 7.58
   * - ``krems_plane_solve``
     - numerator (``dividend_limit``)
     - 10.40
     - 7.51
   * - ``krems_plane_solve``
     - determinant (``divisor``)
     - 8.00
     - 7.36
   * - ``krems_plane_solve``
     - divide stage 1 (``stage1_remainder``)
     - 9.45
     - 8.01
   * - ``krems_plane_solve``
     - divide stage 2 (``stage2_remainder``)
     - 9.29
     - 8.20
   * - ``krems_screen``
     - column sums (``column_z``)
     - 9.21
     - 6.90
   * - ``krems_screen``
     - divide stage 1 (``u_solve.stage1_remainder``)
     - 9.26
     - 8.61
   * - ``krems_screen``
     - solver result to the plane (``plane_a``)
     - 8.30
     - 7.46

No module meets the 5.0 ns target. Without ``repair_timing`` almost every cell is a drive-1 cell, and with three to eight loads each gate costs 0.2 to 0.3 ns, so 5.0 ns leaves room for about 16 to 18 gates after the clock-to-output time. Every module is now limited by the divider, whose stages each hold two radix-4 steps of three 17-bit trial subtractions and a select, about 4 ns a step with the cells ABC chooses. The figures also move between runs whose netlists differ only in their names, because placement and therefore the fanout trees change. Two such runs of the lane before the change gave 12.13 and 12.99 ns, so differences below about 1 ns between single stages, such as the determinant and numerator stages of the lane, are not significant.

Changes
-------

Fit lane
~~~~~~~~

The residual is split over two cycles. In the cycle in which a column is loaded (from the bus in pass 1, from the column store in pass 2), each row registers ``4 d + 1`` and the negated plane term ``a dx + b dy + c`` of that column, so the weight step adds only two flops before the normalization. The part ``a dx + c`` is kept as a running sum that starts at ``c - a`` and grows by ``a`` each column. Column 0 cannot wait for b, because b of plane 1 is written only at the end of cycle 15. Its depth row therefore takes ``4 d + 2 a - c`` with the carries of the negation, and its plane register takes ``b dy`` straight from the solver output (or from ``bus_b0`` in pass 1).

The normalization takes the window of four bits of ``16 |r|`` that starts at bit ``NORM_SHIFT + 4 - p``, limited to 0 to 20, which covers the left shifts as well. The window is selected by a one-hot position decoded at the window start, and both signs of r are evaluated so that the sign only chooses between two table indices. The table look-up uses a decoded index. The column store has its own clock gate and no longer needs a shift enable.

Every wide control (idle, pass 2, column 0, accumulate, first column) is decoded a cycle ahead and copied so that one copy drives about 20 loads at most. The solver start is given a cycle early so that the solver can make its own copies. The lane cycle table is unchanged: columns in cycles 0 to 4, weights in cycles 1 to 5 and 16 to 20, plane 1 at cycle 15, plane 2 at cycle 30 and the result in cycle 31.

Plane solve
~~~~~~~~~~~

The start input is replaced by ``prepare``, one cycle earlier, and the first four sequence steps are copied per group of loads. The Booth-coded operand of the square term in unit 2 has one select copy per bit, because synthesis spreads that select over every partial product. The three products of a stage now leave it as one carry-save pair, which removes 176 flops in the lane and moves three compressor levels out of the determinant and numerator stages. Each divide stage has its own copy of the divisor and its triple, and the top quotient bit has one copy per multiple it selects. A divide step chooses its remainder with one-hot selects, each formed from two adjacent trial results, because the trials fit in order. The latency and the results are unchanged.

Screen
~~~~~~

The write, fresh and read entry pointers are copied per pixel. Each copy counts for itself, so that none of them drives more than one pixel of every entry. The column bus is selected by one registered line per entry and column, copied per row, and is written every cycle, so it carries zeros between windows. ``bus_valid`` and the timing of every bus field are unchanged.

Flow notes
----------

Synthesis merges flops that have the same inputs, even under ``(* keep *)`` when they are bits of one register. A copy therefore needs its own ``always_ff`` with ``(* keep *)``, as the copies in these three modules have. The full flow was not run on this RTL, so it is not known whether its synthesis keeps the copies apart too.

The adders, carry-save trees and Booth multipliers are written as explicit gate structures (Sklansky prefix adders and 3:2 compressor trees). The default ``synth`` script runs ``abc -fast`` for area, and the default ``abc -D`` script (``&dch -f; &nf``) also recovers area. Both turn the prefix adders back into ripple chains, so ``-noabc`` and a delay-oriented ABC script must be used for this RTL. A 44-bit ``krems_add`` between flops shows the effect:

.. list-table::
   :header-rows: 1

   * - flow
     - cells
     - arrival (ns)
   * - ``synth``, then ``abc -D 8510``
     - 353
     - 8.56
   * - ``synth -noabc``, then ``abc -D 8510``
     - 359
     - 7.78
   * - ``synth -noabc``, then ``strash; dch; map -D 8510; topo``
     - 460
     - 2.72

The immediate assertions of the lane and the screen reach the yosys netlist as ``assert`` statements, which OpenROAD cannot read, so ``chformal -remove`` must run before the netlist is written.

The first synthesis of these units (runs record S1) was repaired with ``repair_design`` and ``repair_timing -setup -setup_margin 1.26``, which resized cells until every endpoint was under 7.3 ns. It gave 6.78 ns for the solver, 7.20 ns for the lane and 6.76 ns for the screen. Those figures are not comparable with the ones above, which use fanout repair alone.

Open items
----------

The divider cannot reach 5.0 ns with two restoring radix-4 steps a cycle, and the cycle table leaves no cycle to spread the six steps further, because b of plane 1 must be in flops at the end of cycle 15 for the first pass 2 column. A divider with a carry-save remainder and quotient digits chosen from a few top bits (SRT) would reduce each step to one compressor level and a small table, at the cost of a normalized divisor and a final correction. A radix-16 stage of fifteen parallel comparisons would halve the serial depth, but by an estimate from the present adders it would add about 3,000 cells to each solver.

The lane weight step still holds a 17-bit addition, the window selection, the addition of Q and the table look-up, because column 0 of pass 2 cannot take b before cycle 16. The solver output path (the last divide stage, the negation and the limit) ends in the plane registers and in the column 0 plane register of the lane.

About 230 to 300 nets per module still have more than 16 loads before repair. They were not traced one by one, and the largest of the lane and the solver is a node that ABC builds inside the solver (62 loads). The largest in the screen is the ``res_shift`` input, which reaches every pixel's residual shift, and the screen's ``window_valid`` input reaches every entry. Input nets were not counted against the register-to-register figure.

Not checked
-----------

No placement of the full block was run on this RTL, so the wire delay, the clock tree and the skew between ``clk`` and the gated lane clocks are missing. The fast corner and hold were not checked. The screen was timed with a zero input delay, which holds only if the window unit drives the window from flops.
