# -----------------------------------------------------------------------------
# orcasta_iob.toml
# Sign-off configuration of the base revision
# -----------------------------------------------------------------------------

include  = "signoff/orcasta_iob.limits.toml"
design   = "design.json"
patience = 2

[files]
synth = "build/orcasta_iob/synth/orcasta_iob.v"
def   = "build/orcasta_iob/layout/final.def"
gds   = "build/orcasta_iob/layout/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan inserted after synthesis
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_pcie_n", "rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_pcie_n", "rst_core_n"]
modes  = ["shift"]
reason = "in test mode the synchronized reset follows its port, and shift holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_req_fifo.wr_gray*", "u_req_fifo.rd_gray*", "u_fill_ptr.gray*", "u_free_ptr.gray*",
          "u_core_side.u_resp_err_counter.gray*", "u_core_side.u_stray_counter.gray*"]
reason = "Gray-coded pointers and counters that step at most one bit per source cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_ctrl_pcie.up*", "u_link_ctrl_core.run*"]
reason = "single-bit link state of the four-phase handshake between the domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pcie_side.u_regs.node_id*"]
reason = "NODE_ID changes only while nothing is outstanding; each bit is synchronized and the core side holds its copy through a drain"

[[crossing]]
scheme = "qualified"
from   = ["u_req_fifo.storage*"]
reason = "FIFO rows are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_fill_ptr.err_flag*"]
reason = "error flags are read only behind the synchronized fill pointer"

# -----------------------------------------------------------------------------
# Structure allowances
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
          "pcie_cpl_hdr[96]", "pcie_cpl_hdr[97]", "pcie_cpl_hdr[98]", "pcie_cpl_hdr[99]", "pcie_cpl_hdr[100]", "pcie_cpl_hdr[101]",
          "pcie_cpl_hdr[102]", "pcie_cpl_hdr[103]", "pcie_cpl_hdr[104]", "pcie_cpl_hdr[105]", "pcie_cpl_hdr[106]", "pcie_cpl_hdr[107]",
          "pcie_cpl_hdr[108]", "pcie_cpl_hdr[109]", "pcie_cpl_hdr[110]", "pcie_cpl_hdr[111]", "pcie_cpl_hdr[112]", "pcie_cpl_hdr[113]",
          "pcie_cpl_hdr[114]", "pcie_cpl_hdr[115]", "pcie_cpl_hdr[116]", "pcie_cpl_hdr[117]", "pcie_cpl_hdr[118]", "pcie_cpl_hdr[119]",
          "pcie_cpl_hdr[120]", "pcie_cpl_hdr[121]", "pcie_cpl_hdr[122]", "pcie_cpl_hdr[123]", "pcie_cpl_hdr[124]", "pcie_cpl_hdr[125]",
          "pcie_cpl_hdr[126]", "pcie_cpl_hdr[127]"]
reason = "the completion header is three DWs; its fourth DW is zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["chi_link_rxsactive"]
reason = "the bridge never stops its clocks, so the partner's activity hint has no use"

