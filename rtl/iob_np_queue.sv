// -----------------------------------------------------------------------------
// iob_np_queue.sv
// Queue of decoded non-posted requests and their credit
// -----------------------------------------------------------------------------

module iob_np_queue
  import iob_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                cg_test,
  input  logic                traffic_en,

  // Credit
  input  logic                np_arrive,
  output logic                np_ready,

  // Decoder output
  input  logic                s2_valid,
  input  logic                s2_sop,
  input  logic                s2_eop,
  input  logic                s2_is_np,
  output logic                s2_np_valid,
  output logic                s2_post_valid,
  output logic                s2_np_pop,
  output logic                leave,

  // Decoded request
  input  logic                s2_read,
  input  logic [5:0]          s2_lines_m1,
  input  logic [47:12]        s2_chi_page,
  input  logic [NODE_W-1:0]   s2_tgt_id,
  input  logic [3:0]          s2_mem_attr,
  input  logic                s2_snp_attr,
  input  logic [5:0]          s2_last_line,
  input  logic                s2_cfgrd,
  input  logic                s2_cfgwr,
  input  logic                s2_ur_bytes,
  input  logic [15:0]         s2_completer_id,
  input  logic [15:0]         s2_requester_id,
  input  logic [7:0]          s2_tag,
  input  logic                s2_t8,
  input  logic                s2_t9,
  input  logic [2:0]          s2_tc,
  input  logic                s2_ro,
  input  logic                s2_ns,
  input  logic                s2_ido,
  input  logic [11:0]         s2_first_byte,
  input  logic [11:0]         s2_last_byte,
  input  logic [31:0]         s2_reg_data,

  // Split engine
  input  logic [CSLOT_W:0]    cslot_avail,
  input  logic                start,
  output logic                head_valid,
  output logic                head_read,
  output logic                head_fits,
  output logic [47:12]        head_chi_page,
  output logic [NODE_W-1:0]   head_tgt_id,
  output logic [3:0]          head_mem_attr,
  output logic                head_snp_attr,
  output logic [5:0]          head_last_line,
  output logic                head_cfgrd,
  output logic                head_cfgwr,
  output logic                head_ur_bytes,
  output logic [15:0]         head_completer_id,
  output logic [15:0]         head_requester_id,
  output logic [7:0]          head_tag,
  output logic                head_t8,
  output logic                head_t9,
  output logic [2:0]          head_tc,
  output logic                head_ro,
  output logic                head_ns,
  output logic                head_ido,
  output logic [11:0]         head_first_byte,
  output logic [11:0]         head_last_byte,
  output logic [31:0]         head_data,

  output logic                quiet
);

  // ---------------------------------------------------------------------------
  // Decoder output
  // ---------------------------------------------------------------------------

  // A non-posted request leaves the decoder as soon as the queue has room,
  // whether the split engine takes it at once or it is queued. Its later
  // beats carry nothing that is used and are dropped here.
  logic full;
  logic drop_q;

  assign s2_np_valid   = s2_valid && s2_sop && s2_is_np;
  assign s2_post_valid = s2_valid && !drop_q && !(s2_sop && s2_is_np);

  assign leave     = s2_np_valid && !full;
  assign s2_np_pop = leave || (drop_q && s2_valid);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_q <= 1'b0;
    end else if (leave) begin
      drop_q <= !s2_eop;
    end else if (drop_q && s2_valid && s2_eop) begin
      drop_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The page field holds the translated page of a read, or the register
  // value of a CfgRd0.
  typedef struct packed {
    logic              read;
    logic [6:0]        lines;
    logic [35:0]       page;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0]        mem_attr;
    logic              snp_attr;
    logic [5:0]        last_line;
    logic              cfgrd;
    logic              cfgwr;
    logic              ur_bytes;
    logic [15:0]       completer_id;
    logic [15:0]       requester_id;
    logic [7:0]        tag;
    logic              t8;
    logic              t9;
    logic [2:0]        tc;
    logic              ro;
    logic              ns;
    logic              ido;
    logic [11:0]       first_byte;
    logic [11:0]       last_byte;
  } entry_t;

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  entry_t           entry_in;
  entry_t           head;
  logic [6:0]       s2_lines;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic             wr_wrap;
  logic             rd_wrap;
  logic             empty;
  logic             push;
  logic             pop;

  assign s2_lines = {1'b0, s2_lines_m1} + 7'd1;

  assign entry_in = '{
    read:         s2_read,
    lines:        s2_lines,
    page:         s2_cfgrd ? {4'h0, s2_reg_data} : s2_chi_page,
    tgt_id:       s2_tgt_id,
    mem_attr:     s2_mem_attr,
    snp_attr:     s2_snp_attr,
    last_line:    s2_last_line,
    cfgrd:        s2_cfgrd,
    cfgwr:        s2_cfgwr,
    ur_bytes:     s2_ur_bytes,
    completer_id: s2_completer_id,
    requester_id: s2_requester_id,
    tag:          s2_tag,
    t8:           s2_t8,
    t9:           s2_t9,
    tc:           s2_tc,
    ro:           s2_ro,
    ns:           s2_ns,
    ido:          s2_ido,
    first_byte:   s2_first_byte,
    last_byte:    s2_last_byte
  };

  // Nothing waits and the split engine starts the request from the decoder
  assign push = leave && !(start && empty);
  assign pop  = start && !empty;

  assign empty = (wr_ptr == rd_ptr) && (wr_wrap == rd_wrap);
  assign full  = (wr_ptr == rd_ptr) && (wr_wrap != rd_wrap);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wr_ptr  <= '0;
      wr_wrap <= 1'b0;
    end else if (push) begin
      if (wr_ptr == PTR_W'(DEPTH - 1)) begin
        wr_ptr  <= '0;
        wr_wrap <= !wr_wrap;
      end else begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rd_ptr  <= '0;
      rd_wrap <= 1'b0;
    end else if (pop) begin
      if (rd_ptr == PTR_W'(DEPTH - 1)) begin
        rd_ptr  <= '0;
        rd_wrap <= !rd_wrap;
      end else begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  // Each entry keeps a registered slot check, so the split engine reads the
  // head's as a flag. The check keeps one slot more than the lines need, for
  // a line taken in the cycle the flag is formed.
  logic               s2_fits_next;
  entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0]   fits;

  assign s2_fits_next = cslot_avail > {1'b0, s2_lines};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   gclk;
    logic   load;
    entry_t value_q;
    logic   fits_q;

    assign load = push && (wr_ptr == PTR_W'(i));

    iob_clock_gate u_cg (
      .clk         (clk),
      .enable      (load),
      .test_enable (cg_test),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= entry_in;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        fits_q <= s2_fits_next;
      end else begin
        fits_q <= cslot_avail > {1'b0, value_q.lines};
      end
    end

    assign entries[i] = value_q;
    assign fits[i]    = fits_q;
  end

  // Head select, written as a scan so that a depth below a power of two
  // leaves no index past the end
  always_comb begin
    head      = entries[0];
    head_fits = fits[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (rd_ptr == PTR_W'(i)) begin
        head      = entries[i];
        head_fits = fits[i];
      end
    end
  end

  assign head_valid        = !empty;
  assign head_read         = head.read;
  assign head_chi_page     = head.page;
  assign head_tgt_id       = head.tgt_id;
  assign head_mem_attr     = head.mem_attr;
  assign head_snp_attr     = head.snp_attr;
  assign head_last_line    = head.last_line;
  assign head_cfgrd        = head.cfgrd;
  assign head_cfgwr        = head.cfgwr;
  assign head_ur_bytes     = head.ur_bytes;
  assign head_completer_id = head.completer_id;
  assign head_requester_id = head.requester_id;
  assign head_tag          = head.tag;
  assign head_t8           = head.t8;
  assign head_t9           = head.t9;
  assign head_tc           = head.tc;
  assign head_ro           = head.ro;
  assign head_ns           = head.ns;
  assign head_ido          = head.ido;
  assign head_first_byte   = head.first_byte;
  assign head_last_byte    = head.last_byte;
  assign head_data         = head.page[31:0];

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // Requests from the input register to their start in the split engine.
  // The input register, skid entry, decoder stage and queue bound the count
  // even when the controller ignores the flag.
  localparam int PENDING_W = $clog2(DEPTH + 4);

  logic [PENDING_W-1:0] pending_q;
  logic [PENDING_W:0]   committed;
  logic                 ready_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending_q <= '0;
    end else if (np_arrive && !start) begin
      pending_q <= pending_q + 1'b1;
    end else if (start && !np_arrive) begin
      pending_q <= pending_q - 1'b1;
    end
  end

  // The flag is raised for the next cycle only if a request taken then still
  // fits behind the one in the input register now and the one that the flag
  // shown now may let in on this edge. Starts are not subtracted until the
  // edge after them, so the count never runs low.
  assign committed = {1'b0, pending_q} + (PENDING_W + 1)'(np_arrive) + (PENDING_W + 1)'(ready_q);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= traffic_en && (committed < (PENDING_W + 1)'(DEPTH));
    end
  end

  assign np_ready = ready_q;

  // The payload beats still to come of a request that has left are dropped
  // whenever they arrive. They can follow a core-side loss only once the
  // stream is open again, so the drop does not count against quiet.
  assign quiet = empty;

endmodule
