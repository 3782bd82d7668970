include = "signoff/makalu_l1d.limits.toml"
design = "design.json"

# reg_clk is clk divided by two outside the bank, with rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/results/asap7/makalu_l1d/base/1_synth.v"
odb = "build/flow/results/asap7/makalu_l1d/base/6_final.odb"
gds = "build/flow/results/asap7/makalu_l1d/base/6_final.gds"

# macros: the kit ships no model of either size
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/makalu_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/makalu_l1d_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the ports stand in the RTL with outputs tied low"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "AXI4-Lite protection bits carry no meaning for this register block"
