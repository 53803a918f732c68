include = ["signoff/dir_top.limits.toml", "signoff/dir_top.sources.toml"]
design = "design.json"

# The timing audits of the top's 66,000 cells ran past sign-off's default time-out in the third run
patience = 6

# clk_cfg is divided from clk_core outside the block, and its rising edges fall on clk_core rising edges
related_clocks = [["clk_core", "clk_cfg"]]

# The slice layout's views; -D slice_views=FOLDER points the top at others
[vars]
slice_views = "build/dir_slice/views"

[files]
synth = "build/synth/dir_top/dir_top.v"
def = "build/dir_top/8_final.def"
gds = "build/dir_top/dir_top.gds"

# The sustained window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "slices_on"
sdc = ["constraints/dir_top/slices_on.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/dir_top/slices_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dir_top/scan_shift.sdc"]

# Head buffers
[[macro]]
name = "fakeregfile_128x64"
model = ["models/dir_mem_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

# Directory macros inside each slice
[[macro]]
name = "fakeram7_128x64"
model = ["models/dir_mem_fault_pkg.sv", "models/fakeram7_128x64.sv"]

# The hardened slice, by the views of its own layout
[[macro]]
name = "dir_slice"
lef = "$slice_views/dir_slice.lef"
gds = "$slice_views/dir_slice.gds"
lib = { slow = "$slice_views/dir_slice_SS.lib", typical = "$slice_views/dir_slice_TT.lib", fast = "$slice_views/dir_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the top's four chains after the first global placement; the slices' chains pass through; scan_en is low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the asynchronous chip reset reaches only its two-register synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_dir_good"]
reason = "the regulator's power-good is asynchronous and passes a two-register synchronizer on clk_core"

# Reserved and fixed fields of the head flits
[[allow]]
what = "constant_output"
names = [
  "head*_rsp_data[20]", "head*_rsp_data[21]", "head*_rsp_data[22]", "head*_rsp_data[23]",
  "head*_rsp_data[24]", "head*_rsp_data[25]", "head*_rsp_data[26]", "head*_rsp_data[27]",
  "head*_rsp_data[28]", "head*_rsp_data[29]", "head*_rsp_data[30]", "head*_rsp_data[31]",
  "head*_rsp_data[32]", "head*_rsp_data[33]", "head*_rsp_data[34]", "head*_rsp_data[35]",
  "head*_rsp_data[36]", "head*_rsp_data[37]", "head*_rsp_data[38]", "head*_rsp_data[39]",
  "head*_rsp_data[40]", "head*_rsp_data[41]", "head*_rsp_data[42]", "head*_rsp_data[43]",
  "head*_rsp_data[44]", "head*_rsp_data[45]", "head*_rsp_data[46]", "head*_rsp_data[47]",
  "head*_rsp_data[48]", "head*_rsp_data[49]", "head*_rsp_data[50]", "head*_rsp_data[51]",
  "head*_rsp_data[52]", "head*_rsp_data[53]", "head*_rsp_data[54]", "head*_rsp_data[55]",
  "head*_rsp_data[56]", "head*_rsp_data[57]", "head*_rsp_data[58]", "head*_rsp_data[59]",
  "head*_rsp_data[60]", "head*_rsp_data[61]", "head*_rsp_data[62]", "head*_rsp_data[63]"
]
reason = "bits 63:20 of an NDR flit are reserved and driven 0"

[[allow]]
what = "constant_output"
names = [
  "head*_bisnp_data[0]", "head*_bisnp_data[1]", "head*_bisnp_data[2]", "head*_bisnp_data[3]",
  "head*_bisnp_data[63]"
]
reason = "BISnpInv is the only BISnp opcode, and bit 63 is reserved"

[[allow]]
what = "unread_input"
names = [
  "head*_req_data[63]", "head*_rwd_data[63]",
  "head*_birsp_data[18]", "head*_birsp_data[19]", "head*_birsp_data[20]", "head*_birsp_data[21]",
  "head*_birsp_data[22]", "head*_birsp_data[23]", "head*_birsp_data[24]", "head*_birsp_data[25]",
  "head*_birsp_data[26]", "head*_birsp_data[27]", "head*_birsp_data[28]", "head*_birsp_data[29]",
  "head*_birsp_data[30]", "head*_birsp_data[31]"
]
reason = "reserved bits of the Req, RwD and BIRsp flits are ignored on input"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, and address bits 1:0 are ignored"
