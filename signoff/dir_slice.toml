include = ["signoff/dir_slice.limits.toml", "signoff/dir_slice.budget.toml"]
design = "designs/dir_slice.json"

# The slice layout's folder; -D slice_build=FOLDER points sign-off at another build of it
[vars]
slice_build = "build/dir_slice"

[files]
synth = "build/synth/dir_slice/dir_slice.v"
def = "$slice_build/8_final.def"
gds = "$slice_build/views/dir_slice.gds"

# Peak activity: a lookup a cycle from random hosts on lines shared by all 16 hosts, every way of every
# set valid. The window leaves out the install and the probes after it.
[power]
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
