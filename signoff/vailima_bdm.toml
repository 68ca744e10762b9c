include = "signoff/vailima_bdm.limits.toml"
design = "design.json"
# the timing audit of the routed block reads about 54,000 data pins on one thread: it took 50
# minutes in run r34 and had not finished after the default time-out of 60 in run r36
patience = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[extra_bench]]
top = "vailima_reset_fill_tb"
files = ["tb/vailima_model_pkg.sv", "tb/vailima_bfm_pkg.sv", "tests/bench/vailima_reset_fill_tb.sv"]
plusargs = ["+test=reset_pins", "+test=order_fill", "+test=reset_drop", "+test=rate_long_4k", "+test=rate_long_2k",
            "+test=rate_long_both", "+test=rate_short_both", "+test=rate_flood", "+test=rate_long_seeds",
            "+test=rate_flood_long", "+test=request_hold", "+test=review_cases"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/vailima_bdm.v"
def = "build/pnr/results/vailima_bdm.def"
gds = "build/pnr/results/vailima_bdm.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every AXI burst starts on a 16-byte line, so the four low address bits are always 0; the port keeps the interconnect's full 40-bit address"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the registers are 32-bit words, so the two low bits of a configuration address are ignored, as AXI4-Lite allows"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n", "rst_flash_n"]
modes = ["func"]
reason = "each reset is an asynchronous input of the SoC, sampled by its domain's two-stage synchronizer"

[frozen]
start = "build/release-1.2/build/pnr/results/vailima_bdm.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 is a new layout of release 1.2's function in an outline of its own; its ports and the order of its pins on each edge are release 1.2's, whose routed layout make release-1.2 rebuilds from its commit"
