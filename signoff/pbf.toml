# Sign-off of the top, with the slice as a hardened block
include = "signoff/pbf.limits.toml"
design = "design.json"

[files]
synth = "build/pbf/synth/pbf.v"
def = "build/pbf/6_final.def"
gds = "build/pbf/6_final.gds"

# The library set without SLVT cells, so that an SLVT cell cannot pass the GDS merge
[platform]
lef = ["build/tech/asap7/lef/asap7_tech_1x_201209.lef", "build/tech/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/tech/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/tech/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/tech/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/pbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbf_shift.sdc"]

[[macro]]
name = "pbf_slice"
lef = "build/pbf_slice/pbf_slice.lef"
gds = "build/pbf_slice/6_final.gds"
lib = { slow = "build/pbf_slice/pbf_slice_ss.lib", typical = "build/pbf_slice/pbf_slice_tt.lib", fast = "build/pbf_slice/pbf_slice_ff.lib" }

# The kit's model ORs each write into the old word, so the project's own model,
# in which a write replaces the word, stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Reset roots. Each reset's assertion passes, by design, the clear pins of its
# synchronizer and distribution stages to the logic, the clock gates and the
# SRAM enables, so the structural reset scheme does not apply.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "assert at once through the clearing synchronizer and distribution stages, so that no port accepts a transfer in reset; release passes the two-stage synchronizer in u_reset_tree"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds the distributed resets inactive; the reset ports then reach only the clear pins of the unscanned synchronizer and distribution stages"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
