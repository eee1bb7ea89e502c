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

# Reset ports, each sampled for assertion and release by a two-flop
# synchronizer without clear in u_reset_tree
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, synchronized for both edges by pbf_reset_sync; the distribution stages after it are ordinary timed registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Bumps for the drop analysis. Each rail has a bump every 43.2 um in both
# directions (every second strap of the M9 mesh), and the VSS bumps sit
# between those of VDD. A bump feeds its M9 strap at three points under its
# 16 um pad.
[power]
sources.VDD = [
  ["M9", 9, 13.44], ["M9", 9, 19.44], ["M9", 9, 25.44],
  ["M9", 52.2, 13.44], ["M9", 52.2, 19.44], ["M9", 52.2, 25.44],
  ["M9", 95.4, 13.44], ["M9", 95.4, 19.44], ["M9", 95.4, 25.44],
  ["M9", 138.6, 13.44], ["M9", 138.6, 19.44], ["M9", 138.6, 25.44],
  ["M9", 181.8, 13.44], ["M9", 181.8, 19.44], ["M9", 181.8, 25.44],
  ["M9", 225, 13.44], ["M9", 225, 19.44], ["M9", 225, 25.44],
  ["M9", 268.2, 13.44], ["M9", 268.2, 19.44], ["M9", 268.2, 25.44],
  ["M9", 311.4, 13.44], ["M9", 311.4, 19.44], ["M9", 311.4, 25.44],
  ["M9", 354.6, 13.44], ["M9", 354.6, 19.44], ["M9", 354.6, 25.44],
  ["M9", 397.8, 13.44], ["M9", 397.8, 19.44], ["M9", 397.8, 25.44],
  ["M9", 441, 13.44], ["M9", 441, 19.44], ["M9", 441, 25.44],
  ["M9", 484.2, 13.44], ["M9", 484.2, 19.44], ["M9", 484.2, 25.44],
  ["M9", 527.4, 13.44], ["M9", 527.4, 19.44], ["M9", 527.4, 25.44],
  ["M9", 9, 56.64], ["M9", 9, 62.64], ["M9", 9, 68.64],
  ["M9", 52.2, 56.64], ["M9", 52.2, 62.64], ["M9", 52.2, 68.64],
  ["M9", 95.4, 56.64], ["M9", 95.4, 62.64], ["M9", 95.4, 68.64],
  ["M9", 138.6, 56.64], ["M9", 138.6, 62.64], ["M9", 138.6, 68.64],
  ["M9", 181.8, 56.64], ["M9", 181.8, 62.64], ["M9", 181.8, 68.64],
  ["M9", 225, 56.64], ["M9", 225, 62.64], ["M9", 225, 68.64],
  ["M9", 268.2, 56.64], ["M9", 268.2, 62.64], ["M9", 268.2, 68.64],
  ["M9", 311.4, 56.64], ["M9", 311.4, 62.64], ["M9", 311.4, 68.64],
  ["M9", 354.6, 56.64], ["M9", 354.6, 62.64], ["M9", 354.6, 68.64],
  ["M9", 397.8, 56.64], ["M9", 397.8, 62.64], ["M9", 397.8, 68.64],
  ["M9", 441, 56.64], ["M9", 441, 62.64], ["M9", 441, 68.64],
  ["M9", 484.2, 56.64], ["M9", 484.2, 62.64], ["M9", 484.2, 68.64],
  ["M9", 527.4, 56.64], ["M9", 527.4, 62.64], ["M9", 527.4, 68.64],
  ["M9", 9, 99.84], ["M9", 9, 105.84], ["M9", 9, 111.84],
  ["M9", 52.2, 99.84], ["M9", 52.2, 105.84], ["M9", 52.2, 111.84],
  ["M9", 95.4, 99.84], ["M9", 95.4, 105.84], ["M9", 95.4, 111.84],
  ["M9", 138.6, 99.84], ["M9", 138.6, 105.84], ["M9", 138.6, 111.84],
  ["M9", 181.8, 99.84], ["M9", 181.8, 105.84], ["M9", 181.8, 111.84],
  ["M9", 225, 99.84], ["M9", 225, 105.84], ["M9", 225, 111.84],
  ["M9", 268.2, 99.84], ["M9", 268.2, 105.84], ["M9", 268.2, 111.84],
  ["M9", 311.4, 99.84], ["M9", 311.4, 105.84], ["M9", 311.4, 111.84],
  ["M9", 354.6, 99.84], ["M9", 354.6, 105.84], ["M9", 354.6, 111.84],
  ["M9", 397.8, 99.84], ["M9", 397.8, 105.84], ["M9", 397.8, 111.84],
  ["M9", 441, 99.84], ["M9", 441, 105.84], ["M9", 441, 111.84],
  ["M9", 484.2, 99.84], ["M9", 484.2, 105.84], ["M9", 484.2, 111.84],
  ["M9", 527.4, 99.84], ["M9", 527.4, 105.84], ["M9", 527.4, 111.84],
  ["M9", 9, 143.04], ["M9", 9, 149.04], ["M9", 9, 155.04],
  ["M9", 52.2, 143.04], ["M9", 52.2, 149.04], ["M9", 52.2, 155.04],
  ["M9", 95.4, 143.04], ["M9", 95.4, 149.04], ["M9", 95.4, 155.04],
  ["M9", 138.6, 143.04], ["M9", 138.6, 149.04], ["M9", 138.6, 155.04],
  ["M9", 181.8, 143.04], ["M9", 181.8, 149.04], ["M9", 181.8, 155.04],
  ["M9", 225, 143.04], ["M9", 225, 149.04], ["M9", 225, 155.04],
  ["M9", 268.2, 143.04], ["M9", 268.2, 149.04], ["M9", 268.2, 155.04],
  ["M9", 311.4, 143.04], ["M9", 311.4, 149.04], ["M9", 311.4, 155.04],
  ["M9", 354.6, 143.04], ["M9", 354.6, 149.04], ["M9", 354.6, 155.04],
  ["M9", 397.8, 143.04], ["M9", 397.8, 149.04], ["M9", 397.8, 155.04],
  ["M9", 441, 143.04], ["M9", 441, 149.04], ["M9", 441, 155.04],
  ["M9", 484.2, 143.04], ["M9", 484.2, 149.04], ["M9", 484.2, 155.04],
  ["M9", 527.4, 143.04], ["M9", 527.4, 149.04], ["M9", 527.4, 155.04],
  ["M9", 9, 186.24], ["M9", 9, 192.24], ["M9", 9, 198.24],
  ["M9", 52.2, 186.24], ["M9", 52.2, 192.24], ["M9", 52.2, 198.24],
  ["M9", 95.4, 186.24], ["M9", 95.4, 192.24], ["M9", 95.4, 198.24],
  ["M9", 138.6, 186.24], ["M9", 138.6, 192.24], ["M9", 138.6, 198.24],
  ["M9", 181.8, 186.24], ["M9", 181.8, 192.24], ["M9", 181.8, 198.24],
  ["M9", 225, 186.24], ["M9", 225, 192.24], ["M9", 225, 198.24],
  ["M9", 268.2, 186.24], ["M9", 268.2, 192.24], ["M9", 268.2, 198.24],
  ["M9", 311.4, 186.24], ["M9", 311.4, 192.24], ["M9", 311.4, 198.24],
  ["M9", 354.6, 186.24], ["M9", 354.6, 192.24], ["M9", 354.6, 198.24],
  ["M9", 397.8, 186.24], ["M9", 397.8, 192.24], ["M9", 397.8, 198.24],
  ["M9", 441, 186.24], ["M9", 441, 192.24], ["M9", 441, 198.24],
  ["M9", 484.2, 186.24], ["M9", 484.2, 192.24], ["M9", 484.2, 198.24],
  ["M9", 527.4, 186.24], ["M9", 527.4, 192.24], ["M9", 527.4, 198.24],
  ["M9", 9, 229.44], ["M9", 9, 235.44], ["M9", 9, 241.44],
  ["M9", 52.2, 229.44], ["M9", 52.2, 235.44], ["M9", 52.2, 241.44],
  ["M9", 95.4, 229.44], ["M9", 95.4, 235.44], ["M9", 95.4, 241.44],
  ["M9", 138.6, 229.44], ["M9", 138.6, 235.44], ["M9", 138.6, 241.44],
  ["M9", 181.8, 229.44], ["M9", 181.8, 235.44], ["M9", 181.8, 241.44],
  ["M9", 225, 229.44], ["M9", 225, 235.44], ["M9", 225, 241.44],
  ["M9", 268.2, 229.44], ["M9", 268.2, 235.44], ["M9", 268.2, 241.44],
  ["M9", 311.4, 229.44], ["M9", 311.4, 235.44], ["M9", 311.4, 241.44],
  ["M9", 354.6, 229.44], ["M9", 354.6, 235.44], ["M9", 354.6, 241.44],
  ["M9", 397.8, 229.44], ["M9", 397.8, 235.44], ["M9", 397.8, 241.44],
  ["M9", 441, 229.44], ["M9", 441, 235.44], ["M9", 441, 241.44],
  ["M9", 484.2, 229.44], ["M9", 484.2, 235.44], ["M9", 484.2, 241.44],
  ["M9", 527.4, 229.44], ["M9", 527.4, 235.44], ["M9", 527.4, 241.44],
  ["M9", 9, 272.64], ["M9", 9, 278.64], ["M9", 9, 284.64],
  ["M9", 52.2, 272.64], ["M9", 52.2, 278.64], ["M9", 52.2, 284.64],
  ["M9", 95.4, 272.64], ["M9", 95.4, 278.64], ["M9", 95.4, 284.64],
  ["M9", 138.6, 272.64], ["M9", 138.6, 278.64], ["M9", 138.6, 284.64],
  ["M9", 181.8, 272.64], ["M9", 181.8, 278.64], ["M9", 181.8, 284.64],
  ["M9", 225, 272.64], ["M9", 225, 278.64], ["M9", 225, 284.64],
  ["M9", 268.2, 272.64], ["M9", 268.2, 278.64], ["M9", 268.2, 284.64],
  ["M9", 311.4, 272.64], ["M9", 311.4, 278.64], ["M9", 311.4, 284.64],
  ["M9", 354.6, 272.64], ["M9", 354.6, 278.64], ["M9", 354.6, 284.64],
  ["M9", 397.8, 272.64], ["M9", 397.8, 278.64], ["M9", 397.8, 284.64],
  ["M9", 441, 272.64], ["M9", 441, 278.64], ["M9", 441, 284.64],
  ["M9", 484.2, 272.64], ["M9", 484.2, 278.64], ["M9", 484.2, 284.64],
  ["M9", 527.4, 272.64], ["M9", 527.4, 278.64], ["M9", 527.4, 284.64]
]
sources.VSS = [
  ["M9", 27, 35.04], ["M9", 27, 41.04], ["M9", 27, 47.04],
  ["M9", 70.2, 35.04], ["M9", 70.2, 41.04], ["M9", 70.2, 47.04],
  ["M9", 113.4, 35.04], ["M9", 113.4, 41.04], ["M9", 113.4, 47.04],
  ["M9", 156.6, 35.04], ["M9", 156.6, 41.04], ["M9", 156.6, 47.04],
  ["M9", 199.8, 35.04], ["M9", 199.8, 41.04], ["M9", 199.8, 47.04],
  ["M9", 243, 35.04], ["M9", 243, 41.04], ["M9", 243, 47.04],
  ["M9", 286.2, 35.04], ["M9", 286.2, 41.04], ["M9", 286.2, 47.04],
  ["M9", 329.4, 35.04], ["M9", 329.4, 41.04], ["M9", 329.4, 47.04],
  ["M9", 372.6, 35.04], ["M9", 372.6, 41.04], ["M9", 372.6, 47.04],
  ["M9", 415.8, 35.04], ["M9", 415.8, 41.04], ["M9", 415.8, 47.04],
  ["M9", 459, 35.04], ["M9", 459, 41.04], ["M9", 459, 47.04],
  ["M9", 502.2, 35.04], ["M9", 502.2, 41.04], ["M9", 502.2, 47.04],
  ["M9", 27, 78.24], ["M9", 27, 84.24], ["M9", 27, 90.24],
  ["M9", 70.2, 78.24], ["M9", 70.2, 84.24], ["M9", 70.2, 90.24],
  ["M9", 113.4, 78.24], ["M9", 113.4, 84.24], ["M9", 113.4, 90.24],
  ["M9", 156.6, 78.24], ["M9", 156.6, 84.24], ["M9", 156.6, 90.24],
  ["M9", 199.8, 78.24], ["M9", 199.8, 84.24], ["M9", 199.8, 90.24],
  ["M9", 243, 78.24], ["M9", 243, 84.24], ["M9", 243, 90.24],
  ["M9", 286.2, 78.24], ["M9", 286.2, 84.24], ["M9", 286.2, 90.24],
  ["M9", 329.4, 78.24], ["M9", 329.4, 84.24], ["M9", 329.4, 90.24],
  ["M9", 372.6, 78.24], ["M9", 372.6, 84.24], ["M9", 372.6, 90.24],
  ["M9", 415.8, 78.24], ["M9", 415.8, 84.24], ["M9", 415.8, 90.24],
  ["M9", 459, 78.24], ["M9", 459, 84.24], ["M9", 459, 90.24],
  ["M9", 502.2, 78.24], ["M9", 502.2, 84.24], ["M9", 502.2, 90.24],
  ["M9", 27, 121.44], ["M9", 27, 127.44], ["M9", 27, 133.44],
  ["M9", 70.2, 121.44], ["M9", 70.2, 127.44], ["M9", 70.2, 133.44],
  ["M9", 113.4, 121.44], ["M9", 113.4, 127.44], ["M9", 113.4, 133.44],
  ["M9", 156.6, 121.44], ["M9", 156.6, 127.44], ["M9", 156.6, 133.44],
  ["M9", 199.8, 121.44], ["M9", 199.8, 127.44], ["M9", 199.8, 133.44],
  ["M9", 243, 121.44], ["M9", 243, 127.44], ["M9", 243, 133.44],
  ["M9", 286.2, 121.44], ["M9", 286.2, 127.44], ["M9", 286.2, 133.44],
  ["M9", 329.4, 121.44], ["M9", 329.4, 127.44], ["M9", 329.4, 133.44],
  ["M9", 372.6, 121.44], ["M9", 372.6, 127.44], ["M9", 372.6, 133.44],
  ["M9", 415.8, 121.44], ["M9", 415.8, 127.44], ["M9", 415.8, 133.44],
  ["M9", 459, 121.44], ["M9", 459, 127.44], ["M9", 459, 133.44],
  ["M9", 502.2, 121.44], ["M9", 502.2, 127.44], ["M9", 502.2, 133.44],
  ["M9", 27, 164.64], ["M9", 27, 170.64], ["M9", 27, 176.64],
  ["M9", 70.2, 164.64], ["M9", 70.2, 170.64], ["M9", 70.2, 176.64],
  ["M9", 113.4, 164.64], ["M9", 113.4, 170.64], ["M9", 113.4, 176.64],
  ["M9", 156.6, 164.64], ["M9", 156.6, 170.64], ["M9", 156.6, 176.64],
  ["M9", 199.8, 164.64], ["M9", 199.8, 170.64], ["M9", 199.8, 176.64],
  ["M9", 243, 164.64], ["M9", 243, 170.64], ["M9", 243, 176.64],
  ["M9", 286.2, 164.64], ["M9", 286.2, 170.64], ["M9", 286.2, 176.64],
  ["M9", 329.4, 164.64], ["M9", 329.4, 170.64], ["M9", 329.4, 176.64],
  ["M9", 372.6, 164.64], ["M9", 372.6, 170.64], ["M9", 372.6, 176.64],
  ["M9", 415.8, 164.64], ["M9", 415.8, 170.64], ["M9", 415.8, 176.64],
  ["M9", 459, 164.64], ["M9", 459, 170.64], ["M9", 459, 176.64],
  ["M9", 502.2, 164.64], ["M9", 502.2, 170.64], ["M9", 502.2, 176.64],
  ["M9", 27, 207.84], ["M9", 27, 213.84], ["M9", 27, 219.84],
  ["M9", 70.2, 207.84], ["M9", 70.2, 213.84], ["M9", 70.2, 219.84],
  ["M9", 113.4, 207.84], ["M9", 113.4, 213.84], ["M9", 113.4, 219.84],
  ["M9", 156.6, 207.84], ["M9", 156.6, 213.84], ["M9", 156.6, 219.84],
  ["M9", 199.8, 207.84], ["M9", 199.8, 213.84], ["M9", 199.8, 219.84],
  ["M9", 243, 207.84], ["M9", 243, 213.84], ["M9", 243, 219.84],
  ["M9", 286.2, 207.84], ["M9", 286.2, 213.84], ["M9", 286.2, 219.84],
  ["M9", 329.4, 207.84], ["M9", 329.4, 213.84], ["M9", 329.4, 219.84],
  ["M9", 372.6, 207.84], ["M9", 372.6, 213.84], ["M9", 372.6, 219.84],
  ["M9", 415.8, 207.84], ["M9", 415.8, 213.84], ["M9", 415.8, 219.84],
  ["M9", 459, 207.84], ["M9", 459, 213.84], ["M9", 459, 219.84],
  ["M9", 502.2, 207.84], ["M9", 502.2, 213.84], ["M9", 502.2, 219.84],
  ["M9", 27, 251.04], ["M9", 27, 257.04], ["M9", 27, 263.04],
  ["M9", 70.2, 251.04], ["M9", 70.2, 257.04], ["M9", 70.2, 263.04],
  ["M9", 113.4, 251.04], ["M9", 113.4, 257.04], ["M9", 113.4, 263.04],
  ["M9", 156.6, 251.04], ["M9", 156.6, 257.04], ["M9", 156.6, 263.04],
  ["M9", 199.8, 251.04], ["M9", 199.8, 257.04], ["M9", 199.8, 263.04],
  ["M9", 243, 251.04], ["M9", 243, 257.04], ["M9", 243, 263.04],
  ["M9", 286.2, 251.04], ["M9", 286.2, 257.04], ["M9", 286.2, 263.04],
  ["M9", 329.4, 251.04], ["M9", 329.4, 257.04], ["M9", 329.4, 263.04],
  ["M9", 372.6, 251.04], ["M9", 372.6, 257.04], ["M9", 372.6, 263.04],
  ["M9", 415.8, 251.04], ["M9", 415.8, 257.04], ["M9", 415.8, 263.04],
  ["M9", 459, 251.04], ["M9", 459, 257.04], ["M9", 459, 263.04],
  ["M9", 502.2, 251.04], ["M9", 502.2, 257.04], ["M9", 502.2, 263.04]
]
