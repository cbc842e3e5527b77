Lane synthesis
==============

The fit lane, the screen and the plane solver were synthesized alone against the slow corner library (1.08 V, 125 C) and timed with OpenROAD at 8.51 ns with 0.25 ns uncertainty. The lane figure includes its own solver, column store and clock gate. The screen figure includes its narrow solver and the window entries for LANES = 4. The solver figure is the lane configuration of ``krems_plane_solve``.

The RTL was the following set of files, identified by their git blob hashes.

.. list-table::
   :header-rows: 1

   * - file
     - blob
   * - ``rtl/krems_add.sv``
     - e63034e0f8f27f0ddccc50c2c010a7a053bbfcbb
   * - ``rtl/krems_compress.sv``
     - 4c8978095f42be97ad5e8e43b8157e10544b0fd2
   * - ``rtl/krems_sum.sv``
     - 57c1937a8910ae0b72c8dc8fde3b99e48fe934c1
   * - ``rtl/krems_multiply.sv``
     - 9c8655f5842f30afbb6d4ea5d22312097ed12267
   * - ``rtl/krems_divide_step.sv``
     - 36d0d3d1130a551761c332038bd14c0a2f7169e1
   * - ``rtl/krems_plane_solve.sv``
     - c489c8bf115ec3534d42bb0e3ea4891441b785b4
   * - ``rtl/krems_screen.sv``
     - 6d527dae1a392de32816c1db9933ecd21b73aa76
   * - ``rtl/krems_fit_lane.sv``
     - a368a79a6b35409f3e64d3e8e043524f0480c5df
   * - ``rtl/krems_clock_gate.sv``
     - 48105478ba664acea6a359147cd0791d8b6eb7af

Results
-------

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - area (um2)
     - worst path after repair (ns)
     - worst path
   * - ``krems_plane_solve``
     - 17,075
     - 686
     - 184,537
     - 6.78
     - divisor to the determinant stage
   * - ``krems_fit_lane``
     - 28,368
     - 1,533
     - 320,241
     - 7.20
     - divisor to the remainder of divide stage 2
   * - ``krems_screen``
     - 29,012
     - 2,476
     - 358,994
     - 6.76
     - divisor to the column bus

The worst path includes the flop clock-to-output time and excludes setup. With the 0.25 ns uncertainty and a setup time of about 0.25 ns the lane path leaves about 0.8 ns for wires. The figures are roughly five times the planned 5,500 cells for a lane and eight times the planned 3,500 cells for the screen. About 17,000 cells of each lane are its solver: three Booth multipliers of 21 by 21 bits, three cofactor units with two 11 by 11 products each, and a radix-4 divider pipeline of 13 quotient bits with four trial subtractions per step.

Commands
--------

Each module was synthesized with the following yosys command, where ``FILES`` is the list above and ``speed.abc`` holds the four lines ``strash``, ``dch``, ``map -D 6000`` and ``topo``::

   yosys -p "read_liberty -lib $LIB; read_slang $FILES --top TOP; synth -top TOP -flatten -noabc;
             dfflibmap -liberty $LIB; abc -liberty $LIB -script speed.abc; chformal -remove;
             opt_clean; stat -liberty $LIB; write_verilog -noattr TOP.v"

``LIB`` is ``sg13g2_stdcell_slow_1p08V_125C.lib`` of the PDK. The netlist was then read into OpenROAD with the PDK LEF files, constrained with ``create_clock -period 8.51``, ``set_clock_uncertainty 0.25`` and zero input and output delays, and repaired with ``set_max_fanout 16``, ``repair_design`` and ``repair_timing -setup -setup_margin 1.26`` before ``report_checks``. Wire resistance and capacitance were set to 0.0001 per unit, so the paths carry gate delays only.

Flow notes
----------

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

The unbuffered ABC netlists fail by 6 to 27 ns, which is almost entirely the delay of control nets with fanouts of 100 to 300 (stage selects, the determinant shift and the accumulator clear). ``repair_design`` and ``repair_timing`` bring every endpoint under 7.3 ns without moving any logic. The lane decodes its accumulator controls and the solver start one cycle ahead for this reason.

The immediate assertions of the lane and the screen reach the yosys netlist as ``assert`` statements, which OpenROAD cannot read, so ``chformal -remove`` must run before the netlist is written.

Not checked
-----------

No placement was run, so wire delay and the clock tree are missing, and the skew between ``clk`` and the gated lane clock is not modelled. The screen capture path from ``window_pixel`` was timed with a zero input delay, which holds only if the window unit drives the window from flops. The fast corner and hold were not checked.
