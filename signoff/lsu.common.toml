# SHARED BY THE CONFIGURATIONS OF EVERY RELEASE
# Macros, scan, unread inputs and constant outputs are the same in every release. The modes are each
# configuration's own, since the grade's functional constraints differ, and so is the scan lockup latch,
# which the stitch names by the chain where it stands.

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; scan_en also opens every clock gate"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "iss_ld0_base[12]", "iss_ld0_base[13]", "iss_ld0_base[14]", "iss_ld0_base[15]", "iss_ld0_base[16]", "iss_ld0_base[17]", "iss_ld0_base[18]", "iss_ld0_base[19]",
  "iss_ld0_base[20]", "iss_ld0_base[21]", "iss_ld0_base[22]", "iss_ld0_base[23]", "iss_ld0_base[24]", "iss_ld0_base[25]", "iss_ld0_base[26]", "iss_ld0_base[27]",
  "iss_ld0_base[28]", "iss_ld0_base[29]", "iss_ld0_base[30]", "iss_ld0_base[31]", "iss_ld0_base[32]", "iss_ld0_base[33]", "iss_ld0_base[34]", "iss_ld0_base[35]",
  "iss_ld0_base[36]", "iss_ld0_base[37]", "iss_ld0_base[38]", "iss_ld0_base[39]", "iss_ld0_base[40]", "iss_ld0_base[41]", "iss_ld0_base[42]", "iss_ld0_base[43]",
  "iss_ld0_base[44]", "iss_ld0_base[45]", "iss_ld0_base[46]", "iss_ld0_base[47]", "iss_ld0_base[48]", "iss_ld0_base[49]", "iss_ld0_base[50]", "iss_ld0_base[51]",
  "iss_ld0_base[52]", "iss_ld0_base[53]", "iss_ld0_base[54]", "iss_ld0_base[55]", "iss_ld0_base[56]", "iss_ld0_base[57]", "iss_ld0_base[58]", "iss_ld0_base[59]",
  "iss_ld0_base[60]", "iss_ld0_base[61]", "iss_ld0_base[62]", "iss_ld0_base[63]", "iss_ld0_offset[12]", "iss_ld0_offset[13]", "iss_ld0_offset[14]", "iss_ld0_offset[15]",
  "iss_ld0_offset[16]", "iss_ld0_offset[17]", "iss_ld0_offset[18]", "iss_ld0_offset[19]", "iss_ld0_offset[20]", "iss_ld0_offset[21]", "iss_ld0_offset[22]", "iss_ld0_offset[23]",
  "iss_ld0_offset[24]", "iss_ld0_offset[25]", "iss_ld0_offset[26]", "iss_ld0_offset[27]", "iss_ld0_offset[28]", "iss_ld0_offset[29]", "iss_ld0_offset[30]", "iss_ld0_offset[31]",
  "iss_ld0_offset[32]", "iss_ld0_offset[33]", "iss_ld0_offset[34]", "iss_ld0_offset[35]", "iss_ld0_offset[36]", "iss_ld0_offset[37]", "iss_ld0_offset[38]", "iss_ld0_offset[39]",
  "iss_ld0_offset[40]", "iss_ld0_offset[41]", "iss_ld0_offset[42]", "iss_ld0_offset[43]", "iss_ld0_offset[44]", "iss_ld0_offset[45]", "iss_ld0_offset[46]", "iss_ld0_offset[47]",
  "iss_ld0_offset[48]", "iss_ld0_offset[49]", "iss_ld0_offset[50]", "iss_ld0_offset[51]", "iss_ld0_offset[52]", "iss_ld0_offset[53]", "iss_ld0_offset[54]", "iss_ld0_offset[55]",
  "iss_ld0_offset[56]", "iss_ld0_offset[57]", "iss_ld0_offset[58]", "iss_ld0_offset[59]", "iss_ld0_offset[60]", "iss_ld0_offset[61]", "iss_ld0_offset[62]", "iss_ld0_offset[63]",
  "iss_ld1_base[12]", "iss_ld1_base[13]", "iss_ld1_base[14]", "iss_ld1_base[15]", "iss_ld1_base[16]", "iss_ld1_base[17]", "iss_ld1_base[18]", "iss_ld1_base[19]",
  "iss_ld1_base[20]", "iss_ld1_base[21]", "iss_ld1_base[22]", "iss_ld1_base[23]", "iss_ld1_base[24]", "iss_ld1_base[25]", "iss_ld1_base[26]", "iss_ld1_base[27]",
  "iss_ld1_base[28]", "iss_ld1_base[29]", "iss_ld1_base[30]", "iss_ld1_base[31]", "iss_ld1_base[32]", "iss_ld1_base[33]", "iss_ld1_base[34]", "iss_ld1_base[35]",
  "iss_ld1_base[36]", "iss_ld1_base[37]", "iss_ld1_base[38]", "iss_ld1_base[39]", "iss_ld1_base[40]", "iss_ld1_base[41]", "iss_ld1_base[42]", "iss_ld1_base[43]",
  "iss_ld1_base[44]", "iss_ld1_base[45]", "iss_ld1_base[46]", "iss_ld1_base[47]", "iss_ld1_base[48]", "iss_ld1_base[49]", "iss_ld1_base[50]", "iss_ld1_base[51]",
  "iss_ld1_base[52]", "iss_ld1_base[53]", "iss_ld1_base[54]", "iss_ld1_base[55]", "iss_ld1_base[56]", "iss_ld1_base[57]", "iss_ld1_base[58]", "iss_ld1_base[59]",
  "iss_ld1_base[60]", "iss_ld1_base[61]", "iss_ld1_base[62]", "iss_ld1_base[63]", "iss_ld1_offset[12]", "iss_ld1_offset[13]", "iss_ld1_offset[14]", "iss_ld1_offset[15]",
  "iss_ld1_offset[16]", "iss_ld1_offset[17]", "iss_ld1_offset[18]", "iss_ld1_offset[19]", "iss_ld1_offset[20]", "iss_ld1_offset[21]", "iss_ld1_offset[22]", "iss_ld1_offset[23]",
  "iss_ld1_offset[24]", "iss_ld1_offset[25]", "iss_ld1_offset[26]", "iss_ld1_offset[27]", "iss_ld1_offset[28]", "iss_ld1_offset[29]", "iss_ld1_offset[30]", "iss_ld1_offset[31]",
  "iss_ld1_offset[32]", "iss_ld1_offset[33]", "iss_ld1_offset[34]", "iss_ld1_offset[35]", "iss_ld1_offset[36]", "iss_ld1_offset[37]", "iss_ld1_offset[38]", "iss_ld1_offset[39]",
  "iss_ld1_offset[40]", "iss_ld1_offset[41]", "iss_ld1_offset[42]", "iss_ld1_offset[43]", "iss_ld1_offset[44]", "iss_ld1_offset[45]", "iss_ld1_offset[46]", "iss_ld1_offset[47]",
  "iss_ld1_offset[48]", "iss_ld1_offset[49]", "iss_ld1_offset[50]", "iss_ld1_offset[51]", "iss_ld1_offset[52]", "iss_ld1_offset[53]", "iss_ld1_offset[54]", "iss_ld1_offset[55]",
  "iss_ld1_offset[56]", "iss_ld1_offset[57]", "iss_ld1_offset[58]", "iss_ld1_offset[59]", "iss_ld1_offset[60]", "iss_ld1_offset[61]", "iss_ld1_offset[62]", "iss_ld1_offset[63]",
  "iss_st_base[12]", "iss_st_base[13]", "iss_st_base[14]", "iss_st_base[15]", "iss_st_base[16]", "iss_st_base[17]", "iss_st_base[18]", "iss_st_base[19]",
  "iss_st_base[20]", "iss_st_base[21]", "iss_st_base[22]", "iss_st_base[23]", "iss_st_base[24]", "iss_st_base[25]", "iss_st_base[26]", "iss_st_base[27]",
  "iss_st_base[28]", "iss_st_base[29]", "iss_st_base[30]", "iss_st_base[31]", "iss_st_base[32]", "iss_st_base[33]", "iss_st_base[34]", "iss_st_base[35]",
  "iss_st_base[36]", "iss_st_base[37]", "iss_st_base[38]", "iss_st_base[39]", "iss_st_base[40]", "iss_st_base[41]", "iss_st_base[42]", "iss_st_base[43]",
  "iss_st_base[44]", "iss_st_base[45]", "iss_st_base[46]", "iss_st_base[47]", "iss_st_base[48]", "iss_st_base[49]", "iss_st_base[50]", "iss_st_base[51]",
  "iss_st_base[52]", "iss_st_base[53]", "iss_st_base[54]", "iss_st_base[55]", "iss_st_base[56]", "iss_st_base[57]", "iss_st_base[58]", "iss_st_base[59]",
  "iss_st_base[60]", "iss_st_base[61]", "iss_st_base[62]", "iss_st_base[63]", "iss_st_offset[12]", "iss_st_offset[13]", "iss_st_offset[14]", "iss_st_offset[15]",
  "iss_st_offset[16]", "iss_st_offset[17]", "iss_st_offset[18]", "iss_st_offset[19]", "iss_st_offset[20]", "iss_st_offset[21]", "iss_st_offset[22]", "iss_st_offset[23]",
  "iss_st_offset[24]", "iss_st_offset[25]", "iss_st_offset[26]", "iss_st_offset[27]", "iss_st_offset[28]", "iss_st_offset[29]", "iss_st_offset[30]", "iss_st_offset[31]",
  "iss_st_offset[32]", "iss_st_offset[33]", "iss_st_offset[34]", "iss_st_offset[35]", "iss_st_offset[36]", "iss_st_offset[37]", "iss_st_offset[38]", "iss_st_offset[39]",
  "iss_st_offset[40]", "iss_st_offset[41]", "iss_st_offset[42]", "iss_st_offset[43]", "iss_st_offset[44]", "iss_st_offset[45]", "iss_st_offset[46]", "iss_st_offset[47]",
  "iss_st_offset[48]", "iss_st_offset[49]", "iss_st_offset[50]", "iss_st_offset[51]", "iss_st_offset[52]", "iss_st_offset[53]", "iss_st_offset[54]", "iss_st_offset[55]",
  "iss_st_offset[56]", "iss_st_offset[57]", "iss_st_offset[58]", "iss_st_offset[59]", "iss_st_offset[60]", "iss_st_offset[61]", "iss_st_offset[62]", "iss_st_offset[63]",
]
reason = "only the page offset and the carry into it are used; the page number comes from translation"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]",
  "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
  "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]",
]
reason = "a write acts only on bits 2 to 0 of its low byte, the only writable bits of the register map"

[[allow]]
what = "unread_input"
names = ["std_sqid[5]"]
reason = "store data names its own queue position, so the wrap bit is not needed to find the entry"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "responses are OKAY or SLVERR, whose low bit is 0, and no register has a 1 in these bits (the ID register's top byte is 0x4C)"
