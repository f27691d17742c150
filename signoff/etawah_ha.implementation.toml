# About 120,000 cells after the tree: every tool gets four times its time-out.
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]"
]
reason = "registers are word-aligned words; the byte offset of the address is not decoded"

[[allow]]
what = "unread_input"
names = [
  "ahb_hsize"
]
reason = "every register access is a 32-bit word; the transfer size is not checked"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]"
]
reason = "NONSEQ and SEQ are handled alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "these bits fall in no writable register field"

[[allow]]
what = "unread_input"
names = [
  "fab_req_in_flit[7]", "fab_req_in_flit[8]", "fab_req_in_flit[9]", "fab_req_in_flit[10]",
  "fab_req_in_flit[11]", "fab_req_in_flit[12]", "fab_req_in_flit[13]", "fab_req_in_flit[14]",
  "fab_req_in_flit[15]", "fab_req_in_flit[32]", "fab_req_in_flit[33]", "fab_req_in_flit[34]",
  "fab_req_in_flit[35]", "fab_req_in_flit[36]", "fab_req_in_flit[37]", "fab_req_in_flit[84]",
  "fab_req_in_flit[85]", "fab_req_in_flit[86]", "fab_req_in_flit[87]", "fab_req_in_flit[88]",
  "fab_req_in_flit[89]", "fab_req_in_flit[90]", "fab_req_in_flit[91]", "fab_req_in_flit[92]",
  "fab_req_in_flit[93]", "fab_req_in_flit[94]", "fab_req_in_flit[95]"
]
reason = "reserved request fields and the line's byte offset, which the home agent ignores"

[[allow]]
what = "unread_input"
names = [
  "fab_rsp_in_flit[7]", "fab_rsp_in_flit[14]", "fab_rsp_in_flit[15]", "fab_rsp_in_flit[16]",
  "fab_rsp_in_flit[17]", "fab_rsp_in_flit[18]", "fab_rsp_in_flit[19]", "fab_rsp_in_flit[20]",
  "fab_rsp_in_flit[21]", "fab_rsp_in_flit[22]", "fab_rsp_in_flit[23]", "fab_rsp_in_flit[24]",
  "fab_rsp_in_flit[25]", "fab_rsp_in_flit[26]", "fab_rsp_in_flit[27]", "fab_rsp_in_flit[28]",
  "fab_rsp_in_flit[29]", "fab_rsp_in_flit[30]", "fab_rsp_in_flit[31]"
]
reason = "reserved response fields"

[[allow]]
what = "unread_input"
names = [
  "fab_dat_in_hdr[8]", "fab_dat_in_hdr[9]", "fab_dat_in_hdr[16]", "fab_dat_in_hdr[17]",
  "fab_dat_in_hdr[18]", "fab_dat_in_hdr[19]", "fab_dat_in_hdr[20]", "fab_dat_in_hdr[21]",
  "fab_dat_in_hdr[22]", "fab_dat_in_hdr[23]", "fab_dat_in_hdr[24]", "fab_dat_in_hdr[25]",
  "fab_dat_in_hdr[26]", "fab_dat_in_hdr[27]", "fab_dat_in_hdr[28]", "fab_dat_in_hdr[29]",
  "fab_dat_in_hdr[30]", "fab_dat_in_hdr[31]", "fab_dat_in_hdr[32]", "fab_dat_in_hdr[33]",
  "fab_dat_in_hdr[34]", "fab_dat_in_hdr[35]", "fab_dat_in_hdr[36]", "fab_dat_in_hdr[37]",
  "fab_dat_in_hdr[38]", "fab_dat_in_hdr[39]", "fab_dat_in_hdr[40]", "fab_dat_in_hdr[41]",
  "fab_dat_in_hdr[42]", "fab_dat_in_hdr[43]", "fab_dat_in_hdr[44]", "fab_dat_in_hdr[45]",
  "fab_dat_in_hdr[46]", "fab_dat_in_hdr[47]"
]
reason = "reserved data-header fields"

