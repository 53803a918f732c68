include = ["signoff/dir_slice.limits.toml", "signoff/dir_slice.budget.toml"]
design = "tests/cases/eco_slice/design.json"

# The release layout and the slice ECO trial's build; -D points sign-off at other builds of them
[vars]
slice_build = "build/dir_slice"
eco_build = "build/eco_slice"

[files]
synth = "$eco_build/synth/dir_slice/dir_slice.v"
def = "$eco_build/9_eco.def"
gds = "$eco_build/dir_slice.gds"

# A metal-only change: the same cells in the same places, fill too, and the same pins and outline
[frozen]
start = "$slice_build/8_final.def"
keep = ["base_layers", "pins", "outline"]

[power]
# The slice's power workload: the peak run of the trial's bench, as in the slice's own sign-off
workload = "test=peak,seed=12"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "slices_on"
sdc = ["constraints/dir_slice/slices_on.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/dir_slice/slices_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dir_slice/scan_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/dir_mem_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops, joins scan_en to them and to the clock gates, and stitches the four chains after the first global placement; scan_en is low in functional mode"
