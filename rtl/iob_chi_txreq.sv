// -----------------------------------------------------------------------------
// iob_chi_txreq.sv
// REQ flit builder and request payload store
// -----------------------------------------------------------------------------

module iob_chi_txreq
  import iob_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  cg_test,
  input  logic [NODE_W-1:0]     node_id,

  // Allocation
  input  logic                  alloc_fire,
  input  logic [5:0]            alloc_index,
  input  line_req_t             req_line,

  // Issue
  input  logic                  late_ren,
  input  logic [5:0]            late_raddr,
  input  logic                  fast_load,
  input  logic                  late_load,
  input  logic [5:0]            late_index,
  input  logic                  late_resend,
  input  logic [3:0]            late_pcrd_type,

  // REQ channel
  output logic                  flitv,
  output logic [REQ_FLIT_W-1:0] flit
);

  // Request payload word, 59 of 64 bits used
  typedef struct packed {
    logic [4:0]        spare;
    logic              write;
    logic              snp_attr;
    logic [3:0]        mem_attr;
    logic [NODE_W-1:0] tgt_id;
    logic [47:6]       line_addr;
  } req_fields_t;

  // ---------------------------------------------------------------------------
  // Payload store, read only for a late issue or a resend
  // ---------------------------------------------------------------------------

  req_fields_t new_fields;
  req_fields_t stored_fields;
  logic [63:0] stored_word;

  assign new_fields = '{
    spare:     '0,
    write:     req_line.write,
    snp_attr:  req_line.snp_attr,
    mem_attr:  req_line.mem_attr,
    tgt_id:    req_line.tgt_id,
    line_addr: req_line.line_addr
  };

  iob_regfile_64x64 u_payload (
    .wclk     (clk),
    .wen      (alloc_fire),
    .waddr    (alloc_index),
    .wdata    (new_fields),
    .wbyte_en (8'hFF),
    .rclk     (clk),
    .ren      (late_ren),
    .raddr    (late_raddr),
    .rdata    (stored_word),
    .test_enable (cg_test)
  );

  assign stored_fields = stored_word;

  // ---------------------------------------------------------------------------
  // Fields of the request allocated last cycle
  // ---------------------------------------------------------------------------

  logic        gclk_new;
  req_fields_t pipe_fields;
  logic [5:0]  pipe_index;

  iob_clock_gate u_cg_new (
    .clk         (clk),
    .enable      (alloc_fire),
    .test_enable (cg_test),
    .gclk        (gclk_new)
  );

  always_ff @(posedge gclk_new) begin
    pipe_fields <= new_fields;
    pipe_index  <= alloc_index;
  end

  // ---------------------------------------------------------------------------
  // Flit
  // ---------------------------------------------------------------------------

  req_fields_t   fields;
  chi_req_flit_t next_flit;
  logic          load;
  logic          gclk_flit;

  assign fields = late_load ? stored_fields : pipe_fields;
  assign load   = fast_load || late_load;

  always_comb begin
    next_flit             = '0;
    next_flit.tgt_id      = fields.tgt_id;
    next_flit.src_id      = node_id;
    next_flit.txn_id      = TXN_W'(late_load ? late_index : pipe_index);
    next_flit.size        = 3'd6;
    next_flit.addr        = {fields.line_addr, 6'b000000};
    next_flit.mem_attr    = fields.mem_attr;
    next_flit.snp_attr    = fields.snp_attr;
    next_flit.allow_retry = !(late_load && late_resend);
    next_flit.pcrd_type   = (late_load && late_resend) ? late_pcrd_type : 4'h0;
    case ({fields.write, fields.snp_attr})
      2'b00:   next_flit.opcode = REQ_READNOSNP;
      2'b01:   next_flit.opcode = REQ_READONCE;
      2'b10:   next_flit.opcode = REQ_WRITENOSNPPTL;
      default: next_flit.opcode = REQ_WRITEUNIQUEPTL;
    endcase
  end

  iob_clock_gate u_cg_flit (
    .clk         (clk),
    .enable      (load),
    .test_enable (cg_test),
    .gclk        (gclk_flit)
  );

  always_ff @(posedge gclk_flit) begin
    flit <= next_flit;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flitv <= 1'b0;
    end else begin
      flitv <= load;
    end
  end


  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The register file's read clock is gated by its read enable, so read data
  // is fresh only in the cycle after that enable. A consumer that read it in
  // any other cycle would see the line of an earlier read.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !srst_n || reset_seen;
  end

  a_payload_fresh : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && late_load |-> $past(late_ren));

endmodule
