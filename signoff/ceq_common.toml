# Sign-off settings of the block, shared by the configurations of its builds

# The AXI clock is divided outside the block from the core clock's source,
# with rising edges aligned, so both clocks form one timed domain.
related_clocks = [["clk_core", "clk_axi"]]

# Supply feed points
# The chip's TopMetal2 stripes cross the block east-west, 200 um apart for
# each net, and join the block's TopMetal1 straps of the same net wherever
# they cross. We take the VDD stripes at y = 100 um and every 200 um above,
# and the VSS stripes 100 um higher.
# Feed points: written by scripts/power_sources.tcl (make power-sources)
[power]
sources.VDD = [
  ["TopMetal1", 85.08, 100.0], ["TopMetal1", 185.08, 100.0], ["TopMetal1", 285.08, 100.0], ["TopMetal1", 385.08, 100.0], ["TopMetal1", 485.08, 100.0],
  ["TopMetal1", 585.08, 100.0], ["TopMetal1", 685.08, 100.0], ["TopMetal1", 785.08, 100.0], ["TopMetal1", 885.08, 100.0], ["TopMetal1", 985.08, 100.0],
  ["TopMetal1", 1085.08, 100.0], ["TopMetal1", 1185.08, 100.0], ["TopMetal1", 1285.08, 100.0], ["TopMetal1", 1385.08, 100.0], ["TopMetal1", 1485.08, 100.0],
  ["TopMetal1", 1585.08, 100.0], ["TopMetal1", 1685.08, 100.0], ["TopMetal1", 1785.08, 100.0], ["TopMetal1", 1885.08, 100.0], ["TopMetal1", 1985.08, 100.0],
  ["TopMetal1", 2085.08, 100.0], ["TopMetal1", 85.08, 300.0], ["TopMetal1", 185.08, 300.0], ["TopMetal1", 285.08, 300.0], ["TopMetal1", 385.08, 300.0],
  ["TopMetal1", 485.08, 300.0], ["TopMetal1", 585.08, 300.0], ["TopMetal1", 685.08, 300.0], ["TopMetal1", 785.08, 300.0], ["TopMetal1", 885.08, 300.0],
  ["TopMetal1", 985.08, 300.0], ["TopMetal1", 1085.08, 300.0], ["TopMetal1", 1185.08, 300.0], ["TopMetal1", 1285.08, 300.0], ["TopMetal1", 1385.08, 300.0],
  ["TopMetal1", 1485.08, 300.0], ["TopMetal1", 1585.08, 300.0], ["TopMetal1", 1685.08, 300.0], ["TopMetal1", 1785.08, 300.0], ["TopMetal1", 1885.08, 300.0],
  ["TopMetal1", 1985.08, 300.0], ["TopMetal1", 2085.08, 300.0], ["TopMetal1", 85.08, 500.0], ["TopMetal1", 185.08, 500.0], ["TopMetal1", 285.08, 500.0],
  ["TopMetal1", 385.08, 500.0], ["TopMetal1", 485.08, 500.0], ["TopMetal1", 585.08, 500.0], ["TopMetal1", 685.08, 500.0], ["TopMetal1", 785.08, 500.0],
  ["TopMetal1", 885.08, 500.0], ["TopMetal1", 985.08, 500.0], ["TopMetal1", 1085.08, 500.0], ["TopMetal1", 1185.08, 500.0], ["TopMetal1", 1285.08, 500.0],
  ["TopMetal1", 1385.08, 500.0], ["TopMetal1", 1485.08, 500.0], ["TopMetal1", 1585.08, 500.0], ["TopMetal1", 1685.08, 500.0], ["TopMetal1", 1785.08, 500.0],
  ["TopMetal1", 1885.08, 500.0], ["TopMetal1", 1985.08, 500.0], ["TopMetal1", 2085.08, 500.0], ["TopMetal1", 85.08, 700.0], ["TopMetal1", 185.08, 700.0],
  ["TopMetal1", 285.08, 700.0], ["TopMetal1", 385.08, 700.0], ["TopMetal1", 485.08, 700.0], ["TopMetal1", 585.08, 700.0], ["TopMetal1", 685.08, 700.0],
  ["TopMetal1", 785.08, 700.0], ["TopMetal1", 885.08, 700.0], ["TopMetal1", 985.08, 700.0], ["TopMetal1", 1085.08, 700.0], ["TopMetal1", 1185.08, 700.0],
  ["TopMetal1", 1285.08, 700.0], ["TopMetal1", 1385.08, 700.0], ["TopMetal1", 1485.08, 700.0], ["TopMetal1", 1585.08, 700.0], ["TopMetal1", 1685.08, 700.0],
  ["TopMetal1", 1785.08, 700.0], ["TopMetal1", 1885.08, 700.0], ["TopMetal1", 1985.08, 700.0], ["TopMetal1", 2085.08, 700.0], ["TopMetal1", 85.08, 900.0],
  ["TopMetal1", 185.08, 900.0], ["TopMetal1", 285.08, 900.0], ["TopMetal1", 385.08, 900.0], ["TopMetal1", 485.08, 900.0], ["TopMetal1", 585.08, 900.0],
  ["TopMetal1", 685.08, 900.0], ["TopMetal1", 785.08, 900.0], ["TopMetal1", 885.08, 900.0], ["TopMetal1", 985.08, 900.0], ["TopMetal1", 1085.08, 900.0],
  ["TopMetal1", 1185.08, 900.0], ["TopMetal1", 1285.08, 900.0], ["TopMetal1", 1385.08, 900.0], ["TopMetal1", 1485.08, 900.0], ["TopMetal1", 1585.08, 900.0],
  ["TopMetal1", 1685.08, 900.0], ["TopMetal1", 1785.08, 900.0], ["TopMetal1", 1885.08, 900.0], ["TopMetal1", 1985.08, 900.0], ["TopMetal1", 2085.08, 900.0],
  ["TopMetal1", 85.08, 1100.0], ["TopMetal1", 185.08, 1100.0], ["TopMetal1", 285.08, 1100.0], ["TopMetal1", 385.08, 1100.0], ["TopMetal1", 485.08, 1100.0],
  ["TopMetal1", 585.08, 1100.0], ["TopMetal1", 685.08, 1100.0], ["TopMetal1", 785.08, 1100.0], ["TopMetal1", 885.08, 1100.0], ["TopMetal1", 985.08, 1100.0],
  ["TopMetal1", 1085.08, 1100.0], ["TopMetal1", 1185.08, 1100.0], ["TopMetal1", 1285.08, 1100.0], ["TopMetal1", 1385.08, 1100.0], ["TopMetal1", 1485.08, 1100.0],
  ["TopMetal1", 1585.08, 1100.0], ["TopMetal1", 1685.08, 1100.0], ["TopMetal1", 1785.08, 1100.0], ["TopMetal1", 1885.08, 1100.0], ["TopMetal1", 1985.08, 1100.0],
  ["TopMetal1", 2085.08, 1100.0], ["TopMetal1", 85.08, 1300.0], ["TopMetal1", 185.08, 1300.0], ["TopMetal1", 285.08, 1300.0], ["TopMetal1", 385.08, 1300.0],
  ["TopMetal1", 485.08, 1300.0], ["TopMetal1", 585.08, 1300.0], ["TopMetal1", 685.08, 1300.0], ["TopMetal1", 785.08, 1300.0], ["TopMetal1", 885.08, 1300.0],
  ["TopMetal1", 985.08, 1300.0], ["TopMetal1", 1085.08, 1300.0], ["TopMetal1", 1185.08, 1300.0], ["TopMetal1", 1285.08, 1300.0], ["TopMetal1", 1385.08, 1300.0],
  ["TopMetal1", 1485.08, 1300.0], ["TopMetal1", 1585.08, 1300.0], ["TopMetal1", 1685.08, 1300.0], ["TopMetal1", 1785.08, 1300.0], ["TopMetal1", 1885.08, 1300.0],
  ["TopMetal1", 1985.08, 1300.0], ["TopMetal1", 2085.08, 1300.0]
]
sources.VSS = [
  ["TopMetal1", 35.08, 200.0], ["TopMetal1", 135.08, 200.0], ["TopMetal1", 235.08, 200.0], ["TopMetal1", 335.08, 200.0], ["TopMetal1", 435.08, 200.0],
  ["TopMetal1", 535.08, 200.0], ["TopMetal1", 635.08, 200.0], ["TopMetal1", 735.08, 200.0], ["TopMetal1", 835.08, 200.0], ["TopMetal1", 935.08, 200.0],
  ["TopMetal1", 1035.08, 200.0], ["TopMetal1", 1135.08, 200.0], ["TopMetal1", 1235.08, 200.0], ["TopMetal1", 1335.08, 200.0], ["TopMetal1", 1435.08, 200.0],
  ["TopMetal1", 1535.08, 200.0], ["TopMetal1", 1635.08, 200.0], ["TopMetal1", 1735.08, 200.0], ["TopMetal1", 1835.08, 200.0], ["TopMetal1", 1935.08, 200.0],
  ["TopMetal1", 2035.08, 200.0], ["TopMetal1", 35.08, 400.0], ["TopMetal1", 135.08, 400.0], ["TopMetal1", 235.08, 400.0], ["TopMetal1", 335.08, 400.0],
  ["TopMetal1", 435.08, 400.0], ["TopMetal1", 535.08, 400.0], ["TopMetal1", 635.08, 400.0], ["TopMetal1", 735.08, 400.0], ["TopMetal1", 835.08, 400.0],
  ["TopMetal1", 935.08, 400.0], ["TopMetal1", 1035.08, 400.0], ["TopMetal1", 1135.08, 400.0], ["TopMetal1", 1235.08, 400.0], ["TopMetal1", 1335.08, 400.0],
  ["TopMetal1", 1435.08, 400.0], ["TopMetal1", 1535.08, 400.0], ["TopMetal1", 1635.08, 400.0], ["TopMetal1", 1735.08, 400.0], ["TopMetal1", 1835.08, 400.0],
  ["TopMetal1", 1935.08, 400.0], ["TopMetal1", 2035.08, 400.0], ["TopMetal1", 35.08, 600.0], ["TopMetal1", 135.08, 600.0], ["TopMetal1", 235.08, 600.0],
  ["TopMetal1", 335.08, 600.0], ["TopMetal1", 435.08, 600.0], ["TopMetal1", 535.08, 600.0], ["TopMetal1", 635.08, 600.0], ["TopMetal1", 735.08, 600.0],
  ["TopMetal1", 835.08, 600.0], ["TopMetal1", 935.08, 600.0], ["TopMetal1", 1035.08, 600.0], ["TopMetal1", 1135.08, 600.0], ["TopMetal1", 1235.08, 600.0],
  ["TopMetal1", 1335.08, 600.0], ["TopMetal1", 1435.08, 600.0], ["TopMetal1", 1535.08, 600.0], ["TopMetal1", 1635.08, 600.0], ["TopMetal1", 1735.08, 600.0],
  ["TopMetal1", 1835.08, 600.0], ["TopMetal1", 1935.08, 600.0], ["TopMetal1", 2035.08, 600.0], ["TopMetal1", 35.08, 800.0], ["TopMetal1", 135.08, 800.0],
  ["TopMetal1", 235.08, 800.0], ["TopMetal1", 335.08, 800.0], ["TopMetal1", 435.08, 800.0], ["TopMetal1", 535.08, 800.0], ["TopMetal1", 635.08, 800.0],
  ["TopMetal1", 735.08, 800.0], ["TopMetal1", 835.08, 800.0], ["TopMetal1", 935.08, 800.0], ["TopMetal1", 1035.08, 800.0], ["TopMetal1", 1135.08, 800.0],
  ["TopMetal1", 1235.08, 800.0], ["TopMetal1", 1335.08, 800.0], ["TopMetal1", 1435.08, 800.0], ["TopMetal1", 1535.08, 800.0], ["TopMetal1", 1635.08, 800.0],
  ["TopMetal1", 1735.08, 800.0], ["TopMetal1", 1835.08, 800.0], ["TopMetal1", 1935.08, 800.0], ["TopMetal1", 2035.08, 800.0], ["TopMetal1", 35.08, 1000.0],
  ["TopMetal1", 135.08, 1000.0], ["TopMetal1", 235.08, 1000.0], ["TopMetal1", 335.08, 1000.0], ["TopMetal1", 435.08, 1000.0], ["TopMetal1", 535.08, 1000.0],
  ["TopMetal1", 635.08, 1000.0], ["TopMetal1", 735.08, 1000.0], ["TopMetal1", 835.08, 1000.0], ["TopMetal1", 935.08, 1000.0], ["TopMetal1", 1035.08, 1000.0],
  ["TopMetal1", 1135.08, 1000.0], ["TopMetal1", 1235.08, 1000.0], ["TopMetal1", 1335.08, 1000.0], ["TopMetal1", 1435.08, 1000.0], ["TopMetal1", 1535.08, 1000.0],
  ["TopMetal1", 1635.08, 1000.0], ["TopMetal1", 1735.08, 1000.0], ["TopMetal1", 1835.08, 1000.0], ["TopMetal1", 1935.08, 1000.0], ["TopMetal1", 2035.08, 1000.0],
  ["TopMetal1", 35.08, 1200.0], ["TopMetal1", 135.08, 1200.0], ["TopMetal1", 235.08, 1200.0], ["TopMetal1", 335.08, 1200.0], ["TopMetal1", 435.08, 1200.0],
  ["TopMetal1", 535.08, 1200.0], ["TopMetal1", 635.08, 1200.0], ["TopMetal1", 735.08, 1200.0], ["TopMetal1", 835.08, 1200.0], ["TopMetal1", 935.08, 1200.0],
  ["TopMetal1", 1035.08, 1200.0], ["TopMetal1", 1135.08, 1200.0], ["TopMetal1", 1235.08, 1200.0], ["TopMetal1", 1335.08, 1200.0], ["TopMetal1", 1435.08, 1200.0],
  ["TopMetal1", 1535.08, 1200.0], ["TopMetal1", 1635.08, 1200.0], ["TopMetal1", 1735.08, 1200.0], ["TopMetal1", 1835.08, 1200.0], ["TopMetal1", 1935.08, 1200.0],
  ["TopMetal1", 2035.08, 1200.0]
]
# End of feed points

[[mode]]
name = "func"
sdc = ["constraints/ceq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "outside reset pins, each through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in shift, and the tester holds each reset steady through the shift"

# Outputs held by the interface
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "responses are only OKAY or SLVERR, so bit 0 of each response is 0, and no register has a field in read data bits 29 and 28"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wdata[15]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole words at word addresses, the protection type is not used, and no register has a field in write data bits 15 or 28 to 31"
