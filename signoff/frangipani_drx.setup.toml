design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/flow/synth/frangipani_drx.v"
def = "build/flow/results/ihp-sg13g2/frangipani_drx/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/frangipani_drx/base/6_final.gds"

[[rebuilt]]
committed = "views/frangipani_drx.lef"
built = "build/views/frangipani_drx.lef"

[[rebuilt]]
committed = "views/frangipani_drx_*.lib"
built = "build/views/frangipani_drx_*.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test mode hands the reset pins straight to the flops so that scan controls reset"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement and the lockup latch is added then"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the clk_fabric flops to the clk_core flops"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "AXI4-Lite inputs that no register uses: byte-address bits below the word, the protection bits, and the top byte lane, since no register field reaches bit 24 with a write"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access completes with OKAY, unmapped and read-only addresses included, as the interface specification states"


# release 2.0 targets: release 1.2's power limit and the turnaround limit,
# which the worst of the sustained linear and wide runs must meet
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "bench_turnaround_cycles"
max = 60000

# the BIST gate bench of make bench-bist-gate: it makes the cases the locked
# bench does not, among them the race between arming and a BIST grant, and
# judges them at the ports; sign-off counts it for coverage and mutants,
# though not at a release. The gate checks that make bench-bist-gate binds
# into the top reach into its units by name, and sign-off's mutant runs
# read the design flattened, so they are left out here
[[extra_bench]]
top = "bist_gate_tb"
files = ["tests/bench/bist_gate_tb.sv"]
plusargs = ["+test=bist_gate"]

# the pilot estimator's turn back serves only subcarriers with k mod 4 not
# 0, so its table index 3k mod 32 is never a multiple of 4
[[coverage.exclude]]
module = "drx_pilot"
text = ["3'd4: magnitude = 16'sd23170;", "default: magnitude = 16'sd0;"]
reason = "turn-back index 3k mod 32 is a multiple of 4 only on pilots, which keep their own value"
