include = "signoff/krems_fpf.limits.toml"
name = "krems_fpf-$variant"
design = "design.json"
patience = 4

# power variants: func (sustained workload) and shift (random chain data),
# each over the window that its run prints
[vars]
variant = "func"
power_run = "test=workload"

[power]
mode = "$variant"
workload = "$power_run"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/krems_fpf/synth.v"
odb = "build/krems_fpf/final.odb"
gds = "build/krems_fpf/final.gds"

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

# scan ports stand in the rtl with outputs tied low and are stitched at scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the rtl ties scan_out low"

# review finding R7: a macro that ignores the bit mask must fail memory BIST
[[fault]]
patch = "tests/faults/sram_ignores_mask.patch"
fails = "bench:run/test=mbist"
