include = "signoff/swq_top.limits.toml"
design = "designs/swq_top.json"
patience = 4

[files]
synth = "build/swq_top/1_synth.v"
def = "build/swq_top/final/swq_top.def"
gds = "build/swq_top/final/swq_top.gds"

# HAND-OFF VIEWS
# The views committed under handoff/ against those that make handoff builds
# from this layout. The manifest holds the commit and the date of its
# writing, so it is left out.
[[rebuilt]]
committed = "handoff/swq_top/*.lef"
built = "build/handoff/swq_top/*.lef"

[[rebuilt]]
committed = "handoff/swq_top/*.lib"
built = "build/handoff/swq_top/*.lib"

[[rebuilt]]
committed = "handoff/swq_top/*.sdc"
built = "build/handoff/swq_top/*.sdc"

[[rebuilt]]
committed = "handoff/swq_top/*.scan_chains.tsv"
built = "build/handoff/swq_top/*.scan_chains.tsv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swq_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/swq_top.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/swq_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/swq_top.sdc"]
vars = { MODE = "capture" }

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/swq_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/macro_views/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/swq_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/macro_views/fakeram7_64x28.lib", typical = "build/macro_views/fakeram7_64x28.lib", fast = "build/macro_views/fakeram7_64x28.lib" }

[[macro]]
name = "swq_slice"
lef = "build/swq_slice/views/swq_slice.lef"
gds = "build/swq_slice/final/swq_slice.gds"
lib = { slow = "build/swq_slice/views/swq_slice_SS.lib", typical = "build/swq_slice/views/swq_slice_TT.lib", fast = "build/swq_slice/views/swq_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement, which rewires the slices' scan inputs; those carry no data in the functional modes"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain leaves a slice or changes clock, which hold shift data half a cycle"

[[allow]]
what = "constant_output"
names = ["rd_axi_arsize[0]", "rd_axi_arsize[1]", "rd_axi_arsize[2]", "rd_axi_arburst[0]", "rd_axi_arburst[1]"]
reason = "every descriptor read is an INCR burst of 64-byte beats (interface: AXI4 read manager)"

[[allow]]
what = "constant_output"
names = ["wr_axi_awid[0]", "wr_axi_awid[1]", "wr_axi_awid[2]", "wr_axi_awid[3]", "wr_axi_awlen[0]", "wr_axi_awlen[1]", "wr_axi_awlen[2]", "wr_axi_awlen[3]", "wr_axi_awlen[4]", "wr_axi_awlen[5]", "wr_axi_awlen[6]", "wr_axi_awlen[7]", "wr_axi_awsize[0]", "wr_axi_awsize[1]", "wr_axi_awsize[2]", "wr_axi_awburst[0]", "wr_axi_awburst[1]", "wr_axi_wlast", "wr_axi_wstrb[0]", "wr_axi_wstrb[1]", "wr_axi_wstrb[2]", "wr_axi_wstrb[3]", "wr_axi_wstrb[4]", "wr_axi_wstrb[5]", "wr_axi_wstrb[6]", "wr_axi_wstrb[7]", "wr_axi_wstrb[8]", "wr_axi_wstrb[9]", "wr_axi_wstrb[10]", "wr_axi_wstrb[11]", "wr_axi_wstrb[12]", "wr_axi_wstrb[13]", "wr_axi_wstrb[14]", "wr_axi_wstrb[15]", "wr_axi_wstrb[16]", "wr_axi_wstrb[17]", "wr_axi_wstrb[18]", "wr_axi_wstrb[19]", "wr_axi_wstrb[20]", "wr_axi_wstrb[21]", "wr_axi_wstrb[22]", "wr_axi_wstrb[23]", "wr_axi_wstrb[24]", "wr_axi_wstrb[25]", "wr_axi_wstrb[26]", "wr_axi_wstrb[27]", "wr_axi_wstrb[28]", "wr_axi_wstrb[29]", "wr_axi_wstrb[30]", "wr_axi_wstrb[31]"]
reason = "every completion record is one full 32-byte INCR beat with write ID 0 (interface: AXI4 write manager)"

[[allow]]
what = "constant_output"
names = ["wr_axi_awaddr[0]", "wr_axi_awaddr[1]", "wr_axi_awaddr[2]", "wr_axi_awaddr[3]", "wr_axi_awaddr[4]"]
reason = "completion records are 32-byte aligned"

[[allow]]
what = "constant_output"
names = ["wr_axi_wdata[8]", "wr_axi_wdata[9]", "wr_axi_wdata[10]", "wr_axi_wdata[11]", "wr_axi_wdata[12]", "wr_axi_wdata[13]", "wr_axi_wdata[14]", "wr_axi_wdata[15]", "wr_axi_wdata[23]", "wr_axi_wdata[24]", "wr_axi_wdata[25]", "wr_axi_wdata[26]", "wr_axi_wdata[27]", "wr_axi_wdata[28]", "wr_axi_wdata[29]", "wr_axi_wdata[30]", "wr_axi_wdata[31]", "wr_axi_wdata[58]", "wr_axi_wdata[59]", "wr_axi_wdata[60]", "wr_axi_wdata[61]", "wr_axi_wdata[62]", "wr_axi_wdata[63]", "wr_axi_wdata[64]", "wr_axi_wdata[65]", "wr_axi_wdata[66]", "wr_axi_wdata[67]", "wr_axi_wdata[68]", "wr_axi_wdata[69]", "wr_axi_wdata[70]", "wr_axi_wdata[71]", "wr_axi_wdata[72]", "wr_axi_wdata[73]", "wr_axi_wdata[74]", "wr_axi_wdata[75]", "wr_axi_wdata[76]", "wr_axi_wdata[77]", "wr_axi_wdata[78]", "wr_axi_wdata[79]", "wr_axi_wdata[80]", "wr_axi_wdata[81]", "wr_axi_wdata[82]", "wr_axi_wdata[83]", "wr_axi_wdata[84]", "wr_axi_wdata[85]", "wr_axi_wdata[86]", "wr_axi_wdata[87]", "wr_axi_wdata[88]", "wr_axi_wdata[89]", "wr_axi_wdata[90]", "wr_axi_wdata[91]", "wr_axi_wdata[92]", "wr_axi_wdata[93]", "wr_axi_wdata[94]", "wr_axi_wdata[95]", "wr_axi_wdata[96]", "wr_axi_wdata[97]", "wr_axi_wdata[98]", "wr_axi_wdata[99]", "wr_axi_wdata[100]", "wr_axi_wdata[101]", "wr_axi_wdata[102]", "wr_axi_wdata[103]", "wr_axi_wdata[104]", "wr_axi_wdata[105]", "wr_axi_wdata[106]", "wr_axi_wdata[107]", "wr_axi_wdata[108]", "wr_axi_wdata[109]", "wr_axi_wdata[110]", "wr_axi_wdata[111]", "wr_axi_wdata[112]", "wr_axi_wdata[113]", "wr_axi_wdata[114]", "wr_axi_wdata[115]", "wr_axi_wdata[116]", "wr_axi_wdata[117]", "wr_axi_wdata[118]", "wr_axi_wdata[119]", "wr_axi_wdata[120]", "wr_axi_wdata[121]", "wr_axi_wdata[122]", "wr_axi_wdata[123]", "wr_axi_wdata[124]", "wr_axi_wdata[125]", "wr_axi_wdata[126]", "wr_axi_wdata[127]", "wr_axi_wdata[128]", "wr_axi_wdata[129]", "wr_axi_wdata[130]", "wr_axi_wdata[131]", "wr_axi_wdata[132]", "wr_axi_wdata[133]", "wr_axi_wdata[134]", "wr_axi_wdata[135]", "wr_axi_wdata[136]", "wr_axi_wdata[137]", "wr_axi_wdata[138]", "wr_axi_wdata[139]", "wr_axi_wdata[140]", "wr_axi_wdata[141]", "wr_axi_wdata[142]", "wr_axi_wdata[143]", "wr_axi_wdata[144]", "wr_axi_wdata[145]", "wr_axi_wdata[146]", "wr_axi_wdata[147]", "wr_axi_wdata[148]", "wr_axi_wdata[149]", "wr_axi_wdata[150]", "wr_axi_wdata[151]", "wr_axi_wdata[152]", "wr_axi_wdata[153]", "wr_axi_wdata[154]", "wr_axi_wdata[155]", "wr_axi_wdata[156]", "wr_axi_wdata[157]", "wr_axi_wdata[158]", "wr_axi_wdata[159]", "wr_axi_wdata[160]", "wr_axi_wdata[161]", "wr_axi_wdata[162]", "wr_axi_wdata[163]", "wr_axi_wdata[164]", "wr_axi_wdata[165]", "wr_axi_wdata[166]", "wr_axi_wdata[167]", "wr_axi_wdata[168]", "wr_axi_wdata[169]", "wr_axi_wdata[170]", "wr_axi_wdata[171]", "wr_axi_wdata[172]", "wr_axi_wdata[173]", "wr_axi_wdata[174]", "wr_axi_wdata[175]", "wr_axi_wdata[176]", "wr_axi_wdata[177]", "wr_axi_wdata[178]", "wr_axi_wdata[179]", "wr_axi_wdata[180]", "wr_axi_wdata[181]", "wr_axi_wdata[182]", "wr_axi_wdata[183]", "wr_axi_wdata[184]", "wr_axi_wdata[185]", "wr_axi_wdata[186]", "wr_axi_wdata[187]", "wr_axi_wdata[188]", "wr_axi_wdata[189]", "wr_axi_wdata[190]", "wr_axi_wdata[191]", "wr_axi_wdata[192]", "wr_axi_wdata[193]", "wr_axi_wdata[194]", "wr_axi_wdata[195]", "wr_axi_wdata[196]", "wr_axi_wdata[197]", "wr_axi_wdata[198]", "wr_axi_wdata[199]", "wr_axi_wdata[200]", "wr_axi_wdata[201]", "wr_axi_wdata[202]", "wr_axi_wdata[203]", "wr_axi_wdata[204]", "wr_axi_wdata[205]", "wr_axi_wdata[206]", "wr_axi_wdata[207]", "wr_axi_wdata[208]", "wr_axi_wdata[209]", "wr_axi_wdata[210]", "wr_axi_wdata[211]", "wr_axi_wdata[212]", "wr_axi_wdata[213]", "wr_axi_wdata[214]", "wr_axi_wdata[215]", "wr_axi_wdata[216]", "wr_axi_wdata[217]", "wr_axi_wdata[218]", "wr_axi_wdata[219]", "wr_axi_wdata[220]", "wr_axi_wdata[221]", "wr_axi_wdata[222]", "wr_axi_wdata[223]", "wr_axi_wdata[224]", "wr_axi_wdata[225]", "wr_axi_wdata[226]", "wr_axi_wdata[227]", "wr_axi_wdata[228]", "wr_axi_wdata[229]", "wr_axi_wdata[230]", "wr_axi_wdata[231]", "wr_axi_wdata[232]", "wr_axi_wdata[233]", "wr_axi_wdata[234]", "wr_axi_wdata[235]", "wr_axi_wdata[236]", "wr_axi_wdata[237]", "wr_axi_wdata[238]", "wr_axi_wdata[239]", "wr_axi_wdata[240]", "wr_axi_wdata[241]", "wr_axi_wdata[242]", "wr_axi_wdata[243]", "wr_axi_wdata[244]", "wr_axi_wdata[245]", "wr_axi_wdata[246]", "wr_axi_wdata[247]", "wr_axi_wdata[248]", "wr_axi_wdata[249]", "wr_axi_wdata[250]", "wr_axi_wdata[251]", "wr_axi_wdata[252]", "wr_axi_wdata[253]", "wr_axi_wdata[254]", "wr_axi_wdata[255]"]
reason = "reserved fields of the completion record are zero (interface: completion record)"

[[allow]]
what = "unread_input"
names = ["rd_axi_rlast", "wr_axi_bid[0]", "wr_axi_bid[1]", "wr_axi_bid[2]", "wr_axi_bid[3]"]
reason = "the fetch port counts each burst's beats itself, and the write manager uses one ID, so RLAST and BID carry nothing new"


# SUPPLY
# The bumps feed the M9 straps under their pads. The two lines below are
# written by scripts/bump_sources.py from the top's grid (make bump-sources).
[power]
# Generated by scripts/bump_sources.py from the top's grid: 7 rows of 17 bumps.
sources.VDD = [["M9", 31.200, 8.915], ["M9", 31.200, 15.915], ["M9", 31.200, 22.915], ["M9", 131.200, 8.915], ["M9", 131.200, 15.915], ["M9", 131.200, 22.915], ["M9", 231.200, 8.915], ["M9", 231.200, 15.915], ["M9", 231.200, 22.915], ["M9", 331.200, 8.915], ["M9", 331.200, 15.915], ["M9", 331.200, 22.915], ["M9", 431.200, 8.915], ["M9", 431.200, 15.915], ["M9", 431.200, 22.915], ["M9", 531.200, 8.915], ["M9", 531.200, 15.915], ["M9", 531.200, 22.915], ["M9", 631.200, 8.915], ["M9", 631.200, 15.915], ["M9", 631.200, 22.915], ["M9", 731.200, 8.915], ["M9", 731.200, 15.915], ["M9", 731.200, 22.915], ["M9", 831.200, 8.915], ["M9", 831.200, 15.915], ["M9", 831.200, 22.915], ["M9", 81.200, 58.915], ["M9", 81.200, 65.915], ["M9", 81.200, 72.915], ["M9", 181.200, 58.915], ["M9", 181.200, 65.915], ["M9", 181.200, 72.915], ["M9", 281.200, 58.915], ["M9", 281.200, 65.915], ["M9", 281.200, 72.915], ["M9", 381.200, 58.915], ["M9", 381.200, 65.915], ["M9", 381.200, 72.915], ["M9", 481.200, 58.915], ["M9", 481.200, 65.915], ["M9", 481.200, 72.915], ["M9", 581.200, 58.915], ["M9", 581.200, 65.915], ["M9", 581.200, 72.915], ["M9", 681.200, 58.915], ["M9", 681.200, 65.915], ["M9", 681.200, 72.915], ["M9", 781.200, 58.915], ["M9", 781.200, 65.915], ["M9", 781.200, 72.915], ["M9", 31.200, 108.915], ["M9", 31.200, 115.915], ["M9", 31.200, 122.915], ["M9", 131.200, 108.915], ["M9", 131.200, 115.915], ["M9", 131.200, 122.915], ["M9", 231.200, 108.915], ["M9", 231.200, 115.915], ["M9", 231.200, 122.915], ["M9", 331.200, 108.915], ["M9", 331.200, 115.915], ["M9", 331.200, 122.915], ["M9", 431.200, 108.915], ["M9", 431.200, 115.915], ["M9", 431.200, 122.915], ["M9", 531.200, 108.915], ["M9", 531.200, 115.915], ["M9", 531.200, 122.915], ["M9", 631.200, 108.915], ["M9", 631.200, 115.915], ["M9", 631.200, 122.915], ["M9", 731.200, 108.915], ["M9", 731.200, 115.915], ["M9", 731.200, 122.915], ["M9", 831.200, 108.915], ["M9", 831.200, 115.915], ["M9", 831.200, 122.915], ["M9", 81.200, 158.915], ["M9", 81.200, 165.915], ["M9", 81.200, 172.915], ["M9", 181.200, 158.915], ["M9", 181.200, 165.915], ["M9", 181.200, 172.915], ["M9", 281.200, 158.915], ["M9", 281.200, 165.915], ["M9", 281.200, 172.915], ["M9", 381.200, 158.915], ["M9", 381.200, 165.915], ["M9", 381.200, 172.915], ["M9", 481.200, 158.915], ["M9", 481.200, 165.915], ["M9", 481.200, 172.915], ["M9", 581.200, 158.915], ["M9", 581.200, 165.915], ["M9", 581.200, 172.915], ["M9", 681.200, 158.915], ["M9", 681.200, 165.915], ["M9", 681.200, 172.915], ["M9", 781.200, 158.915], ["M9", 781.200, 165.915], ["M9", 781.200, 172.915], ["M9", 31.200, 208.915], ["M9", 31.200, 215.915], ["M9", 31.200, 222.915], ["M9", 131.200, 208.915], ["M9", 131.200, 215.915], ["M9", 131.200, 222.915], ["M9", 231.200, 208.915], ["M9", 231.200, 215.915], ["M9", 231.200, 222.915], ["M9", 331.200, 208.915], ["M9", 331.200, 215.915], ["M9", 331.200, 222.915], ["M9", 431.200, 208.915], ["M9", 431.200, 215.915], ["M9", 431.200, 222.915], ["M9", 531.200, 208.915], ["M9", 531.200, 215.915], ["M9", 531.200, 222.915], ["M9", 631.200, 208.915], ["M9", 631.200, 215.915], ["M9", 631.200, 222.915], ["M9", 731.200, 208.915], ["M9", 731.200, 215.915], ["M9", 731.200, 222.915], ["M9", 831.200, 208.915], ["M9", 831.200, 215.915], ["M9", 831.200, 222.915], ["M9", 81.200, 258.915], ["M9", 81.200, 265.915], ["M9", 81.200, 272.915], ["M9", 181.200, 258.915], ["M9", 181.200, 265.915], ["M9", 181.200, 272.915], ["M9", 281.200, 258.915], ["M9", 281.200, 265.915], ["M9", 281.200, 272.915], ["M9", 381.200, 258.915], ["M9", 381.200, 265.915], ["M9", 381.200, 272.915], ["M9", 481.200, 258.915], ["M9", 481.200, 265.915], ["M9", 481.200, 272.915], ["M9", 581.200, 258.915], ["M9", 581.200, 265.915], ["M9", 581.200, 272.915], ["M9", 681.200, 258.915], ["M9", 681.200, 265.915], ["M9", 681.200, 272.915], ["M9", 781.200, 258.915], ["M9", 781.200, 265.915], ["M9", 781.200, 272.915], ["M9", 31.200, 308.915], ["M9", 31.200, 315.915], ["M9", 31.200, 322.915], ["M9", 131.200, 308.915], ["M9", 131.200, 315.915], ["M9", 131.200, 322.915], ["M9", 231.200, 308.915], ["M9", 231.200, 315.915], ["M9", 231.200, 322.915], ["M9", 331.200, 308.915], ["M9", 331.200, 315.915], ["M9", 331.200, 322.915], ["M9", 431.200, 308.915], ["M9", 431.200, 315.915], ["M9", 431.200, 322.915], ["M9", 531.200, 308.915], ["M9", 531.200, 315.915], ["M9", 531.200, 322.915], ["M9", 631.200, 308.915], ["M9", 631.200, 315.915], ["M9", 631.200, 322.915], ["M9", 731.200, 308.915], ["M9", 731.200, 315.915], ["M9", 731.200, 322.915], ["M9", 831.200, 308.915], ["M9", 831.200, 315.915], ["M9", 831.200, 322.915]]
sources.VSS = [["M9", 78.000, 8.915], ["M9", 78.000, 15.915], ["M9", 78.000, 22.915], ["M9", 178.000, 8.915], ["M9", 178.000, 15.915], ["M9", 178.000, 22.915], ["M9", 278.000, 8.915], ["M9", 278.000, 15.915], ["M9", 278.000, 22.915], ["M9", 378.000, 8.915], ["M9", 378.000, 15.915], ["M9", 378.000, 22.915], ["M9", 478.000, 8.915], ["M9", 478.000, 15.915], ["M9", 478.000, 22.915], ["M9", 578.000, 8.915], ["M9", 578.000, 15.915], ["M9", 578.000, 22.915], ["M9", 678.000, 8.915], ["M9", 678.000, 15.915], ["M9", 678.000, 22.915], ["M9", 778.000, 8.915], ["M9", 778.000, 15.915], ["M9", 778.000, 22.915], ["M9", 28.000, 58.915], ["M9", 28.000, 65.915], ["M9", 28.000, 72.915], ["M9", 128.000, 58.915], ["M9", 128.000, 65.915], ["M9", 128.000, 72.915], ["M9", 228.000, 58.915], ["M9", 228.000, 65.915], ["M9", 228.000, 72.915], ["M9", 328.000, 58.915], ["M9", 328.000, 65.915], ["M9", 328.000, 72.915], ["M9", 428.000, 58.915], ["M9", 428.000, 65.915], ["M9", 428.000, 72.915], ["M9", 528.000, 58.915], ["M9", 528.000, 65.915], ["M9", 528.000, 72.915], ["M9", 628.000, 58.915], ["M9", 628.000, 65.915], ["M9", 628.000, 72.915], ["M9", 728.000, 58.915], ["M9", 728.000, 65.915], ["M9", 728.000, 72.915], ["M9", 828.000, 58.915], ["M9", 828.000, 65.915], ["M9", 828.000, 72.915], ["M9", 78.000, 108.915], ["M9", 78.000, 115.915], ["M9", 78.000, 122.915], ["M9", 178.000, 108.915], ["M9", 178.000, 115.915], ["M9", 178.000, 122.915], ["M9", 278.000, 108.915], ["M9", 278.000, 115.915], ["M9", 278.000, 122.915], ["M9", 378.000, 108.915], ["M9", 378.000, 115.915], ["M9", 378.000, 122.915], ["M9", 478.000, 108.915], ["M9", 478.000, 115.915], ["M9", 478.000, 122.915], ["M9", 578.000, 108.915], ["M9", 578.000, 115.915], ["M9", 578.000, 122.915], ["M9", 678.000, 108.915], ["M9", 678.000, 115.915], ["M9", 678.000, 122.915], ["M9", 778.000, 108.915], ["M9", 778.000, 115.915], ["M9", 778.000, 122.915], ["M9", 28.000, 158.915], ["M9", 28.000, 165.915], ["M9", 28.000, 172.915], ["M9", 128.000, 158.915], ["M9", 128.000, 165.915], ["M9", 128.000, 172.915], ["M9", 228.000, 158.915], ["M9", 228.000, 165.915], ["M9", 228.000, 172.915], ["M9", 328.000, 158.915], ["M9", 328.000, 165.915], ["M9", 328.000, 172.915], ["M9", 428.000, 158.915], ["M9", 428.000, 165.915], ["M9", 428.000, 172.915], ["M9", 528.000, 158.915], ["M9", 528.000, 165.915], ["M9", 528.000, 172.915], ["M9", 628.000, 158.915], ["M9", 628.000, 165.915], ["M9", 628.000, 172.915], ["M9", 728.000, 158.915], ["M9", 728.000, 165.915], ["M9", 728.000, 172.915], ["M9", 828.000, 158.915], ["M9", 828.000, 165.915], ["M9", 828.000, 172.915], ["M9", 78.000, 208.915], ["M9", 78.000, 215.915], ["M9", 78.000, 222.915], ["M9", 178.000, 208.915], ["M9", 178.000, 215.915], ["M9", 178.000, 222.915], ["M9", 278.000, 208.915], ["M9", 278.000, 215.915], ["M9", 278.000, 222.915], ["M9", 378.000, 208.915], ["M9", 378.000, 215.915], ["M9", 378.000, 222.915], ["M9", 478.000, 208.915], ["M9", 478.000, 215.915], ["M9", 478.000, 222.915], ["M9", 578.000, 208.915], ["M9", 578.000, 215.915], ["M9", 578.000, 222.915], ["M9", 678.000, 208.915], ["M9", 678.000, 215.915], ["M9", 678.000, 222.915], ["M9", 778.000, 208.915], ["M9", 778.000, 215.915], ["M9", 778.000, 222.915], ["M9", 28.000, 258.915], ["M9", 28.000, 265.915], ["M9", 28.000, 272.915], ["M9", 128.000, 258.915], ["M9", 128.000, 265.915], ["M9", 128.000, 272.915], ["M9", 228.000, 258.915], ["M9", 228.000, 265.915], ["M9", 228.000, 272.915], ["M9", 328.000, 258.915], ["M9", 328.000, 265.915], ["M9", 328.000, 272.915], ["M9", 428.000, 258.915], ["M9", 428.000, 265.915], ["M9", 428.000, 272.915], ["M9", 528.000, 258.915], ["M9", 528.000, 265.915], ["M9", 528.000, 272.915], ["M9", 628.000, 258.915], ["M9", 628.000, 265.915], ["M9", 628.000, 272.915], ["M9", 728.000, 258.915], ["M9", 728.000, 265.915], ["M9", 728.000, 272.915], ["M9", 828.000, 258.915], ["M9", 828.000, 265.915], ["M9", 828.000, 272.915], ["M9", 78.000, 308.915], ["M9", 78.000, 315.915], ["M9", 78.000, 322.915], ["M9", 178.000, 308.915], ["M9", 178.000, 315.915], ["M9", 178.000, 322.915], ["M9", 278.000, 308.915], ["M9", 278.000, 315.915], ["M9", 278.000, 322.915], ["M9", 378.000, 308.915], ["M9", 378.000, 315.915], ["M9", 378.000, 322.915], ["M9", 478.000, 308.915], ["M9", 478.000, 315.915], ["M9", 478.000, 322.915], ["M9", 578.000, 308.915], ["M9", 578.000, 315.915], ["M9", 578.000, 322.915], ["M9", 678.000, 308.915], ["M9", 678.000, 315.915], ["M9", 678.000, 322.915], ["M9", 778.000, 308.915], ["M9", 778.000, 315.915], ["M9", 778.000, 322.915]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ring_stop.cross_req", "u_ctrl.u_cfg_master.core_ack", "u_ctrl.u_cfg_master.core_up", "u_ctrl.u_tap.mbist_request", "u_ctrl.u_bist_seq.result_valid"]
reason = "request, acknowledge and status flags between the core, ring and TCK domains, each into a two-stage synchroniser of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.g_stage[*].u_flop"]
modes = ["func", "bist"]
reason = "the core reset enters its two-stage synchroniser; the reset mux passes the port only in scan mode"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ctrl.u_ring_rst_sync.g_stage[*].u_flop"]
modes = ["func", "bist"]
reason = "the ring reset enters its two-stage synchroniser; the reset mux passes the port only in scan mode"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP controller, its output register and the BIST request directly, as IEEE 1149.1 asks, and is released while TMS holds the controller in Test-Logic-Reset (tap run)"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ring_stop.held_write", "u_ctrl.u_ring_stop.held_addr", "u_ctrl.u_ring_stop.held_wdata"]
reason = "a ring request's data, held by the ring stop from the request until its acknowledge, and taken by the core once the request flag has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_cfg_master.core_status", "u_ctrl.u_cfg_master.core_rdata"]
reason = "the core's answer, held until the ring stop acknowledges it, and taken by the ring stop once the answer flag has crossed"

