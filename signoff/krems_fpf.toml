include = "signoff/krems_fpf.limits.toml"
name = "krems_fpf-$variant"
design = "design.json"
patience = 4

# reg_clk is divided from clk outside the block with aligned rising edges, and
# every path between the two is timed (the plan, Clocks and modes)
related_clocks = [["clk", "reg_clk"]]

# power variants: func (sustained workload) and shift (random chain data),
# each over the window that its run prints
[vars]
variant = "func"
power_run = "test=workload"
# the flow's build folder that holds the layout to judge
layout = "build/krems_fpf"

[power]
mode = "$variant"
workload = "$power_run"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# The kit's extra DRC rules take over an hour a deck on this die and are left
# out of a release above 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan ports stand in the rtl with outputs tied low and are stitched at scan insertion;
# the scan enables come from a register, so functional mode holds them at its value
[[inserted]]
# The four gate-enable pins are the shift enable register's only loads
# besides the scan enables; their instance names are those of the present
# RTL's synthesized netlist (the B1 pins that u_clocking.shift_enable drives
# through one buffer in synth.v), and change when the RTL's synthesis does.
# test_mode holds the register at 0 in functional mode, and hold takes no
# register output.
hold = { scan_en = 0, "*/SCE" = 0, "_5680_/B1" = 0, "_5681_/B1" = 0, "_5683_/B1" = 0, "_5684_/B1" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the rtl ties scan_out low"

# review finding R7: a macro that ignores the bit mask must fail memory BIST
[[fault]]
patch = "tests/faults/sram_ignores_mask.patch"
fails = "bench:run/test=mbist"

# register-port pins that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are whole 32-bit words at word addresses, and the slave grants every protection type alike"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of the read data is always 0"

# crossings
# In the test modes the reset synchronizers are bypassed, so each reset pin
# reaches its flops directly while the tester holds the clocks.
[[crossing]]
scheme = "other"
from = ["reg_rst_n", "rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "scan modes take every reset straight from its pin, applied by the tester with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clocking.phase"]
modes = ["func", "mbist"]
reason = "the shift phase counter takes rst_n straight from the pin so that the group order is fixed at release; its value only selects a gate while shifting, and in these modes every group gate is open"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clocking.shift_enable"]
modes = ["func", "mbist"]
reason = "the shift enable register takes rst_n straight from the pin like the phase counter; in these modes test_mode holds its input at 0, so its output is 0 before and after the release and never changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is released through the two-flop synchronizer beside the clk pin"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "mbist"]
reason = "the register-port reset is released through its two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n resets the TAP controller and its instruction register directly, as IEEE 1149.1 asks, with TMS held high while it rises (review finding R8)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "BIST DONE passes the TAP's two-flop synchronizer into the tck domain"

[[crossing]]
scheme = "qualified"
from = ["u_line_banks.gen_plane[*].gen_line[*].u_sram.u_bist_check.fail"]
gated_by = ["u_mbist.done"]
reason = "the fail bits are held once BIST is done and the TAP captures them only after DONE has passed its synchronizer"

# registers that synthesis removes
[[retimed]]
registers = ["u_window.height[0]", "u_window.height[1]", "u_window.operation_rows[2]"]
reason = "the window reads the frame height only in a comparison with 4, which never needs its two low bits, and operation_rows[2] is 1 after every load; synthesis removes the three registers"

[[retimed]]
registers = ["gen_lane*.u_lane.centre_weight"]
reason = "centre_weight loads busy && (count == 2 || count == 17) with the same reset as sum_column[1], and synthesis merges the two registers into the latter"
