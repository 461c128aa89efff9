// -----------------------------------------------------------------------------
// iob_split.sv
// Split engine, slot rings and write buffer fill
// -----------------------------------------------------------------------------

module iob_split
  import iob_pkg::*;
(
  input  logic                            clk,
  input  logic                            srst_n,
  input  logic                            xing_srst_n,
  input  logic                            cg_test,
  input  logic                            core_lost,

  // Posted beat at the decoder output
  input  logic                            s2_valid,
  input  logic                            s2_eop,
  input  logic [511:0]                    s2_data,
  input  logic                            s2_is_mwr,
  input  logic                            s2_is_dropped,
  input  logic                            s2_ep,
  input  logic                            s2_mapped,
  input  logic [11:2]                     s2_dw_addr,
  input  logic [3:0]                      s2_shift,
  input  logic [3:0]                      s2_first_be,
  input  logic [3:0]                      s2_last_be,
  input  logic                            s2_single_dw,
  input  logic                            s2_extra_line,
  input  logic [5:0]                      s2_last_line,
  input  logic [3:0]                      s2_last_dw,
  input  logic                            s2_ro,
  input  logic [47:12]                    s2_chi_page,
  input  logic [NODE_W-1:0]               s2_tgt_id,
  input  logic [3:0]                      s2_mem_attr,
  input  logic                            s2_snp_attr,
  output logic                            s2_pop,

  // Non-posted request at the decoder output
  input  logic                            s2_np_valid,
  input  logic                            s2_read,
  input  logic [5:0]                      s2_lines_m1,
  input  logic                            s2_cfgrd,
  input  logic                            s2_cfgwr,
  input  logic                            s2_ur_bytes,
  input  logic [15:0]                     s2_completer_id,
  input  logic [15:0]                     s2_requester_id,
  input  logic [7:0]                      s2_tag,
  input  logic                            s2_t8,
  input  logic                            s2_t9,
  input  logic [2:0]                      s2_tc,
  input  logic                            s2_ns,
  input  logic                            s2_ido,
  input  logic [11:0]                     s2_first_byte,
  input  logic [11:0]                     s2_last_byte,
  input  logic [31:0]                     s2_reg_data,

  // Non-posted queue head
  input  logic                            head_valid,
  input  logic                            head_read,
  input  logic                            head_fits,
  input  logic [47:12]                    head_chi_page,
  input  logic [NODE_W-1:0]               head_tgt_id,
  input  logic [3:0]                      head_mem_attr,
  input  logic                            head_snp_attr,
  input  logic [5:0]                      head_last_line,
  input  logic                            head_cfgrd,
  input  logic                            head_cfgwr,
  input  logic                            head_ur_bytes,
  input  logic [15:0]                     head_completer_id,
  input  logic [15:0]                     head_requester_id,
  input  logic [7:0]                      head_tag,
  input  logic                            head_t8,
  input  logic                            head_t9,
  input  logic [2:0]                      head_tc,
  input  logic                            head_ro,
  input  logic                            head_ns,
  input  logic                            head_ido,
  input  logic [11:0]                     head_first_byte,
  input  logic [11:0]                     head_last_byte,
  input  logic [31:0]                     head_data,
  output logic                            np_start,

  // Request FIFO
  output logic                            req_push,
  output line_req_t                       req_line,
  input  logic                            req_full,

  // Write buffer
  output logic                            wbuf_wen,
  output logic [WSLOT_W-1:0]              wbuf_waddr,
  output logic [511:0]                    wbuf_wdata,
  output logic [63:0]                     wbuf_wbe,
  input  logic [WSLOT_W:0]                wslot_free_ptr,

  // Completion slots
  input  logic [CSLOT_W:0]                cslot_free_ptr,
  output logic [CSLOT_W:0]                cslot_avail,

  // Completion descriptors
  output logic                            desc_push,
  input  logic                            desc_full,
  output logic                            desc_read,
  output logic                            desc_cfgrd,
  output logic                            desc_cfgwr,
  output logic                            desc_ur_bytes,
  output logic [15:0]                     desc_completer_id,
  output logic [15:0]                     desc_requester_id,
  output logic [7:0]                      desc_tag,
  output logic                            desc_t8,
  output logic                            desc_t9,
  output logic [2:0]                      desc_tc,
  output logic                            desc_ro,
  output logic                            desc_ns,
  output logic                            desc_ido,
  output logic [11:0]                     desc_first_byte,
  output logic [11:0]                     desc_last_byte,
  output logic [31:0]                     desc_data,

  // Drop counts
  output logic                            unmapped_drop,
  output logic                            poisoned_drop,

  output logic                            quiet
);

  logic xing_rst_n;

  assign xing_rst_n = srst_n && xing_srst_n;

  // ---------------------------------------------------------------------------
  // Request context
  // ---------------------------------------------------------------------------

  logic              busy_q;
  logic              drop_q;
  logic              write_q;
  logic              extra_q;
  logic              eop_seen_q;
  logic [5:0]        line_q;
  logic [5:0]        last_line_q;
  logic [3:0]        last_dw_q;
  logic [3:0]        last_be_q;
  logic [3:0]        shift_q;
  logic [47:12]      page_q;
  logic [NODE_W-1:0] tgt_q;
  logic [3:0]        mem_attr_q;
  logic              snp_attr_q;
  logic              ro_q;

  // ---------------------------------------------------------------------------
  // Slot rings
  // ---------------------------------------------------------------------------

  logic [WSLOT_W:0] wslot_alloc_q;
  logic [WSLOT_W:0] wslot_free_q;
  logic [CSLOT_W:0] cslot_alloc_q;
  logic [CSLOT_W:0] cslot_free_q;
  logic [CSLOT_W:0] cslot_avail_q;
  logic [WSLOT_W:0] wslot_used;
  logic             wslot_ok;

  // The free pointers are registered first. Their age only understates the
  // free slots.
  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      wslot_free_q <= '0;
      cslot_free_q <= '0;
    end else begin
      wslot_free_q <= wslot_free_ptr;
      cslot_free_q <= cslot_free_ptr;
    end
  end

  assign wslot_used = wslot_alloc_q - wslot_free_q;
  assign wslot_ok   = !wslot_used[WSLOT_W];

  // ---------------------------------------------------------------------------
  // Start decision
  // ---------------------------------------------------------------------------

  // The queue head is older than any posted TLP at the decoder output, so it
  // goes first when it can start and is passed while it cannot. A read takes
  // the slots of all its lines when they are free, or else 16 lines at a
  // time, and never waits in the engine for a slot: a read that finds the
  // next 16 short stops there and stays at the queue head, so posted TLPs
  // pass it. A non-posted request at the decoder output starts there only
  // when nothing is queued and all its slots are free.
  localparam int CHUNK_LINES = 16;

  logic s3_valid_q;
  logic out_ok;
  logic head_lines;
  logic head_go;
  logic s2_fits;
  logic s2_lines;
  logic bypass_go;
  logic np_go;
  logic np_read;
  logic post_go;
  logic mapped_write;
  logic write_start;
  logic read_start;
  logic start_lines;
  logic next_lines;
  logic handle;
  logic lost_cut;
  logic chunk_fits;
  logic head_room;
  logic part_q;
  logic whole_q;
  logic held_q;
  logic pause;
  logic np_pop;
  logic [3:0] reserved_q;
  logic [5:0] resume_line_q;

  assign out_ok = !s3_valid_q || !req_full;

  assign chunk_fits = cslot_avail_q > (CSLOT_W + 1)'(CHUNK_LINES - 1);

  // After a core-side loss the rest of a cut TLP arrives only once the
  // stream is open again, so the head does not wait for its drop.
  assign head_room = !busy_q || (drop_q && core_lost);

  assign head_lines = head_read && !core_lost;
  assign head_go    = head_valid && head_room && (part_q || !desc_full)
                   && (!head_lines || ((head_fits || chunk_fits) && out_ok));

  assign s2_fits   = cslot_avail_q > {2'b00, s2_lines_m1};
  assign s2_lines  = s2_read && !core_lost;
  assign bypass_go = s2_np_valid && !head_valid && !busy_q && !desc_full
                  && (!s2_lines || (s2_fits && out_ok));

  assign np_go   = (head_go && !part_q) || bypass_go;
  assign np_read = head_valid ? head_read : s2_read;
  assign post_go = s2_valid && !busy_q && !head_go;

  assign mapped_write = s2_is_mwr && s2_mapped && !s2_ep;

  assign write_start = post_go && mapped_write && !core_lost;
  assign read_start  = (head_go && head_lines) || (bypass_go && s2_lines);
  assign start_lines = write_start || read_start;
  assign next_lines  = busy_q && !drop_q && !core_lost;

  // A posted TLP without lines is dropped and counted
  assign handle = post_go && !write_start;

  // A lost core side ends the request in progress, and a write whose
  // remaining beats are still to come drops them.
  assign lost_cut = core_lost && busy_q && !drop_q;

  // ---------------------------------------------------------------------------
  // Line fields
  // ---------------------------------------------------------------------------

  logic              from_head;
  logic              write;
  logic [5:0]        line;
  logic [5:0]        start_last_line;
  logic              last;
  logic              uses_beat;
  logic [3:0]        first_dw;
  logic [3:0]        last_dw;
  logic [3:0]        first_be;
  logic [3:0]        last_be;
  logic [3:0]        shift;
  logic [47:12]      start_page;
  logic [NODE_W-1:0] start_tgt;
  logic [3:0]        start_mem_attr;
  logic              start_snp_attr;
  logic              start_ro;
  logic [47:12]      chi_page;

  // A read from the decoder output takes the fields of a posted write
  assign from_head = head_go && head_lines;

  assign write = busy_q ? write_q : write_start;

  assign start_last_line = from_head ? head_last_line : s2_last_line;
  assign start_page      = from_head ? head_chi_page : s2_chi_page;
  assign start_tgt       = from_head ? head_tgt_id : s2_tgt_id;
  assign start_mem_attr  = from_head ? head_mem_attr : s2_mem_attr;
  assign start_snp_attr  = from_head ? head_snp_attr : s2_snp_attr;
  assign start_ro        = from_head ? head_ro : s2_ro;

  always_comb begin
    if (busy_q) begin
      line = line_q;
    end else if (from_head && part_q) begin
      line = resume_line_q;
    end else if (from_head) begin
      line = head_first_byte[11:6];
    end else begin
      line = s2_dw_addr[11:6];
    end
  end

  assign last     = line == (busy_q ? last_line_q : start_last_line);
  assign shift    = busy_q ? shift_q : s2_shift;
  assign chi_page = busy_q ? page_q : start_page;

  // The last line of a write with an extra line takes only carried bytes
  assign uses_beat = busy_q ? (write_q && !(last && extra_q)) : write_start;

  // Read lines read the whole line
  always_comb begin
    first_dw = 4'd0;
    first_be = 4'hF;
    last_dw  = 4'hF;
    last_be  = 4'hF;
    if (write) begin
      if (!busy_q) begin
        first_dw = s2_dw_addr[5:2];
        first_be = s2_first_be;
      end
      if (last) begin
        if (busy_q) begin
          last_dw = last_dw_q;
          last_be = last_be_q;
        end else begin
          last_dw = s2_last_dw;
          last_be = s2_single_dw ? 4'hF : s2_last_be;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  logic first_write;
  logic cslot_ok;
  logic next_emit;
  logic emit;
  logic drop_beat;
  logic load;

  // A read line past its reserved ones takes the next 16 if they are free
  assign cslot_ok = write_q || whole_q || (reserved_q != 4'd0) || chunk_fits;

  assign first_write = write_start && wslot_ok && out_ok;
  assign next_emit   = next_lines && (!uses_beat || s2_valid) && (!write_q || wslot_ok) && cslot_ok && out_ok;
  assign emit        = read_start || first_write || next_emit;

  assign pause = next_lines && !cslot_ok;

  assign drop_beat = busy_q && drop_q && s2_valid;

  // The queue head leaves once it has all its slots, or with its last line
  assign np_pop = bypass_go
               || (head_go && (!head_lines || head_fits || last))
               || (busy_q && held_q && emit && last);

  // Reads take no beat, so the pop leaves their start out
  assign s2_pop   = handle || ((first_write || next_emit) && uses_beat) || drop_beat;
  assign np_start = np_pop;

  assign load = emit;

  // ---------------------------------------------------------------------------
  // Context update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy_q     <= 1'b0;
      drop_q     <= 1'b0;
      eop_seen_q <= 1'b0;
    end else if (lost_cut) begin
      busy_q <= !eop_seen_q;
      drop_q <= 1'b1;
    end else if (pause) begin
      busy_q <= 1'b0;
    end else if (emit) begin
      eop_seen_q <= !uses_beat || s2_eop;
      if (!last) begin
        busy_q <= 1'b1;
        drop_q <= 1'b0;
      end else if (uses_beat && !s2_eop) begin
        busy_q <= 1'b1;
        drop_q <= 1'b1;
      end else begin
        busy_q <= 1'b0;
      end
    end else if (handle) begin
      busy_q <= !s2_eop;
      drop_q <= 1'b1;
    end else if (drop_beat && s2_eop) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      line_q <= line + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read slot reservation
  // ---------------------------------------------------------------------------

  // A read that starts with only 16 lines' slots keeps the queue head, with
  // its descriptor pushed, until its last line is issued
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      part_q <= 1'b0;
    end else if (np_pop) begin
      part_q <= 1'b0;
    end else if (head_go && head_lines && !head_fits) begin
      part_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held_q <= 1'b0;
    end else if (lost_cut || pause) begin
      held_q <= 1'b0;
    end else if (emit) begin
      held_q <= busy_q ? (held_q && !last) : (from_head && !head_fits && !last);
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      whole_q <= !from_head || head_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !write) begin
      if (!busy_q || reserved_q == 4'd0) begin
        reserved_q <= 4'(CHUNK_LINES - 1);
      end else begin
        reserved_q <= reserved_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pause) begin
      resume_line_q <= line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start_lines) begin
      write_q     <= write_start;
      extra_q     <= s2_extra_line;
      last_line_q <= start_last_line;
      last_dw_q   <= s2_last_dw;
      last_be_q   <= s2_last_be;
      shift_q     <= s2_shift;
      page_q      <= start_page;
      tgt_q       <= start_tgt;
      mem_attr_q  <= start_mem_attr;
      snp_attr_q  <= start_snp_attr;
      ro_q        <= start_ro;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      wslot_alloc_q <= '0;
      cslot_alloc_q <= '0;
    end else if (load) begin
      if (write) begin
        wslot_alloc_q <= wslot_alloc_q + 1'b1;
      end else begin
        cslot_alloc_q <= cslot_alloc_q + 1'b1;
      end
    end
  end

  // Free completion slots, kept as a register so that every slot check is a
  // compare of flops. Each count is one adder: the 128 slots flip the top
  // bit, and a line taken now drops the carry in.
  logic [CSLOT_W:0] cslot_left;
  logic [CSLOT_W:0] cslot_left_taken;

  assign cslot_left       = (cslot_free_q - cslot_alloc_q) ^ (CSLOT_W + 1)'(CSLOTS);
  assign cslot_left_taken = (cslot_free_q + ~cslot_alloc_q) ^ (CSLOT_W + 1)'(CSLOTS);

  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      cslot_avail_q <= (CSLOT_W + 1)'(CSLOTS);
    end else if (load && !write) begin
      cslot_avail_q <= cslot_left_taken;
    end else begin
      cslot_avail_q <= cslot_left;
    end
  end

  assign cslot_avail = cslot_avail_q;

  // A read line must never take a slot that the builder has not yet freed
  logic [CSLOT_W:0] cslot_used;

  assign cslot_used = cslot_alloc_q - cslot_free_ptr;

  always_ff @(posedge clk) begin
    if (xing_rst_n && load && !write) begin
      assert (!cslot_used[CSLOT_W]);
    end
  end

  // ---------------------------------------------------------------------------
  // Line request register
  // ---------------------------------------------------------------------------

  line_req_t next_line;
  logic      line_gclk;

  always_comb begin
    next_line           = '0;
    next_line.write     = write;
    next_line.ro        = busy_q ? ro_q : start_ro;
    next_line.line_addr = {chi_page, line};
    next_line.tgt_id    = busy_q ? tgt_q : start_tgt;
    next_line.mem_attr  = busy_q ? mem_attr_q : start_mem_attr;
    next_line.snp_attr  = busy_q ? snp_attr_q : start_snp_attr;
    next_line.wslot     = write ? wslot_alloc_q[WSLOT_W-1:0] : '0;
    next_line.cslot     = write ? '0 : cslot_alloc_q[CSLOT_W-1:0];
    next_line.first_dw  = first_dw;
    next_line.last_dw   = last_dw;
    next_line.first_be  = first_be;
    next_line.last_be   = last_be;
  end

  iob_clock_gate u_line_cg (
    .clk         (clk),
    .enable      (load),
    .test_enable (cg_test),
    .gclk        (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    req_line <= next_line;
  end

  // A core-side loss empties the register, since the FIFO behind it no
  // longer drains.
  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= !core_lost && (load || (s3_valid_q && req_full));
    end
  end

  assign req_push = s3_valid_q && !req_full;

  // ---------------------------------------------------------------------------
  // Payload alignment
  // ---------------------------------------------------------------------------

  logic [511:0] carry_q;
  logic [511:0] line_data;
  logic         carry_gclk;

  // Line DWs below the request's start offset come from the previous beat
  always_comb begin
    for (int dw = 0; dw < 16; dw++) begin
      line_data[dw*32 +: 32] = (4'(dw) < shift) ? carry_q[dw*32 +: 32] : s2_data[dw*32 +: 32];
    end
  end

  iob_clock_gate u_carry_cg (
    .clk         (clk),
    .enable      (emit && uses_beat && write),
    .test_enable (cg_test),
    .gclk        (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    carry_q <= s2_data;
  end

  // ---------------------------------------------------------------------------
  // Write buffer port
  // ---------------------------------------------------------------------------

  logic             wbuf_gclk;
  logic             wbuf_wen_q;
  logic [WSLOT_W:0] wbuf_pos_q;

  iob_clock_gate u_wbuf_cg (
    .clk         (clk),
    .enable      (load && write),
    .test_enable (cg_test),
    .gclk        (wbuf_gclk)
  );

  always_ff @(posedge wbuf_gclk) begin
    wbuf_wdata <= line_data;
    wbuf_wbe   <= expand_be(first_dw, last_dw, first_be, last_be);
  end

  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      wbuf_wen_q <= 1'b0;
    end else begin
      wbuf_wen_q <= load && write;
    end
  end

  always_ff @(posedge clk) begin
    if (load && write) begin
      wbuf_pos_q <= wslot_alloc_q;
    end
  end

  assign wbuf_wen   = wbuf_wen_q;
  assign wbuf_waddr = wbuf_pos_q[WSLOT_W-1:0];

  // A write must never land in a slot whose earlier line the core side has
  // not yet freed (position 64 back still at or past the free pointer).
  logic [WSLOT_W:0] wbuf_owned_span;

  assign wbuf_owned_span = wbuf_pos_q - wslot_free_ptr;

  always_ff @(posedge clk) begin
    if (xing_rst_n && wbuf_wen_q) begin
      assert (!wbuf_owned_span[WSLOT_W]);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  // Every non-posted request takes its descriptor as it starts
  assign desc_push = np_go;

  assign desc_read         = np_read;
  assign desc_cfgrd        = head_valid ? head_cfgrd : s2_cfgrd;
  assign desc_cfgwr        = head_valid ? head_cfgwr : s2_cfgwr;
  assign desc_ur_bytes     = head_valid ? head_ur_bytes : s2_ur_bytes;
  assign desc_completer_id = head_valid ? head_completer_id : s2_completer_id;
  assign desc_requester_id = head_valid ? head_requester_id : s2_requester_id;
  assign desc_tag          = head_valid ? head_tag : s2_tag;
  assign desc_t8           = head_valid ? head_t8 : s2_t8;
  assign desc_t9           = head_valid ? head_t9 : s2_t9;
  assign desc_tc           = head_valid ? head_tc : s2_tc;
  assign desc_ro           = head_valid ? head_ro : s2_ro;
  assign desc_ns           = head_valid ? head_ns : s2_ns;
  assign desc_ido          = head_valid ? head_ido : s2_ido;
  assign desc_first_byte   = head_valid ? head_first_byte : s2_first_byte;
  assign desc_last_byte    = head_valid ? head_last_byte : s2_last_byte;
  assign desc_data         = head_valid ? head_data : s2_reg_data;

  // ---------------------------------------------------------------------------
  // Drop counts
  // ---------------------------------------------------------------------------

  assign poisoned_drop = handle && s2_is_mwr && s2_ep;
  assign unmapped_drop = handle && (s2_is_dropped || (s2_is_mwr && !s2_ep && !mapped_write));

  assign quiet = (!busy_q || drop_q) && !s3_valid_q;

endmodule