[[allow]]
what   = "unread_input"
names  = [
          "chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[4]", "chi_rxdat_flit[5]",
          "chi_rxdat_flit[6]", "chi_rxdat_flit[7]", "chi_rxdat_flit[8]", "chi_rxdat_flit[9]", "chi_rxdat_flit[10]", "chi_rxdat_flit[11]",
          "chi_rxdat_flit[12]", "chi_rxdat_flit[13]", "chi_rxdat_flit[14]", "chi_rxdat_flit[15]", "chi_rxdat_flit[16]", "chi_rxdat_flit[17]",
          "chi_rxdat_flit[18]", "chi_rxdat_flit[19]", "chi_rxdat_flit[20]", "chi_rxdat_flit[21]", "chi_rxdat_flit[22]", "chi_rxdat_flit[23]",
          "chi_rxdat_flit[24]", "chi_rxdat_flit[25]", "chi_rxdat_flit[38]", "chi_rxdat_flit[39]", "chi_rxdat_flit[40]", "chi_rxdat_flit[41]",
          "chi_rxdat_flit[42]", "chi_rxdat_flit[43]", "chi_rxdat_flit[44]", "chi_rxdat_flit[45]", "chi_rxdat_flit[46]", "chi_rxdat_flit[47]",
          "chi_rxdat_flit[48]", "chi_rxdat_flit[53]", "chi_rxdat_flit[55]", "chi_rxdat_flit[56]", "chi_rxdat_flit[57]", "chi_rxdat_flit[58]",
          "chi_rxdat_flit[59]", "chi_rxdat_flit[60]", "chi_rxdat_flit[61]", "chi_rxdat_flit[62]", "chi_rxdat_flit[63]", "chi_rxdat_flit[64]",
          "chi_rxdat_flit[65]", "chi_rxdat_flit[66]", "chi_rxdat_flit[67]", "chi_rxdat_flit[68]", "chi_rxdat_flit[69]", "chi_rxdat_flit[70]",
          "chi_rxdat_flit[71]", "chi_rxdat_flit[72]", "chi_rxdat_flit[73]", "chi_rxdat_flit[74]", "chi_rxdat_flit[75]", "chi_rxdat_flit[76]",
          "chi_rxdat_flit[77]", "chi_rxdat_flit[78]", "chi_rxdat_flit[79]", "chi_rxdat_flit[80]", "chi_rxdat_flit[81]", "chi_rxdat_flit[82]",
          "chi_rxdat_flit[83]", "chi_rxdat_flit[84]", "chi_rxdat_flit[85]", "chi_rxdat_flit[86]", "chi_rxdat_flit[87]", "chi_rxdat_flit[88]",
          "chi_rxdat_flit[89]", "chi_rxdat_flit[90]", "chi_rxdat_flit[91]", "chi_rxdat_flit[92]", "chi_rxdat_flit[93]", "chi_rxdat_flit[94]",
          "chi_rxdat_flit[95]", "chi_rxdat_flit[96]", "chi_rxdat_flit[97]", "chi_rxdat_flit[98]", "chi_rxdat_flit[99]", "chi_rxdat_flit[100]",
          "chi_rxdat_flit[101]", "chi_rxdat_flit[102]", "chi_rxdat_flit[103]", "chi_rxdat_flit[104]", "chi_rxdat_flit[105]", "chi_rxdat_flit[106]",
          "chi_rxdat_flit[107]", "chi_rxdat_flit[108]", "chi_rxdat_flit[109]", "chi_rxdat_flit[110]", "chi_rxdat_flit[111]", "chi_rxdat_flit[112]",
          "chi_rxdat_flit[113]", "chi_rxdat_flit[114]", "chi_rxdat_flit[115]", "chi_rxdat_flit[116]", "chi_rxdat_flit[117]", "chi_rxdat_flit[118]",
          "chi_rxdat_flit[119]", "chi_rxdat_flit[120]", "chi_rxdat_flit[121]", "chi_rxdat_flit[122]", "chi_rxdat_flit[123]", "chi_rxdat_flit[124]",
          "chi_rxdat_flit[125]", "chi_rxdat_flit[126]", "chi_rxdat_flit[127]", "chi_rxdat_flit[128]", "chi_rxdat_flit[129]", "chi_rxdat_flit[130]",
          "chi_rxdat_flit[131]", "chi_rxdat_flit[132]", "chi_rxdat_flit[133]", "chi_rxdat_flit[134]", "chi_rxdat_flit[135]", "chi_rxdat_flit[136]",
          "chi_rxdat_flit[137]", "chi_rxdat_flit[138]", "chi_rxdat_flit[139]", "chi_rxdat_flit[140]", "chi_rxdat_flit[141]", "chi_rxdat_flit[142]",
          "chi_rxdat_flit[143]", "chi_rxdat_flit[144]"]
reason = "CompData fields that a request node taking one 512-bit flit per line does not need: QoS, TgtID, SrcID, HomeNID, RespErr bit 0 (OK and EXOKAY alike), Resp, DataSource, CBusy, DBID, CCID, DataID and BE"

[[allow]]
what   = "unread_input"
names  = [
          "chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]", "chi_rxrsp_flit[5]",
          "chi_rxrsp_flit[6]", "chi_rxrsp_flit[7]", "chi_rxrsp_flit[8]", "chi_rxrsp_flit[9]", "chi_rxrsp_flit[10]", "chi_rxrsp_flit[11]",
          "chi_rxrsp_flit[12]", "chi_rxrsp_flit[13]", "chi_rxrsp_flit[14]", "chi_rxrsp_flit[45]", "chi_rxrsp_flit[46]", "chi_rxrsp_flit[47]",
          "chi_rxrsp_flit[48]", "chi_rxrsp_flit[49]", "chi_rxrsp_flit[50]", "chi_rxrsp_flit[51]", "chi_rxrsp_flit[52]", "chi_rxrsp_flit[53]"]
reason = "response fields without a use at a request node that sends no CompAck: QoS, TgtID, Resp, FwdState and CBusy"

[[allow]]
what   = "unread_input"
names  = [
          "pcie_rx_hdr[10]", "pcie_rx_hdr[11]", "pcie_rx_hdr[15]", "pcie_rx_hdr[16]", "pcie_rx_hdr[17]", "pcie_rx_hdr[96]",
          "pcie_rx_hdr[97]"]
reason = "AT, TD, TH, LN and the 4DW header's PH field have no effect in this revision; TH and PH stay at the port for the allocation change"

# -----------------------------------------------------------------------------
# Faults of the design review, put back
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_cancel_early_reissue.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_drain_drops_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_replay_after_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_np_blocks_posted.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/fault_early_grants.patch"
fails = "bench:run/test=retry"

[[fault]]
patch = "tests/cases/fault_lowest_first_picks.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/fault_rotating_picks.patch"
fails = "bench:run/test=order"

# The dropped read enable is judged by the core reset run, whose payload
# read assertion fails on it
[[fault]]
patch = "tests/cases/fault_payload_read_dropped.patch"
fails = "bench:run/test=core_reset"
