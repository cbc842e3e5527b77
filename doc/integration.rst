Integration notes
=================

Krems-FPF is placed in the strip between the phase-unwrap engine to the south and the depth output formatter to the north. This page lists what the chip must provide at the block's boundary. Port timing is in the plan, port functions in the interface page.

Clocks
------

``reg_clk`` must be ``clk`` divided by two at the chip level, with its rising edges aligned with every second rising edge of ``clk`` at the block's pins. The block times the register port and the core as one synchronous system and has no synchronizer between them, so a phase error between the two clocks at the pins is consumed from the register-to-core paths. The remaining skew is reported with the clock tree.

``tck`` is asynchronous to both. The TAP's outputs reach the core only while the core is held in reset, and the BIST status reaches the TAP through a synchronizer.

Resets
------

Each of ``rst_n``, ``reg_rst_n`` and ``trst_n`` may be asserted asynchronously. The block synchronizes the release of ``rst_n`` and ``reg_rst_n`` itself. ``trst_n`` acts directly on the TAP, and TMS must be high while ``trst_n`` rises. Apply ``trst_n`` only while ``rst_n`` is low, because it drops the scan and BIST selects.

Test access
-----------

The TAP is the only way into scan and memory BIST. A test program follows the protocols of the interface page: load SCAN_MODE or MBIST with ``rst_n`` low, release ``rst_n``, shift or wait for BIST, and leave with ``rst_n`` low. In shift, each of the four chain groups shifts once every four core cycles, one group per core edge. The chain definitions (order, length, group and ports) are a hand-off file written at scan insertion.

Power
-----

VDD and VSS each enter the block at five points on TopMetal1, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width near mid-height. The chip's TopMetal2 straps must cross there and connect down with TopVia2. TopMetal2 is not used inside the block. The block's share of the static IR-drop limit is the whole 2% at 1.25 times its power, measured from these points; the chip's grid above them must add nothing that is not budgeted at the chip level.
