Krems-FPF integration
=====================

Krems-FPF is one flat block in IHP SG13G2 (top module ``krems_fpf``) that classifies the depth stream of the VGA time-of-flight processor at 117.5 MHz. It contains the pixel path with three fit lanes, twelve RM_IHPSG13_1P_512x32_c2_bm_bist line banks, an AXI4-Lite register port, and scan and memory BIST behind an IEEE 1149.1 TAP. This page states what the chip must provide and keep at the boundary of the block. Port functions and registers are specified in the interface page, and the clocks, budgets and floorplan in the plan.

The block signs off but is not released (see Open items). Measured figures come from run B7, the first layout on the frozen outline, unless another run is named.

Outline
-------

The outline is frozen for the next layout (the plan, Floorplan, Outline):

================  ======================================================
die               5,004.48 x 1,251.18 um, 6,261,505 um2
core              4,984.32 x 1,228.50 um, lower left corner at (10.08, 11.34) um
margins           10.08 um west and east, 11.34 um south and north
orientation       R0, long edges east to west
south neighbour   phase-unwrap engine, which drives the pixel input
north neighbour   depth output formatter, which takes the pixel output
================  ======================================================

The twelve SRAMs stand in two rows of six along the long edges. Each row is split 3 + 3 by a 200 um corridor at the centre, through which the pixel input, ``clk`` and ``rst_n`` enter from the south and the pixel output leaves to the north. The register port, the TAP and the scan ports are on the west edge, and the east edge has no pins. No other orientation has been checked.

Signals inside the block use Metal1 to Metal5, and the supply grid ends on TopMetal1. Everything up to TopMetal1 inside the outline belongs to the block. TopMetal2 belongs to the chip and can be routed over the whole block.

Pins
----

Signal pins are on Metal2 on the south and north edges and on Metal3 on the west edge. The south and north pins lie within 90 um of the vertical centre line of the die (x = 2,412.24 to 2,592.24 um on the frozen die). The west pins may lie anywhere along the west edge. Exact positions are set at pin placement and are given by the abstract. In run B7 the south pins span x = 2,475.3 to 2,529.0 um, the north pins x = 2,486.8 to 2,517.5 um, and the west pins y = 577.4 to 1,248.6 um.

=================  ======  ======  =========  ==========================================================================
group              side    layer   direction  ports (width)
=================  ======  ======  =========  ==========================================================================
pixel input        south   Metal2  in         ``in_valid``, ``in_sof``, ``in_eol``, ``in_eof`` (1 each), ``in_depth`` (14), ``in_amplitude`` (12), ``in_phase1``, ``in_phase2`` (12 each)
pixel input        south   Metal2  out        ``in_ready`` (1)
pixel output       north   Metal2  out        ``out_valid``, ``out_sof``, ``out_eol``, ``out_eof`` (1 each), ``out_depth`` (14), ``out_amplitude`` (12), ``out_class`` (2)
pixel output       north   Metal2  in         ``out_ready`` (1)
clocks and resets  south   Metal2  in         ``clk``, ``rst_n`` (1 each)
clocks and resets  west    Metal3  in         ``reg_clk``, ``reg_rst_n`` (1 each)
register port      west    Metal3  in         ``s_axi_awvalid``, ``s_axi_awaddr`` (12), ``s_axi_awprot`` (3), ``s_axi_wvalid``, ``s_axi_wdata`` (32), ``s_axi_wstrb`` (4), ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_araddr`` (12), ``s_axi_arprot`` (3), ``s_axi_rready``
register port      west    Metal3  out        ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp`` (2), ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rdata`` (32), ``s_axi_rresp`` (2)
TAP                west    Metal3  in         ``tck``, ``tms``, ``tdi``, ``trst_n`` (1 each)
TAP                west    Metal3  out        ``tdo`` (1)
scan               west    Metal3  in         ``scan_en`` (1), ``scan_in`` (16)
scan               west    Metal3  out        ``scan_out`` (16)
=================  ======  ======  =========  ==========================================================================

That makes 57 pins on the south edge, 33 on the north edge and 152 on the west edge, with VDD and VSS in addition. The register port leaves ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_awprot`` and ``s_axi_arprot`` unread, and ``s_axi_rdata[31:16]`` always reads 0.

Port timing
~~~~~~~~~~~

The constraints give each port the share below outside the block (the plan, Timing budgets). Each budget counts from the clock edge at the registers of the block, at the mean insertion delay of its tree. The chip must therefore clock the neighbouring flops with that latency, or the difference comes out of the share outside. Run B7 has a mean insertion delay at slow of 3.27 ns on ``clk``, 3.53 ns on ``reg_clk`` and 1.41 ns on ``tck`` (2.15, 2.28 and 0.98 ns at typical, 1.51, 1.58 and 0.72 ns at fast). The constraints assume that each input is driven by ``sg13g2_buf_4`` and that each port is loaded with 20 fF.

