include = "signoff/durazno_hse.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

[vars]
flow = "build/eco"
start = "build/start/fc94d78/tree/build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_control.output_stall_seen_reg",
          "_100456_", "_100459_", "_100462_", "_100465_", "_100466_", "_100469_", "_100472_", "_100475_",
          "_100478_", "_100479_", "_100560_", "_100563_", "_100566_", "_100569_", "_100570_"]
reason = "release 1.2 is an ECO on the release 1.1 layout: its one new register (STATUS.OUTPUT_STALL) joins a leaf of the clk tree, and the fifteen gates that drove only the old inputs of s_axil_rdata bits 1, 8 and 9 are removed with them (eco/patch.tcl, figures in runs/release_1_2.rst)"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]",
         "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]",
         "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
         "s_axil_bresp", "s_axil_rresp"]
reason = "a record has 46 bits and its bits 63:46 are zero, and every AXI4-Lite access returns OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
         "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no writable register has a bit above 20, so byte 3 of a write is never stored"
