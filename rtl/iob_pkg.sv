// -----------------------------------------------------------------------------
// iob_pkg.sv
// Shared types, field layouts and constants
// -----------------------------------------------------------------------------

package iob_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LINE_BYTES     = 64;
  localparam int LINE_BITS      = 512;
  localparam int WSLOTS         = 64;
  localparam int WSLOT_W        = 6;
  localparam int CSLOTS         = 128;
  localparam int CSLOT_W        = 7;
  localparam int REQ_FIFO_DEPTH = 16;
  localparam int NP_DEPTH       = 4;
  localparam int NODE_W         = 11;
  localparam int TXN_W          = 12;
  localparam int CHI_ADDR_W     = 48;
  localparam int WINDOWS        = 8;
  localparam int LCRD_MAX       = 15;

  // ---------------------------------------------------------------------------
  // TLP header, as carried on pcie_rx_hdr and pcie_cpl_hdr
  // ---------------------------------------------------------------------------

  // DW0 sits in hdr[31:0], DW1 in hdr[63:32], DW2 in hdr[95:64] and DW3 in
  // hdr[127:96]. Bit n of a DW is bit n of the PCIe header drawing.

  typedef struct packed {
    logic [2:0] fmt;
    logic [4:0] typ;
    logic       t9;
    logic [2:0] tc;
    logic       t8;
    logic       ido;
    logic       ln;
    logic       th;
    logic       td;
    logic       ep;
    logic       ro;
    logic       ns;
    logic [1:0] at;
    logic [9:0] length;
  } tlp_dw0_t;

  typedef struct packed {
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [3:0]  last_be;
    logic [3:0]  first_be;
  } tlp_req_dw1_t;

  typedef struct packed {
    logic [15:0] completer_id;
    logic [2:0]  status;
    logic        bcm;
    logic [11:0] byte_count;
  } tlp_cpl_dw1_t;

  typedef struct packed {
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic        reserved;
    logic [6:0]  lower_addr;
  } tlp_cpl_dw2_t;

  // Fmt and Type
  localparam logic [2:0] FMT_3DW_NODATA = 3'b000;
  localparam logic [2:0] FMT_4DW_NODATA = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA   = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA   = 3'b011;
  localparam logic [4:0] TYPE_MEM       = 5'b00000;
  localparam logic [4:0] TYPE_CFG0      = 5'b00100;
  localparam logic [4:0] TYPE_CPL       = 5'b01010;

  // Completion status
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CA = 3'b100;

  // ---------------------------------------------------------------------------
  // CHI opcodes
  // ---------------------------------------------------------------------------

  localparam logic [6:0] REQ_READONCE       = 7'h03;
  localparam logic [6:0] REQ_READNOSNP      = 7'h04;
  localparam logic [6:0] REQ_WRITEUNIQUEPTL = 7'h18;
  localparam logic [6:0] REQ_WRITENOSNPPTL  = 7'h1C;

  localparam logic [4:0] RSP_RETRYACK     = 5'h03;
  localparam logic [4:0] RSP_COMP         = 5'h04;
  localparam logic [4:0] RSP_COMPDBIDRESP = 5'h05;
  localparam logic [4:0] RSP_DBIDRESP     = 5'h06;
  localparam logic [4:0] RSP_PCRDGRANT    = 5'h07;

  localparam logic [3:0] DAT_NONCOPYBACKWRDATA = 4'h3;
  localparam logic [3:0] DAT_COMPDATA          = 4'h4;
  localparam logic [3:0] DAT_WRITEDATACANCEL   = 4'h7;

  // MemAttr is {Allocate, Cacheable, Device, EWA}
  localparam logic [3:0] MEMATTR_SNOOP   = 4'b1101;
  localparam logic [3:0] MEMATTR_NOSNOOP = 4'b0001;

  // ---------------------------------------------------------------------------
  // CHI flits, first field at bit 0
  // ---------------------------------------------------------------------------

  // Issue E fields with 11-bit node IDs, without DataCheck, Poison, MPAM,
  // memory tagging or trace fields. A packed struct lists its last member at
  // bit 0, so the members below run from the top bit down.

  typedef struct packed {
    logic              exp_comp_ack;
    logic              excl;
    logic [7:0]        lpid;
    logic              do_dwt;
    logic              snp_attr;
    logic [3:0]        mem_attr;
    logic [3:0]        pcrd_type;
    logic [1:0]        order;
    logic              allow_retry;
    logic              likely_shared;
    logic              ns;
    logic [47:0]       addr;
    logic [2:0]        size;
    logic [6:0]        opcode;
    logic [TXN_W-1:0]  return_txn_id;
    logic              endian;
    logic [NODE_W-1:0] return_nid;
    logic [TXN_W-1:0]  txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0]        qos;
  } chi_req_flit_t;

  typedef struct packed {
    logic [3:0]        pcrd_type;
    logic [TXN_W-1:0]  dbid;
    logic [2:0]        cbusy;
    logic [2:0]        fwd_state;
    logic [2:0]        resp;
    logic [1:0]        resp_err;
    logic [4:0]        opcode;
    logic [TXN_W-1:0]  txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0]        qos;
  } chi_rsp_flit_t;

  typedef struct packed {
    logic [511:0]      data;
    logic [63:0]       be;
    logic [1:0]        data_id;
    logic [1:0]        ccid;
    logic [TXN_W-1:0]  dbid;
    logic [2:0]        cbusy;
    logic [3:0]        data_source;
    logic [2:0]        resp;
    logic [1:0]        resp_err;
    logic [3:0]        opcode;
    logic [NODE_W-1:0] home_nid;
    logic [TXN_W-1:0]  txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0]        qos;
  } chi_dat_flit_t;

  localparam int REQ_FLIT_W = $bits(chi_req_flit_t);
  localparam int RSP_FLIT_W = $bits(chi_rsp_flit_t);
  localparam int DAT_FLIT_W = $bits(chi_dat_flit_t);

  // ---------------------------------------------------------------------------
  // Line request, PCIe side to core side through the request FIFO
  // ---------------------------------------------------------------------------

  // Byte enables travel as a DW range with the enables of its first and last
  // DW. Where first_dw equals last_dw, that DW's enables are first_be & last_be.

  typedef struct packed {
    logic                  write;
    logic                  ro;
    logic [47:6]           line_addr;
    logic [NODE_W-1:0]     tgt_id;
    logic [3:0]            mem_attr;
    logic                  snp_attr;
    logic [WSLOT_W-1:0]    wslot;
    logic [CSLOT_W-1:0]    cslot;
    logic [3:0]            first_dw;
    logic [3:0]            last_dw;
    logic [3:0]            first_be;
    logic [3:0]            last_be;
  } line_req_t;

  localparam int LINE_REQ_W = $bits(line_req_t);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Line byte enables from the compact form
  function automatic logic [63:0] expand_be(input logic [3:0] first_dw,
                                            input logic [3:0] last_dw,
                                            input logic [3:0] first_be,
                                            input logic [3:0] last_be);
    logic [63:0] be;
    for (int dw = 0; dw < 16; dw++) begin
      logic [3:0] lane;
      lane = 4'h0;
      if (4'(dw) >= first_dw && 4'(dw) <= last_dw) begin
        lane = 4'hF;
      end
      if (4'(dw) == first_dw) begin
        lane = lane & first_be;
      end
      if (4'(dw) == last_dw) begin
        lane = lane & last_be;
      end
      be[dw*4 +: 4] = lane;
    end
    return be;
  endfunction

  function automatic logic [6:0] bin2gray7(input logic [6:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [7:0] bin2gray8(input logic [7:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [6:0] gray2bin7(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [7:0] gray2bin8(input logic [7:0] gray);
    logic [7:0] bin;
    bin[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

endpackage