[[crossing]]
scheme = "other"
from = ["u_ctrl.u_bist_seq.done_bits", "u_ctrl.u_bist_seq.macro_bits"]
to = ["u_ctrl.u_tap.dr"]
reason = "BIST results stand still from the end of a run until the next MBIST_START, and the TAP reads them after the result-valid flag has crossed its synchroniser (tap and mbist runs)"

[[crossing]]
scheme = "static"
from = ["u_slice_*.disp_desc[49]", "u_slice_*.disp_desc[50]", "u_slice_*.disp_desc[51]", "u_slice_*.disp_desc[52]", "u_slice_*.disp_desc[53]", "u_slice_*.disp_desc[54]", "u_slice_*.disp_desc[55]", "u_slice_*.fetch_addr[0]", "u_slice_*.fetch_addr[1]", "u_slice_*.fetch_addr[2]", "u_slice_*.fetch_addr[3]", "u_slice_*.fetch_addr[4]", "u_slice_*.fetch_addr[5]", "u_slice_*.done_status[3]", "u_slice_*.done_status[4]", "u_slice_*.done_status[5]", "u_slice_*.done_status[6]", "u_slice_*.done_status[7]"]
reason = "slice outputs tied to zero inside the slice (descriptor header bits 55:49, 64-byte aligned fetch addresses, status bits 7:3), which its timing view therefore leaves without an arc"