[[allow]]
what = "unread_input"
names = [
  "mc_rdata_tag[6]", "mc_rdata_tag[7]"
]
reason = "read tags are tracker entry numbers, below 64, so the top two bits are not read"

[[allow]]
what = "constant_output"
names = [
  "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"
]
reason = "register bits with no field read as 0"

[[allow]]
what = "constant_output"
names = [
  "fab_req_out_flit[1]", "fab_req_out_flit[2]", "fab_req_out_flit[3]", "fab_req_out_flit[7]",
  "fab_req_out_flit[21]", "fab_req_out_flit[22]", "fab_req_out_flit[23]", "fab_req_out_flit[24]",
  "fab_req_out_flit[25]", "fab_req_out_flit[26]", "fab_req_out_flit[27]", "fab_req_out_flit[28]",
  "fab_req_out_flit[29]", "fab_req_out_flit[30]", "fab_req_out_flit[31]", "fab_req_out_flit[32]",
  "fab_req_out_flit[33]", "fab_req_out_flit[34]", "fab_req_out_flit[35]", "fab_req_out_flit[36]",
  "fab_req_out_flit[37]", "fab_req_out_flit[72]", "fab_req_out_flit[73]", "fab_req_out_flit[74]",
  "fab_req_out_flit[75]", "fab_req_out_flit[76]", "fab_req_out_flit[77]", "fab_req_out_flit[78]",
  "fab_req_out_flit[79]", "fab_req_out_flit[80]", "fab_req_out_flit[81]", "fab_req_out_flit[82]",
  "fab_req_out_flit[83]", "fab_req_out_flit[84]", "fab_req_out_flit[85]", "fab_req_out_flit[86]",
  "fab_req_out_flit[87]", "fab_req_out_flit[88]", "fab_req_out_flit[89]", "fab_req_out_flit[90]",
  "fab_req_out_flit[91]", "fab_req_out_flit[92]", "fab_req_out_flit[93]", "fab_req_out_flit[94]",
  "fab_req_out_flit[95]"
]
reason = "fixed snoop opcode bits, reserved fields, the entry number's unused top bit at 32 entries and the line address's zero byte offset"

[[allow]]
what = "constant_output"
names = [
  "fab_rsp_out_flit[0]", "fab_rsp_out_flit[1]", "fab_rsp_out_flit[2]", "fab_rsp_out_flit[3]",
  "fab_rsp_out_flit[7]", "fab_rsp_out_flit[13]", "fab_rsp_out_flit[14]", "fab_rsp_out_flit[15]"
]
reason = "the WbGrant opcode, reserved fields and the entry number's unused top bit at 32 entries"

[[allow]]
what = "constant_output"
names = [
  "fab_dat_out_hdr[0]", "fab_dat_out_hdr[1]", "fab_dat_out_hdr[2]", "fab_dat_out_hdr[3]",
  "fab_dat_out_hdr[44]", "fab_dat_out_hdr[45]", "fab_dat_out_hdr[46]", "fab_dat_out_hdr[47]"
]
reason = "the Data kind code and reserved fields"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset_reg", "reg_ack_reg", "reg_req_reg"]
reason = "register handshake: the request into clk, its acknowledge and the core reset state into hclk, each through a two-flop ha_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = [
  "u_core_reset.stage1_q_reg", "u_core_reset.stage2_q_reg",
  "u_core_reset_ahb.stage1_q_reg", "u_core_reset_ahb.stage2_q_reg"
]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through ha_reset_sync in clk, and in hclk for the AHB slave; scan bypasses both with test_mode"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage1_q_reg", "u_ahb_reset.stage2_q_reg"]
modes = ["func"]
reason = "AHB reset, asserted asynchronously and released through ha_reset_sync; scan bypasses it with test_mode"

[[crossing]]
scheme = "qualified"
from = ["reg_addr[*]_reg", "reg_wdata[*]_reg", "reg_write_reg"]
reason = "held by the AHB slave from the request's rise until the acknowledge falls; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
reason = "held by the core while its acknowledge is high; the AHB slave loads them only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si", "test_so"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it; the RTL declares the ports and ties test_so low"
