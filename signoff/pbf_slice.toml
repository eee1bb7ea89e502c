# Sign-off of the slice partition
include = "signoff/pbf_slice.limits.toml"
design = "designs/pbf_slice.json"

[files]
synth = "build/pbf_slice/synth/pbf_slice.v"
def = "build/pbf_slice/6_final.def"
gds = "build/pbf_slice/6_final.gds"

# The library set without SLVT cells, so that an SLVT cell cannot pass the GDS merge
[platform]
lef = ["build/tech/asap7/lef/asap7_tech_1x_201209.lef", "build/tech/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/tech/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/tech/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/tech/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

# Port budgets, derived in Constraints, "Slice ports"
[[timing.port]]
name = ["src_bank_select*", "bank_rsp_engine_select*"]
modes = ["func"]
output_ns = [0.0, 0.963]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["src_valid", "src_payload*", "bank_rsp_valid", "bank_rsp_payload*"]
modes = ["func"]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["src_ready", "bank_rsp_pop"]
modes = ["func"]
input_ns = [0.0, 0.873]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bank_req_*", "rob_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bank_credit"]
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pbf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbf_slice_shift.sdc"]

# The kit's model ORs each write into the old word, so the project's own model,
# in which a write replaces the word, stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Ring node crossings, all inside the two held-data handshakes and the busy flag
[[crossing]]
scheme = "synchroniser"
from = ["u_control_handshake.request", "u_control_handshake.acknowledge", "u_status_handshake.request", "u_status_handshake.acknowledge", "u_counters.copy_pending"]
reason = "request and acknowledge toggles of the handshakes, and the core's busy flag, each into a two-flop pbf_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage"]
reason = "the ring domain's reset level into a two-flop pbf_sync on core_clk, whose output resets the core side's handshake toggles"

[[crossing]]
scheme = "qualified"
from = ["u_control_handshake.held", "u_status_handshake.held"]
to = ["u_control_handshake.dst_data", "u_status_handshake.dst_data"]
reason = "held data, loaded by the destination's clock gate only after the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the slice number"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
