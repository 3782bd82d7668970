include = "signoff/makalu_l1d.limits.toml"

# written by make final-eco1-src: the patched design.json, its sources under build/final_eco1/src
design = "build/final_eco1/design.json"

# reg_clk is clk divided by two outside the bank, with rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[vars]
flow_variant = "final_eco1"

# The revision is laid out by the final drop's flow from a synthesis of its own sources, the
# netlist that the layout is proved against.
[files]
synth = "build/flow/results/asap7/makalu_l1d/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/makalu_l1d/$flow_variant/6_final.odb"
gds = "build/flow/results/asap7/makalu_l1d/$flow_variant/6_final.gds"

# The revision replaces the final drop in the chip, so it keeps the final drop's outline and
# pins. Macro placement and the grid are held by the DEF comparison (make compare-defs).
[frozen]
start = "build/flow/results/asap7/makalu_l1d/final/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# supply
# The chip's M8 stripes run west to east every 32.4 um for each net (nine of the block's 3.6 um
# M7 pitches), VSS offset from VDD by half that, and feed every M7 strap of their net where they
# cross it. The drop is analysed from those crossings, on the strap centres.
[power]
# feed points: written by scripts/supply_sources.py
sources.VDD = [
  ["M7", 6.066, 21.6], ["M7", 9.666, 21.6], ["M7", 13.266, 21.6], ["M7", 16.866, 21.6], ["M7", 20.466, 21.6],
  ["M7", 24.066, 21.6], ["M7", 27.666, 21.6], ["M7", 31.266, 21.6], ["M7", 34.866, 21.6], ["M7", 38.466, 21.6],
  ["M7", 42.066, 21.6], ["M7", 45.666, 21.6], ["M7", 49.266, 21.6], ["M7", 52.866, 21.6], ["M7", 56.466, 21.6],
  ["M7", 60.066, 21.6], ["M7", 63.666, 21.6], ["M7", 67.266, 21.6], ["M7", 70.866, 21.6], ["M7", 74.466, 21.6],
  ["M7", 78.066, 21.6], ["M7", 81.666, 21.6], ["M7", 85.266, 21.6], ["M7", 88.866, 21.6], ["M7", 92.466, 21.6],
  ["M7", 96.066, 21.6], ["M7", 99.666, 21.6], ["M7", 103.266, 21.6], ["M7", 106.866, 21.6], ["M7", 110.466, 21.6],
  ["M7", 114.066, 21.6], ["M7", 117.666, 21.6], ["M7", 121.266, 21.6], ["M7", 124.866, 21.6], ["M7", 128.466, 21.6],
  ["M7", 132.066, 21.6], ["M7", 135.666, 21.6], ["M7", 139.266, 21.6], ["M7", 142.866, 21.6], ["M7", 146.466, 21.6],
  ["M7", 150.066, 21.6], ["M7", 153.666, 21.6], ["M7", 157.266, 21.6], ["M7", 160.866, 21.6], ["M7", 164.466, 21.6],
  ["M7", 168.066, 21.6], ["M7", 171.666, 21.6], ["M7", 175.266, 21.6], ["M7", 178.866, 21.6], ["M7", 182.466, 21.6],
  ["M7", 186.066, 21.6], ["M7", 189.666, 21.6], ["M7", 193.266, 21.6], ["M7", 196.866, 21.6], ["M7", 200.466, 21.6],
  ["M7", 204.066, 21.6], ["M7", 6.066, 54.0], ["M7", 9.666, 54.0], ["M7", 13.266, 54.0], ["M7", 16.866, 54.0],
  ["M7", 20.466, 54.0], ["M7", 24.066, 54.0], ["M7", 27.666, 54.0], ["M7", 31.266, 54.0], ["M7", 34.866, 54.0],
  ["M7", 38.466, 54.0], ["M7", 42.066, 54.0], ["M7", 45.666, 54.0], ["M7", 49.266, 54.0], ["M7", 52.866, 54.0],
  ["M7", 56.466, 54.0], ["M7", 60.066, 54.0], ["M7", 63.666, 54.0], ["M7", 67.266, 54.0], ["M7", 70.866, 54.0],
  ["M7", 74.466, 54.0], ["M7", 78.066, 54.0], ["M7", 81.666, 54.0], ["M7", 85.266, 54.0], ["M7", 88.866, 54.0],
  ["M7", 92.466, 54.0], ["M7", 96.066, 54.0], ["M7", 99.666, 54.0], ["M7", 103.266, 54.0], ["M7", 106.866, 54.0],
  ["M7", 110.466, 54.0], ["M7", 114.066, 54.0], ["M7", 117.666, 54.0], ["M7", 121.266, 54.0], ["M7", 124.866, 54.0],
  ["M7", 128.466, 54.0], ["M7", 132.066, 54.0], ["M7", 135.666, 54.0], ["M7", 139.266, 54.0], ["M7", 142.866, 54.0],
  ["M7", 146.466, 54.0], ["M7", 150.066, 54.0], ["M7", 153.666, 54.0], ["M7", 157.266, 54.0], ["M7", 160.866, 54.0],
  ["M7", 164.466, 54.0], ["M7", 168.066, 54.0], ["M7", 171.666, 54.0], ["M7", 175.266, 54.0], ["M7", 178.866, 54.0],
  ["M7", 182.466, 54.0], ["M7", 186.066, 54.0], ["M7", 189.666, 54.0], ["M7", 193.266, 54.0], ["M7", 196.866, 54.0],
  ["M7", 200.466, 54.0], ["M7", 204.066, 54.0], ["M7", 6.066, 86.4], ["M7", 9.666, 86.4], ["M7", 13.266, 86.4],
  ["M7", 16.866, 86.4], ["M7", 20.466, 86.4], ["M7", 24.066, 86.4], ["M7", 27.666, 86.4], ["M7", 31.266, 86.4],
  ["M7", 34.866, 86.4], ["M7", 38.466, 86.4], ["M7", 42.066, 86.4], ["M7", 45.666, 86.4], ["M7", 49.266, 86.4],
  ["M7", 52.866, 86.4], ["M7", 56.466, 86.4], ["M7", 60.066, 86.4], ["M7", 63.666, 86.4], ["M7", 67.266, 86.4],
  ["M7", 70.866, 86.4], ["M7", 74.466, 86.4], ["M7", 78.066, 86.4], ["M7", 81.666, 86.4], ["M7", 85.266, 86.4],
  ["M7", 88.866, 86.4], ["M7", 92.466, 86.4], ["M7", 96.066, 86.4], ["M7", 99.666, 86.4], ["M7", 103.266, 86.4],
  ["M7", 106.866, 86.4], ["M7", 110.466, 86.4], ["M7", 114.066, 86.4], ["M7", 117.666, 86.4], ["M7", 121.266, 86.4],
  ["M7", 124.866, 86.4], ["M7", 128.466, 86.4], ["M7", 132.066, 86.4], ["M7", 135.666, 86.4], ["M7", 139.266, 86.4],
  ["M7", 142.866, 86.4], ["M7", 146.466, 86.4], ["M7", 150.066, 86.4], ["M7", 153.666, 86.4], ["M7", 157.266, 86.4],
  ["M7", 160.866, 86.4], ["M7", 164.466, 86.4], ["M7", 168.066, 86.4], ["M7", 171.666, 86.4], ["M7", 175.266, 86.4],
  ["M7", 178.866, 86.4], ["M7", 182.466, 86.4], ["M7", 186.066, 86.4], ["M7", 189.666, 86.4], ["M7", 193.266, 86.4],
  ["M7", 196.866, 86.4], ["M7", 200.466, 86.4], ["M7", 204.066, 86.4], ["M7", 6.066, 118.8], ["M7", 9.666, 118.8],
  ["M7", 13.266, 118.8], ["M7", 16.866, 118.8], ["M7", 20.466, 118.8], ["M7", 24.066, 118.8], ["M7", 27.666, 118.8],
  ["M7", 31.266, 118.8], ["M7", 34.866, 118.8], ["M7", 38.466, 118.8], ["M7", 42.066, 118.8], ["M7", 45.666, 118.8],
  ["M7", 49.266, 118.8], ["M7", 52.866, 118.8], ["M7", 56.466, 118.8], ["M7", 60.066, 118.8], ["M7", 63.666, 118.8],
  ["M7", 67.266, 118.8], ["M7", 70.866, 118.8], ["M7", 74.466, 118.8], ["M7", 78.066, 118.8], ["M7", 81.666, 118.8],
  ["M7", 85.266, 118.8], ["M7", 88.866, 118.8], ["M7", 92.466, 118.8], ["M7", 96.066, 118.8], ["M7", 99.666, 118.8],
  ["M7", 103.266, 118.8], ["M7", 106.866, 118.8], ["M7", 110.466, 118.8], ["M7", 114.066, 118.8], ["M7", 117.666, 118.8],
  ["M7", 121.266, 118.8], ["M7", 124.866, 118.8], ["M7", 128.466, 118.8], ["M7", 132.066, 118.8], ["M7", 135.666, 118.8],
  ["M7", 139.266, 118.8], ["M7", 142.866, 118.8], ["M7", 146.466, 118.8], ["M7", 150.066, 118.8], ["M7", 153.666, 118.8],
  ["M7", 157.266, 118.8], ["M7", 160.866, 118.8], ["M7", 164.466, 118.8], ["M7", 168.066, 118.8], ["M7", 171.666, 118.8],
  ["M7", 175.266, 118.8], ["M7", 178.866, 118.8], ["M7", 182.466, 118.8], ["M7", 186.066, 118.8], ["M7", 189.666, 118.8],
  ["M7", 193.266, 118.8], ["M7", 196.866, 118.8], ["M7", 200.466, 118.8], ["M7", 204.066, 118.8]
]
sources.VSS = [
  ["M7", 4.266, 5.4], ["M7", 7.866, 5.4], ["M7", 11.466, 5.4], ["M7", 15.066, 5.4], ["M7", 18.666, 5.4],
  ["M7", 22.266, 5.4], ["M7", 25.866, 5.4], ["M7", 29.466, 5.4], ["M7", 33.066, 5.4], ["M7", 36.666, 5.4],
  ["M7", 40.266, 5.4], ["M7", 43.866, 5.4], ["M7", 47.466, 5.4], ["M7", 51.066, 5.4], ["M7", 54.666, 5.4],
  ["M7", 58.266, 5.4], ["M7", 61.866, 5.4], ["M7", 65.466, 5.4], ["M7", 69.066, 5.4], ["M7", 72.666, 5.4],
  ["M7", 76.266, 5.4], ["M7", 79.866, 5.4], ["M7", 83.466, 5.4], ["M7", 87.066, 5.4], ["M7", 90.666, 5.4],
  ["M7", 94.266, 5.4], ["M7", 97.866, 5.4], ["M7", 101.466, 5.4], ["M7", 105.066, 5.4], ["M7", 108.666, 5.4],
  ["M7", 112.266, 5.4], ["M7", 115.866, 5.4], ["M7", 119.466, 5.4], ["M7", 123.066, 5.4], ["M7", 126.666, 5.4],
  ["M7", 130.266, 5.4], ["M7", 133.866, 5.4], ["M7", 137.466, 5.4], ["M7", 141.066, 5.4], ["M7", 144.666, 5.4],
  ["M7", 148.266, 5.4], ["M7", 151.866, 5.4], ["M7", 155.466, 5.4], ["M7", 159.066, 5.4], ["M7", 162.666, 5.4],
  ["M7", 166.266, 5.4], ["M7", 169.866, 5.4], ["M7", 173.466, 5.4], ["M7", 177.066, 5.4], ["M7", 180.666, 5.4],
  ["M7", 184.266, 5.4], ["M7", 187.866, 5.4], ["M7", 191.466, 5.4], ["M7", 195.066, 5.4], ["M7", 198.666, 5.4],
  ["M7", 202.266, 5.4], ["M7", 205.866, 5.4], ["M7", 4.266, 37.8], ["M7", 7.866, 37.8], ["M7", 11.466, 37.8],
  ["M7", 15.066, 37.8], ["M7", 18.666, 37.8], ["M7", 22.266, 37.8], ["M7", 25.866, 37.8], ["M7", 29.466, 37.8],
  ["M7", 33.066, 37.8], ["M7", 36.666, 37.8], ["M7", 40.266, 37.8], ["M7", 43.866, 37.8], ["M7", 47.466, 37.8],
  ["M7", 51.066, 37.8], ["M7", 54.666, 37.8], ["M7", 58.266, 37.8], ["M7", 61.866, 37.8], ["M7", 65.466, 37.8],
  ["M7", 69.066, 37.8], ["M7", 72.666, 37.8], ["M7", 76.266, 37.8], ["M7", 79.866, 37.8], ["M7", 83.466, 37.8],
  ["M7", 87.066, 37.8], ["M7", 90.666, 37.8], ["M7", 94.266, 37.8], ["M7", 97.866, 37.8], ["M7", 101.466, 37.8],
  ["M7", 105.066, 37.8], ["M7", 108.666, 37.8], ["M7", 112.266, 37.8], ["M7", 115.866, 37.8], ["M7", 119.466, 37.8],
  ["M7", 123.066, 37.8], ["M7", 126.666, 37.8], ["M7", 130.266, 37.8], ["M7", 133.866, 37.8], ["M7", 137.466, 37.8],
  ["M7", 141.066, 37.8], ["M7", 144.666, 37.8], ["M7", 148.266, 37.8], ["M7", 151.866, 37.8], ["M7", 155.466, 37.8],
  ["M7", 159.066, 37.8], ["M7", 162.666, 37.8], ["M7", 166.266, 37.8], ["M7", 169.866, 37.8], ["M7", 173.466, 37.8],
  ["M7", 177.066, 37.8], ["M7", 180.666, 37.8], ["M7", 184.266, 37.8], ["M7", 187.866, 37.8], ["M7", 191.466, 37.8],
  ["M7", 195.066, 37.8], ["M7", 198.666, 37.8], ["M7", 202.266, 37.8], ["M7", 205.866, 37.8], ["M7", 4.266, 70.2],
  ["M7", 7.866, 70.2], ["M7", 11.466, 70.2], ["M7", 15.066, 70.2], ["M7", 18.666, 70.2], ["M7", 22.266, 70.2],
  ["M7", 25.866, 70.2], ["M7", 29.466, 70.2], ["M7", 33.066, 70.2], ["M7", 36.666, 70.2], ["M7", 40.266, 70.2],
  ["M7", 43.866, 70.2], ["M7", 47.466, 70.2], ["M7", 51.066, 70.2], ["M7", 54.666, 70.2], ["M7", 58.266, 70.2],
  ["M7", 61.866, 70.2], ["M7", 65.466, 70.2], ["M7", 69.066, 70.2], ["M7", 72.666, 70.2], ["M7", 76.266, 70.2],
  ["M7", 79.866, 70.2], ["M7", 83.466, 70.2], ["M7", 87.066, 70.2], ["M7", 90.666, 70.2], ["M7", 94.266, 70.2],
  ["M7", 97.866, 70.2], ["M7", 101.466, 70.2], ["M7", 105.066, 70.2], ["M7", 108.666, 70.2], ["M7", 112.266, 70.2],
  ["M7", 115.866, 70.2], ["M7", 119.466, 70.2], ["M7", 123.066, 70.2], ["M7", 126.666, 70.2], ["M7", 130.266, 70.2],
  ["M7", 133.866, 70.2], ["M7", 137.466, 70.2], ["M7", 141.066, 70.2], ["M7", 144.666, 70.2], ["M7", 148.266, 70.2],
  ["M7", 151.866, 70.2], ["M7", 155.466, 70.2], ["M7", 159.066, 70.2], ["M7", 162.666, 70.2], ["M7", 166.266, 70.2],
  ["M7", 169.866, 70.2], ["M7", 173.466, 70.2], ["M7", 177.066, 70.2], ["M7", 180.666, 70.2], ["M7", 184.266, 70.2],
  ["M7", 187.866, 70.2], ["M7", 191.466, 70.2], ["M7", 195.066, 70.2], ["M7", 198.666, 70.2], ["M7", 202.266, 70.2],
  ["M7", 205.866, 70.2], ["M7", 4.266, 102.6], ["M7", 7.866, 102.6], ["M7", 11.466, 102.6], ["M7", 15.066, 102.6],
  ["M7", 18.666, 102.6], ["M7", 22.266, 102.6], ["M7", 25.866, 102.6], ["M7", 29.466, 102.6], ["M7", 33.066, 102.6],
  ["M7", 36.666, 102.6], ["M7", 40.266, 102.6], ["M7", 43.866, 102.6], ["M7", 47.466, 102.6], ["M7", 51.066, 102.6],
  ["M7", 54.666, 102.6], ["M7", 58.266, 102.6], ["M7", 61.866, 102.6], ["M7", 65.466, 102.6], ["M7", 69.066, 102.6],
  ["M7", 72.666, 102.6], ["M7", 76.266, 102.6], ["M7", 79.866, 102.6], ["M7", 83.466, 102.6], ["M7", 87.066, 102.6],
  ["M7", 90.666, 102.6], ["M7", 94.266, 102.6], ["M7", 97.866, 102.6], ["M7", 101.466, 102.6], ["M7", 105.066, 102.6],
  ["M7", 108.666, 102.6], ["M7", 112.266, 102.6], ["M7", 115.866, 102.6], ["M7", 119.466, 102.6], ["M7", 123.066, 102.6],
  ["M7", 126.666, 102.6], ["M7", 130.266, 102.6], ["M7", 133.866, 102.6], ["M7", 137.466, 102.6], ["M7", 141.066, 102.6],
  ["M7", 144.666, 102.6], ["M7", 148.266, 102.6], ["M7", 151.866, 102.6], ["M7", 155.466, 102.6], ["M7", 159.066, 102.6],
  ["M7", 162.666, 102.6], ["M7", 166.266, 102.6], ["M7", 169.866, 102.6], ["M7", 173.466, 102.6], ["M7", 177.066, 102.6],
  ["M7", 180.666, 102.6], ["M7", 184.266, 102.6], ["M7", 187.866, 102.6], ["M7", 191.466, 102.6], ["M7", 195.066, 102.6],
  ["M7", 198.666, 102.6], ["M7", 202.266, 102.6], ["M7", 205.866, 102.6], ["M7", 4.266, 135.0], ["M7", 7.866, 135.0],
  ["M7", 11.466, 135.0], ["M7", 15.066, 135.0], ["M7", 18.666, 135.0], ["M7", 22.266, 135.0], ["M7", 25.866, 135.0],
  ["M7", 29.466, 135.0], ["M7", 33.066, 135.0], ["M7", 36.666, 135.0], ["M7", 40.266, 135.0], ["M7", 43.866, 135.0],
  ["M7", 47.466, 135.0], ["M7", 51.066, 135.0], ["M7", 54.666, 135.0], ["M7", 58.266, 135.0], ["M7", 61.866, 135.0],
  ["M7", 65.466, 135.0], ["M7", 69.066, 135.0], ["M7", 72.666, 135.0], ["M7", 76.266, 135.0], ["M7", 79.866, 135.0],
  ["M7", 83.466, 135.0], ["M7", 87.066, 135.0], ["M7", 90.666, 135.0], ["M7", 94.266, 135.0], ["M7", 97.866, 135.0],
  ["M7", 101.466, 135.0], ["M7", 105.066, 135.0], ["M7", 108.666, 135.0], ["M7", 112.266, 135.0], ["M7", 115.866, 135.0],
  ["M7", 119.466, 135.0], ["M7", 123.066, 135.0], ["M7", 126.666, 135.0], ["M7", 130.266, 135.0], ["M7", 133.866, 135.0],
  ["M7", 137.466, 135.0], ["M7", 141.066, 135.0], ["M7", 144.666, 135.0], ["M7", 148.266, 135.0], ["M7", 151.866, 135.0],
  ["M7", 155.466, 135.0], ["M7", 159.066, 135.0], ["M7", 162.666, 135.0], ["M7", 166.266, 135.0], ["M7", 169.866, 135.0],
  ["M7", 173.466, 135.0], ["M7", 177.066, 135.0], ["M7", 180.666, 135.0], ["M7", 184.266, 135.0], ["M7", 187.866, 135.0],
  ["M7", 191.466, 135.0], ["M7", 195.066, 135.0], ["M7", 198.666, 135.0], ["M7", 202.266, 135.0], ["M7", 205.866, 135.0]
]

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
reason = "scan flops and chains are inserted after the floorplan, and the ports stand in the RTL with outputs tied low"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "CTRL holds bits [3:0] only, so WSTRB[3:1] and the protection bits carry nothing for this block"

[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "CTRL holds bits [3:0] only, and no register stands behind the other write data bits"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[6]", "req_addr[7]"]
reason = "a load returns the aligned 16-byte chunk and a store is placed by its byte enables, so bits [3:0] select nothing, and bits [7:6] pick the bank outside the block"

# store-miss stream of the workload run
# Recorded without a bound. Four held-line records keep a unit-stride stream from waiting for
# a record, but every new line also costs buffer swaps and a fill, whose stall lengths the
# interface leaves free, so no rate follows from them.
[[goal]]
figure = "bench_store_misses_per_kcycle"

# hand-off views, written by make views-final-eco1 and committed under views/final_eco1
[[rebuilt]]
committed = "views/final_eco1/makalu_l1d.lef"
built = "build/views/final_eco1/makalu_l1d.lef"

[[rebuilt]]
committed = "views/final_eco1/makalu_l1d_*.lib"
built = "build/views/final_eco1/makalu_l1d_*.lib"