======================================  ===========================  ==========================
ports                                   clock                        outside the block, max
======================================  ===========================  ==========================
``in_*`` inputs, ``in_ready``           ``clk``                      3.4 ns
``out_*`` outputs, ``out_ready``        ``clk``                      3.8 ns
``s_axi_*``                             ``reg_clk``                  8.5 ns
``tms``, ``tdi``                        ``tck`` rising               20 ns (40% of the period)
``tdo``, launched on ``tck`` falling     ``tck`` rising               20 ns
``scan_en``                             ``clk``                      3.40 ns (40% of the period)
``scan_in``, ``scan_out`` of group g    shift clock g (34.04 ns)     13.62 ns (40% of the period)
======================================  ===========================  ==========================

The minimum delay outside is 0 ns on all ports. Outside shift mode the scan ports are timed on ``clk`` with 40% of its period.

Clocks
------

``clk`` runs at 117.5 MHz (8.51 ns). ``reg_clk`` must be ``clk`` divided by two outside the block (17.02 ns), and each of its rising edges must coincide at the pins with every second rising edge of ``clk``. The block has no synchronizer between the two, because the register port and the core are timed as one synchronous system (the plan, Clocks and modes). ``tck`` runs at up to 20 MHz (50 ns) and is asynchronous to both.

The documents give no separate alignment tolerance. The constraints take both clocks as starting at zero at their pins and model a phase error between them only through the clock uncertainty, which is 50 ps for hold on all paths between the two clocks, and 0.25 ns on ``clk`` and 0.5 ns on ``reg_clk`` for setup. An offset in either direction takes hold margin from the paths that cross in one direction. The tolerance at the pins is therefore ±50 ps between the two rising edges, jitter between the two clocks included. A larger offset must be set as inter-clock uncertainty and the crossing paths must be timed again with the views.

Resets
------

All three resets are active low and may be asserted asynchronously (the interface page, Resets).

=============  ==============================================================================================================================
reset          release and requirement
=============  ==============================================================================================================================
``rst_n``      Released through a two-flop synchronizer on ``clk`` outside the scan modes, and ``clk`` must run for the release to take effect. The shift phase counter and the shift enable register take ``rst_n`` directly from the pin.
``reg_rst_n``  Released through a two-flop synchronizer on ``reg_clk``. The settings are reset on the second ``reg_clk`` edge after the fall, and the pulse must therefore span at least two rising edges of ``reg_clk``. No request is taken in the two cycles after the synchronized release.
``trst_n``     Acts directly on the TAP controller and its instruction register. TMS must be high while ``trst_n`` rises. Because it drops the scan and BIST selects, it must be applied only while ``rst_n`` is low.
=============  ==============================================================================================================================

At power-on the three resets are asserted together with ``clk`` and ``reg_clk`` running and TMS high. ``trst_n`` is released first, while ``rst_n`` is still low, so that the instruction register holds IDCODE and both test selects are off before the core starts. ``rst_n`` and ``reg_rst_n`` are then released in either order, since a settings capture sees either the whole set from before a register reset or the whole reset set. In functional operation ``trst_n`` can be held low. Outside scan, ``scan_en`` must be held low, because the functional-mode constraints assume it.

In the scan modes both reset synchronizers are bypassed and the constraints do not time the resets. The tester must change ``rst_n`` and ``reg_rst_n`` only while ``clk`` is stopped.

Test access port
----------------

The TAP has the IEEE 1149.1 controller, a 4-bit instruction register and the standard's BYPASS and IDCODE registers. It has no boundary-scan register, SAMPLE/PRELOAD or EXTEST, and its IDCODE carries no JEP106 manufacturer code, so it cannot serve as a chip's compliant TAP. Capture-IR loads 0001, and data registers shift least significant bit first. The scan and BIST selects change only while ``rst_n`` is held low.

============  ======================  ======================  ====================================
instruction   code                    data register           effect
============  ======================  ======================  ====================================
IDCODE        0001                    32 bits, 0x10F5C001     selected after reset
SCAN_MODE     0010                    BYPASS                  test mode on while held
MBIST         0011                    BIST status, 14 bits    memory BIST select on while held
BYPASS        1111 and all others     1 bit, captures 0
============  ======================  ======================  ====================================

Scan
~~~~

