// -----------------------------------------------------------------------------
// iob_tracker.sv
// Request tracker with hazard match, ordering and retry
// -----------------------------------------------------------------------------

module iob_tracker
  import iob_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 35
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               cg_test,

  // Request FIFO
  input  logic               req_valid,
  input  line_req_t          req_line,
  output logic               req_pop,

  // Drain and crossing reset
  input  logic               drain_req,
  output logic               drain_done,
  input  logic               xing_srst_n,
  output logic               live_any,

  // Allocation
  output logic               alloc_fire,
  output logic [5:0]         alloc_index,

  // REQ issue
  input  logic               req_credit,
  output logic               late_ren,
  output logic [5:0]         late_raddr,
  output logic               fast_load,
  output logic               late_load,
  output logic [5:0]         late_index,
  output logic               late_resend,
  output logic [3:0]         late_pcrd_type,

  // Write data
  input  logic               txdat_credit,
  output logic               data_pick,
  output logic [5:0]         data_pick_index,
  output logic               data_pick_cancel,
  output logic [TXN_W-1:0]   data_dbid,
  output logic [NODE_W-1:0]  data_home,
  input  logic               data_send,
  input  logic [5:0]         data_send_index,

  // Responses and read data
  input  logic               rsp_valid,
  input  chi_rsp_flit_t      rsp_flit,
  input  logic               dat_valid,
  input  logic [TXN_W-1:0]   dat_txn_id,
  input  logic [3:0]         dat_opcode,
  input  logic [1:0]         dat_resp_err,
  output logic               cbuf_wen,
  output logic [CSLOT_W-1:0] cbuf_waddr,
  output logic               cbuf_werr,

  // Error events
  output logic [1:0]         stray_step,
  output logic               resp_err_step
);

  localparam int E = TRACKER_ENTRIES;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  // Control flags, reset
  logic [E-1:0]       live;
  logic [E-1:0]       issued;
  logic [E-1:0]       req_out;
  logic [E-1:0]       retry_wait;
  logic [E-1:0]       granted;
  logic [E-1:0]       dbid_held;
  logic [E-1:0]       comp;
  logic [E-1:0]       data_picked;
  logic [E-1:0]       data_sent;
  logic [E-1:0]       cancel;
  logic [E-1:0]       reissue;
  logic [E-1:0]       retried_write;

  // Fields written at allocation
  logic [E-1:0]       write;
  logic [47:6]        line_addr  [E];
  logic [NODE_W-1:0]  tgt_id     [E];
  logic [CSLOT_W-1:0] cslot      [E];

  // Fields written by responses
  logic [3:0]         pcrd_type  [E];
  logic [TXN_W-1:0]   dbid       [E];
  logic [NODE_W-1:0]  home       [E];

  // Youngest write of its line, and the write that an entry waits for
  logic [E-1:0]       tail;
  logic [E-1:0]       hazard_valid;
  logic [5:0]         hazard_index [E];

  // Older entries of any kind, one bit a pair
  logic [E-1:0]       first_older [E];
  logic [E-1:0]       age         [E];
  logic [E-1:0][E-1:0] age_rows;

  // Readiness terms, one cycle behind the state they are built from
  logic [E-1:0]       older_nocomp_q;
  logic [E-1:0]       older_retry_q;

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  logic [E-1:0] free_grant;
  logic [5:0]   free_index;
  logic         free_any;
  logic [E-1:0] alloc_onehot;
  logic [E-1:0] grant_holding;

  iob_tracker_pick #(
    .WIDTH (E)
  ) u_free_pick (
    .request (~live & ~grant_holding),
    .grant   (free_grant),
    .index   (free_index),
    .any     (free_any)
  );

  assign req_pop      = req_valid && free_any && !drain_req && xing_srst_n && srst_n;

  // Drain copy for the wide gating. Popping and read REQ loads stop on
  // drain_req itself, so no read issues from the first cycle of a drain.
  // Posted writes stay and finish, because dropping one would let a younger
  // write that is already issued become visible without it.
  logic drain_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= drain_req;
    end
  end
  assign alloc_fire   = req_pop;
  assign alloc_onehot = alloc_fire ? free_grant : '0;
  assign alloc_index  = free_index;

  // ---------------------------------------------------------------------------
  // Hazard match and issue decision
  // ---------------------------------------------------------------------------

  logic [E-1:0] match;
  logic         hazard_any;
  logic [5:0]   hazard_new_index;
  logic [E-1:0] nocomp;
  logic [E-1:0] cancel_due;
  logic [E-1:0] nocomp_late;
  logic         nocomp_any;
  logic         retry_any;
  logic         new_ready;
  logic         fast_q;
  logic         fast_write_q;
  logic [E-1:0] alloc_onehot_q;
  logic         hazard_any_q;
  logic [5:0]   hazard_new_index_q;
  logic [E-1:0] fast_onehot;
  logic         new_ready_q;
  logic [E-1:0] new_waiting;
  logic [E-1:0] req_waiting;
  logic         req_waiting_any;

  // Same-line writes retire in order, so only the youngest one is matched
  always_comb begin
    for (int j = 0; j < E; j++) begin
      match[j] = live[j] && tail[j] && line_addr[j] == req_line.line_addr;
    end
  end

  // A cancelled write has no Comp, even one that came with its DBID. A
  // write due for a cancel counts as lacking its Comp already, because its
  // cancel flag is set only after the pick and a younger read could
  // otherwise go in the cycle between.
  assign hazard_any  = |match;
  assign nocomp      = live & write & (~comp | cancel);
  assign cancel_due  = live & write & dbid_held & ~data_picked & older_retry_q;
  assign nocomp_late = nocomp | cancel_due;
  assign nocomp_any  = |nocomp_late;
  assign retry_any   = |retried_write;

  always_comb begin
    hazard_new_index = '0;
    for (int j = 0; j < E; j++) begin
      hazard_new_index = hazard_new_index | (match[j] ? 6'(j) : 6'd0);
    end
  end

  // A write waits only for same-line writes, a read also for every Comp
  assign new_ready = !hazard_any && (req_line.write || !nocomp_any);

  // Every live entry is older than the one allocated, so the new request
  // takes the fast path only while no entry waits for its REQ. An entry
  // allocated ready last cycle waits too, although its hazard flag clears
  // only at the next edge. One that is loaded this cycle no longer waits.
  assign new_waiting     = new_ready_q ? alloc_onehot_q : '0;
  assign req_waiting     = (first_ready | granted | new_waiting) & ~issue_vec;
  assign req_waiting_any = |req_waiting;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fast_q         <= 1'b0;
      new_ready_q    <= 1'b0;
      alloc_onehot_q <= '0;
    end else begin
      fast_q         <= alloc_fire && new_ready && !req_waiting_any;
      new_ready_q    <= alloc_fire && new_ready;
      alloc_onehot_q <= alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    hazard_any_q       <= hazard_any;
    hazard_new_index_q <= hazard_new_index;
    fast_write_q       <= req_line.write;
  end

  assign fast_onehot = fast_q ? alloc_onehot_q : '0;

  // ---------------------------------------------------------------------------
  // Response decode
  // ---------------------------------------------------------------------------

  logic         is_retry;
  logic         is_comp;
  logic         is_comp_dbid;
  logic         is_dbid;
  logic         is_grant;
  logic         is_rsp_credit;
  logic [E-1:0] rsp_onehot;
  logic [E-1:0] in_flight;
  logic [E-1:0] expect_comp;
  logic [E-1:0] expect_dbid;
  logic [E-1:0] rsp_hit;
  logic         rsp_accept;
  logic [E-1:0] retry_vec;
  logic [E-1:0] comp_vec;
  logic [E-1:0] dbid_vec;

  assign is_retry      = rsp_valid && rsp_flit.opcode == RSP_RETRYACK;
  assign is_comp       = rsp_valid && rsp_flit.opcode == RSP_COMP;
  assign is_comp_dbid  = rsp_valid && rsp_flit.opcode == RSP_COMPDBIDRESP;
  assign is_dbid       = rsp_valid && rsp_flit.opcode == RSP_DBIDRESP;
  assign is_grant      = rsp_valid && rsp_flit.opcode == RSP_PCRDGRANT;
  assign is_rsp_credit = rsp_valid && rsp_flit.opcode == 5'h00;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      rsp_onehot[j] = rsp_flit.txn_id == TXN_W'(j);
    end
  end

  // In flight means issued and not waiting to resend
  assign in_flight   = live & issued & ~retry_wait & ~granted;
  assign expect_comp = in_flight & write & ~comp;
  assign expect_dbid = in_flight & write & ~dbid_held;

  always_comb begin
    rsp_hit = '0;
    if (is_retry) begin
      rsp_hit = rsp_onehot & req_out;
    end else if (is_comp) begin
      rsp_hit = rsp_onehot & expect_comp;
    end else if (is_dbid) begin
      rsp_hit = rsp_onehot & expect_dbid;
    end else if (is_comp_dbid) begin
      rsp_hit = rsp_onehot & expect_comp & expect_dbid;
    end
  end

  assign rsp_accept = |rsp_hit;
  assign retry_vec  = is_retry ? rsp_hit : '0;
  assign comp_vec   = (is_comp || is_comp_dbid) ? rsp_hit : '0;
  assign dbid_vec   = (is_dbid || is_comp_dbid) ? rsp_hit : '0;

  // ---------------------------------------------------------------------------
  // Protocol credits
  // ---------------------------------------------------------------------------

  logic [E-1:0] grant_node;
  logic [E-1:0] grant_match;
  logic [E-1:0] grant_oldest;
  logic [E-1:0] grant_vec;
  logic         grant_waiting;
  logic         grant_hold;
  logic         grant_held;
  logic         grant_full;
  logic         retry_take;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      grant_node[j]  = tgt_id[j] == rsp_flit.src_id;
      grant_match[j] = retry_wait[j] && grant_node[j] && pcrd_type[j] == rsp_flit.pcrd_type;
    end
  end

  // Oldest waiting entry for this node and type
  always_comb begin
    for (int j = 0; j < E; j++) begin
      grant_oldest[j] = grant_match[j] && !(|(age[j] & grant_match));
    end
  end

  assign grant_waiting = |grant_match;
  assign grant_vec     = is_grant ? grant_oldest : '0;
  assign grant_hold    = is_grant && !grant_waiting;
  assign retry_take    = is_retry && rsp_accept && grant_held;

  iob_tracker_grants #(
    .ENTRIES (E)
  ) u_grants (
    .clk        (clk),
    .srst_n     (srst_n),
    .cg_test    (cg_test),
    .live       (live),
    .node_match (grant_node),
    .pcrd_type  (rsp_flit.pcrd_type),
    .shown      (is_grant),
    .hold       (grant_hold),
    .take       (retry_take),
    .held       (grant_held),
    .full       (grant_full),
    .holding    (grant_holding)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic         is_comp_data;
  logic         is_dat_credit;
  logic [E-1:0] dat_onehot;
  logic [E-1:0] read_done;
  logic         read_hit;

  assign is_comp_data  = dat_valid && dat_opcode == DAT_COMPDATA;
  assign is_dat_credit = dat_valid && dat_opcode == 4'h0;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      dat_onehot[j] = dat_txn_id == TXN_W'(j);
    end
  end

  assign read_done = is_comp_data ? (dat_onehot & in_flight & ~write) : '0;
  assign read_hit  = |read_done;

  // Read data after a PCIe-side reset is dropped, because the completion ring restarts
  assign cbuf_wen  = read_hit && !drain_q;
  // RespErr 01 (EXOKAY) is good data, only DERR and NDERR fail the line
  assign cbuf_werr = dat_resp_err[1];

  always_comb begin
    cbuf_waddr = '0;
    for (int j = 0; j < E; j++) begin
      cbuf_waddr = cbuf_waddr | (dat_onehot[j] ? cslot[j] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------

  logic rsp_stray;
  logic dat_stray;
  logic grant_stray_q;

  assign rsp_stray     = rsp_valid && !is_rsp_credit && !rsp_accept && !is_grant;
  assign dat_stray     = dat_valid && !is_dat_credit && !read_hit;
  assign stray_step    = 2'(rsp_stray) + 2'(dat_stray) + 2'(grant_stray_q);
  assign resp_err_step = (is_comp || is_comp_dbid) && rsp_accept && rsp_flit.resp_err != 2'b00;

  // A grant that no entry can hold is counted one cycle late, because its
  // test takes as long as the grant lookup and the counter's adder follows
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      grant_stray_q <= 1'b0;
    end else begin
      grant_stray_q <= grant_hold && grant_full;
    end
  end

  // ---------------------------------------------------------------------------
  // REQ issue
  // ---------------------------------------------------------------------------

  logic [E-1:0] first_ready;
  logic [E-1:0] late_request;
  logic [E-1:0] late_grant;
  logic [5:0]   late_pick_index;
  logic         late_any;
  logic         late_fire;
  logic         late_q;
  logic         late_write;
  logic [E-1:0] late_onehot_q;
  logic [E-1:0] issue_vec;
  logic [3:0]   late_type_mux;
  logic         reissue_hold_q;

  // A write waits for its same-line hazards, and after a cancel also for older retries
  assign first_ready = live & ~issued & ~hazard_valid
                     & ((write & ~(reissue & (older_retry_q | {E{reissue_hold_q}})))
                       | (~write & ~older_nocomp_q & {E{~drain_q}}));

  assign late_request = (first_ready | granted) & ~fast_onehot & ~late_onehot_q;

  iob_tracker_oldest #(
    .WIDTH (E)
  ) u_late_pick (
    .request (late_request),
    .age     (age_rows),
    .grant   (late_grant),
    .index   (late_pick_index),
    .any     (late_any)
  );

  assign late_fire  = late_any && req_credit;
  assign late_ren   = late_fire;
  assign late_raddr = late_pick_index;

  always_comb begin
    late_type_mux = '0;
    for (int j = 0; j < E; j++) begin
      late_type_mux = late_type_mux | (late_grant[j] ? pcrd_type[j] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      late_q        <= 1'b0;
      late_onehot_q <= '0;
    end else begin
      late_q        <= late_fire;
      late_onehot_q <= late_fire ? late_grant : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (late_fire) begin
      late_index     <= late_pick_index;
      late_resend    <= |(late_grant & granted);
      late_write     <= |(late_grant & write);
      late_pcrd_type <= late_type_mux;
    end
  end

  // A fast request is chosen only when nothing was picked in its allocation
  // cycle, so it never meets a late load. A first read stops loading once
  // drain_req is up, and the entry left is dropped.
  assign late_load = late_q && req_credit && (late_resend || late_write || !drain_req);
  assign fast_load = fast_q && req_credit && (fast_write_q || !drain_req);
  assign issue_vec = (late_load ? late_onehot_q : '0) | (fast_load ? alloc_onehot_q : '0);

  // ---------------------------------------------------------------------------
  // Write data and WriteDataCancel
  // ---------------------------------------------------------------------------

  logic [E-1:0] data_request;
  logic [E-1:0] data_grant;
  logic [5:0]   data_grant_index;
  logic         data_any;
  logic [E-1:0] data_onehot_q;
  logic [E-1:0] pick_vec;
  logic [E-1:0] send_vec;

  // Every older write must have its Comp, unless an older retry forces a cancel
  assign data_request = live & write & dbid_held & ~data_picked & (~older_nocomp_q | older_retry_q);

  iob_tracker_oldest #(
    .WIDTH (E)
  ) u_data_pick (
    .request (data_request),
    .age     (age_rows),
    .grant   (data_grant),
    .index   (data_grant_index),
    .any     (data_any)
  );

  assign data_pick        = data_any && txdat_credit;
  assign data_pick_index  = data_grant_index;
  assign data_pick_cancel = |(data_grant & older_retry_q);
  assign pick_vec         = data_pick ? data_grant : '0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_onehot_q <= '0;
    end else begin
      data_onehot_q <= pick_vec;
    end
  end

  // Routing for the flit, one cycle after the pick
  always_comb begin
    data_dbid = '0;
    data_home = '0;
    for (int j = 0; j < E; j++) begin
      data_dbid = data_dbid | (data_onehot_q[j] ? dbid[j] : '0);
      data_home = data_home | (data_onehot_q[j] ? home[j] : '0);
    end
  end

  always_comb begin
    for (int j = 0; j < E; j++) begin
      send_vec[j] = data_send && data_send_index == 6'(j);
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement
  // ---------------------------------------------------------------------------

  logic [E-1:0] comp_next;
  logic [E-1:0] sent_next;
  logic [E-1:0] write_done;
  logic [E-1:0] restart;
  logic [E-1:0] drop;
  logic [E-1:0] retire;
  logic [E-1:0] clear;

  assign comp_next  = comp | comp_vec;
  assign sent_next  = data_sent | send_vec;
  assign write_done = live & write & comp_next & sent_next;

  // A cancelled write ends its transaction and goes back to unissued
  assign restart    = write_done & cancel;
  assign drop       = drain_q ? (live & ~write & ~issued) : '0;
  assign retire     = (write_done & ~cancel) | read_done | drop;
  assign clear      = retire | restart;

  // A write RetryAck reaches older_retry_q two cycles after it is taken, and
  // one taken in the cycle after a WriteDataCancel is sent still binds that
  // cancel. Every reissue therefore waits out the cycle after a write RetryAck
  // or a restart.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reissue_hold_q <= 1'b0;
    end else begin
      reissue_hold_q <= |(retry_vec & write) || |restart;
    end
  end

  // Write retirements, applied to waiting entries one cycle later
  logic       comp_retire_q;
  logic [5:0] comp_retire_index_q;
  logic       send_retire_q;
  logic [5:0] send_retire_index_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      comp_retire_q <= 1'b0;
      send_retire_q <= 1'b0;
    end else begin
      comp_retire_q <= |(write_done & ~cancel & comp_vec);
      send_retire_q <= |(write_done & ~cancel & send_vec);
    end
  end

  always_ff @(posedge clk) begin
    comp_retire_index_q <= rsp_flit.txn_id[5:0];
    send_retire_index_q <= data_send_index;
  end

  function automatic logic retired(input logic [5:0] index);
    return (comp_retire_q && index == comp_retire_index_q)
        || (send_retire_q && index == send_retire_index_q);
  endfunction

  // ---------------------------------------------------------------------------
  // Control flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      live          <= '0;
      issued        <= '0;
      req_out       <= '0;
      retry_wait    <= '0;
      granted       <= '0;
      dbid_held     <= '0;
      comp          <= '0;
      data_picked   <= '0;
      data_sent     <= '0;
      cancel        <= '0;
      reissue       <= '0;
      retried_write <= '0;
      tail          <= '0;
    end else begin
      live          <= (live & ~retire) | alloc_onehot;
      issued        <= (issued | issue_vec) & ~clear;
      req_out       <= (req_out | issue_vec) & ~(retry_vec | comp_vec | dbid_vec | read_done) & ~clear;
      retry_wait    <= (retry_wait | (retry_take ? '0 : retry_vec)) & ~grant_vec & ~clear;
      granted       <= (granted | grant_vec | (retry_take ? retry_vec : '0)) & ~issue_vec & ~clear;
      dbid_held     <= (dbid_held | dbid_vec) & ~clear;
      comp          <= comp_next & ~clear;
      data_picked   <= (data_picked | pick_vec) & ~clear;
      data_sent     <= sent_next & ~clear;
      cancel        <= (cancel | (data_pick_cancel ? pick_vec : '0)) & ~clear;
      reissue       <= (reissue | restart) & ~retire;
      retried_write <= (retried_write | (retry_vec & write)) & ~dbid_vec & ~clear;
      tail          <= (tail & ~retire & ~(req_line.write && alloc_fire ? match : '0))
                     | (req_line.write ? alloc_onehot : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Same-line hazards
  // ---------------------------------------------------------------------------

  // An entry is held at allocation and gets its pointer one cycle later, so
  // that the match result is not fanned out to every entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < E; i++) begin
      if (!srst_n) begin
        hazard_valid[i] <= 1'b0;
      end else if (alloc_onehot[i]) begin
        hazard_valid[i] <= 1'b1;
      end else if (alloc_onehot_q[i]) begin
        hazard_valid[i] <= hazard_any_q && !retired(hazard_new_index_q);
        hazard_index[i] <= hazard_new_index_q;
      end else if (retired(hazard_index[i])) begin
        hazard_valid[i] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readiness terms
  // ---------------------------------------------------------------------------

  // Waiting entries read the new request's terms one cycle later. At
  // allocation every live entry is older, so the vectors need no age row.
  always_ff @(posedge clk) begin
    for (int i = 0; i < E; i++) begin
      if (alloc_onehot[i]) begin
        older_nocomp_q[i] <= |nocomp_late;
        older_retry_q[i]  <= retry_any;
      end else begin
        older_nocomp_q[i] <= |(age[i] & nocomp_late);
        older_retry_q[i]  <= |(age[i] & retried_write);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < E; i++) begin : g_entry
    logic               gclk_fields;
    logic               gclk_dbid;
    logic               write_q;
    logic [47:6]        line_addr_q;
    logic [NODE_W-1:0]  tgt_id_q;
    logic [CSLOT_W-1:0] cslot_q;
    logic [TXN_W-1:0]   dbid_q;
    logic [NODE_W-1:0]  home_q;
    logic [3:0]         pcrd_type_q;

    // Relaxed Ordering is stored for the ordering change and kept, because
    // nothing in this revision reads it.
    (* keep *) logic    relaxed_q;

    // The lowest free entry takes every request shown, which keeps the
    // enable off the allocation decision. A free entry's fields are unused,
    // except the TgtID of one that holds a grant, which the pick passes over.
    iob_clock_gate u_cg_fields (
      .clk         (clk),
      .enable      (free_grant[i] && req_valid),
      .test_enable (cg_test),
      .gclk        (gclk_fields)
    );

    always_ff @(posedge gclk_fields) begin
      write_q     <= req_line.write;
      relaxed_q   <= req_line.ro;
      line_addr_q <= req_line.line_addr;
      tgt_id_q    <= req_line.tgt_id;
      cslot_q     <= req_line.cslot;
    end

    // Home routing for write data
    iob_clock_gate u_cg_dbid (
      .clk         (clk),
      .enable      (dbid_vec[i]),
      .test_enable (cg_test),
      .gclk        (gclk_dbid)
    );

    always_ff @(posedge gclk_dbid) begin
      dbid_q <= rsp_flit.dbid;
      home_q <= rsp_flit.src_id;
    end

    always_ff @(posedge clk) begin
      if (retry_vec[i]) begin
        pcrd_type_q <= rsp_flit.pcrd_type;
      end
    end

    assign write[i]     = write_q;
    assign line_addr[i] = line_addr_q;
    assign tgt_id[i]    = tgt_id_q;
    assign cslot[i]     = cslot_q;
    assign dbid[i]      = dbid_q;
    assign home[i]      = home_q;
    assign pcrd_type[i] = pcrd_type_q;
  end

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // For i < j, first_older[i][j] is set when j is allocated and cleared when
  // i is allocated. Pairs with a free entry are masked where they are used.
  logic gclk_age;

  iob_clock_gate u_cg_age (
    .clk         (clk),
    .enable      (alloc_fire),
    .test_enable (cg_test),
    .gclk        (gclk_age)
  );

  for (genvar i = 0; i < E; i++) begin : g_age_row
    for (genvar j = 0; j < E; j++) begin : g_age_bit
      if (j > i) begin : g_stored
        logic older_q;

        always_ff @(posedge gclk_age) begin
          if (alloc_onehot[j]) begin
            older_q <= 1'b1;
          end else if (alloc_onehot[i]) begin
            older_q <= 1'b0;
          end
        end

        assign first_older[i][j] = older_q;
      end else begin : g_none
        assign first_older[i][j] = 1'b0;
      end
    end
  end

  // age[i][j] is set where entry j is older than entry i
  always_comb begin
    for (int i = 0; i < E; i++) begin
      for (int j = 0; j < E; j++) begin
        if (j < i) begin
          age[i][j] = first_older[j][i];
        end else if (j > i) begin
          age[i][j] = !first_older[i][j];
        end else begin
          age[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < E; i++) begin
      age_rows[i] = age[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_req && drain_q && !(|live);
    end
  end

  assign live_any = |live;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The flag has no reset, so in a four-state simulation it stays unknown
  // until the first cycle with srst_n low, and the checks wait for it.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !srst_n || reset_seen;
  end

  a_alloc_free : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen |-> (alloc_onehot & live) == '0);

  a_issue_once : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen |-> (issue_vec & ~((live & ~issued) | granted)) == '0);

  a_drop_idle : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen |-> (drop & issue_vec) == '0);

  a_one_req : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen |-> !(late_load && fast_load));

  a_pick_ready : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen |-> (pick_vec & ~(live & dbid_held)) == '0);

  // No request is chosen for a REQ credit while an older one waits. A read
  // left by a drain is dropped, not passed.
  logic [E-1:0] late_passes;
  logic [E-1:0] data_passes;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      late_passes[j] = late_grant[j] && |(age[j] & req_waiting);
      data_passes[j] = data_grant[j] && |(age[j] & data_request);
    end
  end

  a_late_oldest : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && late_fire && !drain_req && !drain_q |-> late_passes == '0);

  a_fast_alone : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && fast_load |-> $past(!req_waiting_any));

  a_data_oldest : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && data_pick |-> data_passes == '0);

  // A fast read was chosen with no write lacking its Comp or due for a cancel
  a_fast_read_after_writes : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && fast_load && !fast_write_q |-> $past(!(|nocomp_late)));

endmodule
