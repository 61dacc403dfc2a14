# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf*.wr_gray*", "u_ebuf*.rd_gray*"]
reason = "Gray-coded elastic buffer pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf*.lane_up*", "u_ebuf*.overflow_lane*", "u_ebuf*.clear_toggle*"]
reason = "lane-ready and overflow levels into the core, overflow-clear toggle into the lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.host_request*", "u_csr.core_ack*"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "rst_csr_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
modes = ["shift"]
reason = "test mode takes each reset pin past its synchronizers, and the tester drives it in step with the clocks"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_*"]
reason = "access fields held from before the request rises until it falls; the core reads them behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold*"]
reason = "read data held from before the acknowledge rises until the request falls; clk_csr takes them behind its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf*.g_entry*.entry_q*"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout; functional mode holds scan_en at 0"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "reserved request bits, ignored by the slice"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "byte-address bits below the word and write-data bits that hold no register field"

[[allow]]
what = "constant_output"
names = ["rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]", "rsp_data[64]", "rsp_data[65]", "rsp_data[66]", "rsp_data[67]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]", "rsp_data[71]", "rsp_data[72]", "rsp_data[73]", "rsp_data[74]", "rsp_data[75]", "rsp_data[76]", "rsp_data[77]", "rsp_data[78]", "rsp_data[79]", "rsp_data[80]", "rsp_data[81]", "rsp_data[82]", "rsp_data[83]", "rsp_data[84]", "rsp_data[85]", "rsp_data[86]", "rsp_data[87]", "rsp_data[88]", "rsp_data[89]", "rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]"]
reason = "reserved response bits, always zero"

[[allow]]
what = "constant_output"
names = ["rsp_data[49]"]
reason = "high bit of the response status, which has only the values 0 and 1"