With SCAN_MODE held, all flops are on sixteen chains from ``scan_in[k]`` to ``scan_out[k]``, except the registers of the TAP (61), the two bits of the shift phase counter and the shift enable register. Chains 4g to 4g + 3 belong to shift group g. The scan chain file of run B7 lists 11,242 scan flops in chains of 702 or 703 flops (702, 702, 702 and 703 in group 0, and 702, 703, 703 and 703 in each of groups 1 to 3). The chains are stitched again in each layout, and the tester must use the chain file of the layout that is delivered.

``scan_en`` is sampled at each rising ``clk`` edge into the shift enable register, which drives the group gates and all scan enables. A value sampled at edge k therefore acts at edge k + 1. Counting the first ``clk`` edge after ``rst_n`` is released as edge 0, group g is clocked only on edges 4n + g while shifting. Each chain shifts at ``clk`` / 4 (29.375 MHz), and one group is clocked on each core edge. Loading the chains of run B7 (703 flops at most) takes 2,812 core cycles (23.9 us). The protocol (the interface page, Scan) is:

1. Hold ``rst_n`` and ``reg_rst_n`` low and load SCAN_MODE. Release both with ``clk`` stopped.
2. Raise ``scan_en`` ahead of edge k. Edge k clocks all groups with the scan enables low, and shifting starts at edge k + 1.
3. For a capture, lower ``scan_en`` ahead of edge c and raise it again before edge c + 1. Edge c is the last shift edge (group c mod 4), edge c + 1 clocks all groups with the scan enables low, and shifting resumes at edge c + 2. Each further edge sampled with ``scan_en`` low gives one more capture edge.
4. To leave, hold ``rst_n`` and ``reg_rst_n`` low, load IDCODE or BYPASS, and release both.

While the test mode is on, the register-port flops run on the group-0 clock. The ``s_axi_*`` inputs must be applied before the shift and held through the capture edge, and the outputs must be strobed before it. The register port must not be used while SCAN_MODE is loaded. In run B5f the shift workload with random chain data drew 62.2 mW (estimate, see Supply).

Memory BIST
~~~~~~~~~~~

1. Hold ``rst_n`` low, load MBIST and release ``rst_n``.
2. The engine runs March C- and two mask elements over all twelve memories in parallel on ``clk``, in at most 7,200 core cycles (61.3 us). ``in_ready`` stays low.
3. Read the status register through the data register. DONE reaches the TAP through a two-flop synchronizer on ``tck``, and the FAIL bits are captured only after it. While DONE reads 0, the FAIL bits read 0. A read with DONE at 0 is repeated.
4. Hold ``rst_n`` low, load IDCODE or BYPASS and release ``rst_n``. The line banks hold no valid data afterwards, which the next frame does not depend on.

=========  ======  ===============================================================================
bits       name    meaning when 1
=========  ======  ===============================================================================
[0]        DONE    BIST has finished
[1]        FAIL    any memory failed
[5:2]      FAIL    depth plane, line l at bit 2 + l (``u_line_banks.gen_plane[0].gen_line[l].u_sram``)
[9:6]      FAIL    amplitude plane, line l at bit 6 + l (``gen_plane[1]``)
[13:10]    FAIL    residual plane, line l at bit 10 + l (``gen_plane[2]``)
=========  ======  ===============================================================================

A good block reads 0x0001.

Supply
------

VDD and VSS each enter the block at five taps on TopMetal1, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width at mid-height (y = 625.59 um on the frozen die). Each tap is a pin 8 um wide (one strap) and 10 um tall, centred on mid-height on the TopMetal1 strap of its net nearest to the target x. The straps of each net repeat at a pitch of 60 um, which places each tap within 30 um of its target. TopMetal2 straps of the chip must cross the taps and connect down with TopVia2. The abstract gives the exact positions. Those of run B7 are in the table, with the positions of run B5f on the previous die (4,977.60 um wide, mid-height 631.26 um) for reference.

========  ==================  ========================  ==========================================
fraction  target x (um)       run B7, VDD / VSS x (um)  run B5f, previous die, VDD / VSS x (um)
========  ==================  ========================  ==========================================
0.1       500.45              522.08 / 510.08           522.08 / 510.08
0.3       1,501.34            1,482.08 / 1,530.08       1,482.08 / 1,470.08
0.5       2,502.24            2,502.08 / 2,490.08       2,502.08 / 2,490.08
0.7       3,503.14            3,522.08 / 3,510.08       3,462.08 / 3,510.08
0.9       4,504.03            4,482.08 / 4,530.08       4,482.08 / 4,470.08
========  ==================  ========================  ==========================================

The current per tap is estimated from the sign-off power of run B5f at 1.2 V, divided evenly over the five taps of each rail. All figures in this table are estimates, because the power is computed at the typical corner only, with the memories' typical model and without glitch power.

===================================  ==========  ============  ============  ======================
workload, run B5f sign-off           power       rail current  per tap       per tap at 1.25 x power
===================================  ==========  ============  ============  ======================
sustained workload (func)            156.6 mW    130.5 mA      26.1 mA       32.6 mA
shift with random chain data         62.2 mW     51.8 mA       10.4 mA       13.0 mA
===================================  ==========  ============  ============  ======================

The taps do not share the current evenly. In the static IR analysis of run B5f (func, previous die) the taps carried 23.4 to 28.4 mA on VDD and 21.1 to 34.8 mA on VSS (estimate), the most at the VSS tap at 0.3. The straps of the chip must be sized for the busiest tap, not for the even share. The static IR-drop limit is 2% per rail at 1.25 times the workload power, measured from the taps, and the whole of it belongs to the block. The drop in the chip grid above the taps is budgeted at the chip level. Run B5f gave VDD 0.58% and VSS 0.85% for the sustained workload and 0.22% and 0.35% in shift (estimates, since the memories enter the analysis through their abstract and typical power).

Hand-off views
--------------

The views are written by ``make views`` from the final database into ``views/`` in the build folder. The Liberty models cover functional mode only. The test modes are timed on the netlist with the SPEF of the corner and the SDC of the mode.

=====================================================  ====================================================================================================
view                                                   use
=====================================================  ====================================================================================================
``krems_fpf.gds``                                      layout for chip assembly
``krems_fpf.lef``                                      abstract for the chip floorplan and routing, with VDD and VSS pins on TopMetal1 at the five taps and the antenna areas of each signal pin
``krems_fpf_slow.lib``, ``_typ.lib``, ``_fast.lib``    functional-mode timing models for chip timing (setup at slow, hold at fast and slow, typical checks at typ)
``krems_fpf.v``                                        netlist for gate-level simulation with the cell and SRAM models of the kit, and for timing of the test modes
``krems_fpf_pg.v``                                     netlist with supply connections for chip LVS
SPEF, one per corner (slow, typ, fast)                 parasitics for timing on the netlist
SDC, one per mode (func, shift, capture, mbist)        mode constraints, which set the mode by case analysis on the TAP select registers and the shift enable register
``krems_fpf_scan.json``                                chain ports, group, length and flops in shift order, with the flops kept off the chains
=====================================================  ====================================================================================================

Each signal pin of the abstract states the gate area (``ANTENNAGATEAREA``) of the cell inputs and the diffusion area (``ANTENNADIFFAREA``) of the drivers and diodes on its net inside the block, summed from the cells' figures in the kit's cell LEF, so that the chip's antenna check can judge a chip wire into the pin. Every input pin meets one cell input inside the block (a buffer, a hold delay cell or, for the clock pins, the first tree buffers), some with an antenna diode beside it, and every output pin one driver. The metal inside the block between the pin and those cells is not stated (no ``ANTENNAPARTIALMETALAREA``), so a chip check counts only the chip's own wire; the ten pins that the block leaves unconnected (the register port's two low address bits and the protection bits of each channel) have no figures. ``make check-views`` compares the stated areas with the final database's nets and fails on an abstract with one gate area removed.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The mode SDCs name cells inside the block and apply to the netlist, not to the Liberty models. The DRC and LVS of sign-off check the SRAM as a black box.

Open items
----------

Run C2, the layout of the present RTL on the frozen outline, is the layout that these notes describe. Both its sign-off runs, func and shift, passed every check but size (``SIGNOFF OPEN``, size being on the pending list): setup at slow is met by +0.086 ns in func, capture and mbist and by +0.278 ns in shift; hold is met in every mode at every corner (+0.054 ns worst, at fast); skew within each shift group is at most 0.545 ns at slow; no register clock pin is over 150 ps at typical (109.7 ps worst); and memory edges, net capacitance, slew and fanout are within their limits. Its ``make signoff`` built the views from C2's final database, and they passed their check there (134 port paths of the slow model within 0.01 ps of flat timing). What stays open:

- The block misses the size target of about 32,000 cells (171,636 synthesized, buffers and ties aside), so sign-off is ``SIGNOFF OPEN``, not ``SIGNOFF PASS``, and the block is not released: the release check allows nothing open.
- DRC ran the main decks of the kit only, and the extra rules and density were not checked.

The views on this page are built by ``make views`` from the final database of the layout that is delivered, C2's. Figures from run B5f on this page (port latencies, tap currents) belong to the previous die and remain estimates for the frozen one.
