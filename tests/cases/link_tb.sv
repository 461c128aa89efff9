// -----------------------------------------------------------------------------
// link_tb.sv
// Link handshake under resets of either domain
// -----------------------------------------------------------------------------

`timescale 1ps / 1fs

module link_tb;

  import iob_pkg::*;

  parameter int  SEED          = 1;
  parameter int  STRESS_RESETS = 1000;
  parameter real PCIE_PERIOD   = 1000.0;
  parameter real CORE_PERIOD   = 997.0;

  localparam real CORE_OFFSET  = 311.3;
  localparam int  NAME_WIDTH   = 34;
  localparam int  REPORT_LIMIT = 5;

  // Reset cases
  localparam int RESET_PCIE           = 1;
  localparam int RESET_CORE           = 2;
  localparam int RESET_BOTH           = 3;
  localparam int RESET_PCIE_THEN_CORE = 4;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_pcie   = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_core_n = 1'b0;

  initial begin
    forever #(PCIE_PERIOD / 2) clk_pcie = ~clk_pcie;
  end

  initial begin
    #(CORE_OFFSET);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // ---------------------------------------------------------------------------
  // Link controllers
  // ---------------------------------------------------------------------------

  logic pcie_srst_n;
  logic core_srst_n;
  logic up;
  logic run;
  logic pcie_xing_srst_n;
  logic core_xing_srst_n;
  logic traffic_en;
  logic core_lost;
  logic abort_done;
  logic drain_req;
  logic drain_done;

  iob_reset_sync u_pcie_reset_sync (
    .clk       (clk_pcie),
    .rst_in_n  (rst_pcie_n),
    .test_mode (1'b0),
    .rst_out_n (pcie_srst_n)
  );

  iob_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_srst_n)
  );

  iob_link_ctrl_pcie u_link_pcie (
    .clk         (clk_pcie),
    .srst_n      (pcie_srst_n),
    .core_run    (run),
    .abort_done  (abort_done),
    .up          (up),
    .core_lost   (core_lost),
    .xing_srst_n (pcie_xing_srst_n),
    .traffic_en  (traffic_en)
  );

  iob_link_ctrl_core u_link_core (
    .clk         (clk_core),
    .srst_n      (core_srst_n),
    .pcie_up     (up),
    .drain_done  (drain_done),
    .run         (run),
    .drain_req   (drain_req),
    .xing_srst_n (core_xing_srst_n)
  );

  // ---------------------------------------------------------------------------
  // Request FIFO and fill pointer
  // ---------------------------------------------------------------------------

  logic               push;
  logic               full;
  logic               valid;
  logic               pop;
  line_req_t          push_data;
  line_req_t          pop_data;
  logic               fill;
  logic [CSLOT_W-1:0] fill_slot;
  logic [CSLOTS-1:0]  error_flags;
  logic [CSLOT_W:0]   fill_gray;
  logic [CSLOT_W:0]   fill_pointer;

  iob_req_fifo u_fifo (
    .wclk   (clk_pcie),
    .wrst_n (pcie_xing_srst_n),
    .push   (push),
    .wdata  (push_data),
    .full   (full),
    .rclk   (clk_core),
    .rrst_n (core_xing_srst_n),
    .valid  (valid),
    .rdata  (pop_data),
    .pop    (pop)
  );

  iob_fill_ptr u_fill_ptr (
    .clk      (clk_core),
    .srst_n   (core_xing_srst_n),
    .fill     (fill),
    .slot     (fill_slot),
    .err      (1'b0),
    .err_flag (error_flags),
    .gray     (fill_gray)
  );

  iob_gray_rx #(.WIDTH(CSLOT_W + 1)) u_fill_rx (
    .clk  (clk_pcie),
    .gray (fill_gray),
    .bin  (fill_pointer)
  );

  // ---------------------------------------------------------------------------
  // Abort and drain models
  // ---------------------------------------------------------------------------

  int errors       = 0;
  int abort_cycles = 10;
  int drain_cycles = 20;
  int abort_elapsed;
  int drain_elapsed;

  // Outstanding reads answered after abort_cycles
  always @(posedge clk_pcie) begin
    if (!pcie_srst_n) begin
      abort_done    <= 1'b0;
      abort_elapsed <= 0;
    end else if (core_lost && !abort_done) begin
      if (abort_elapsed >= abort_cycles) begin
        abort_done <= 1'b1;
      end
      abort_elapsed <= abort_elapsed + 1;
    end else if (!core_lost) begin
      abort_done    <= 1'b0;
      abort_elapsed <= 0;
    end
  end

  // Tracker empty after drain_cycles
  always @(posedge clk_core) begin
    if (!core_srst_n) begin
      drain_done    <= 1'b0;
      drain_elapsed <= 0;
    end else if (drain_req && !drain_done) begin
      if (drain_elapsed >= drain_cycles) begin
        drain_done <= 1'b1;
      end
      drain_elapsed <= drain_elapsed + 1;
    end else if (!drain_req) begin
      drain_done    <= 1'b0;
      drain_elapsed <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Producer on the PCIe side
  // ---------------------------------------------------------------------------

  // Each line address holds the session number and a sequence number, so the
  // consumer can tell a stale row from the current session's rows.
  int         push_epoch      = 0;
  int         push_sequence   = 0;
  int         slots_allocated = 0;
  int         pushes          = 0;
  logic [7:0] fill_before     = '0;
  bit         push_wanted;

  always @(posedge clk_pcie) begin
    push_wanted <= ($urandom_range(99) < 80);
  end

  assign push = push_wanted && traffic_en && !full && pcie_srst_n
                && (8'(slots_allocated[7:0] - fill_pointer) < 8'd127);

  always_comb begin
    push_data           = '0;
    push_data.line_addr = 42'({push_epoch[15:0], push_sequence[25:0]});
    push_data.cslot     = 7'(slots_allocated);
  end

  always @(posedge pcie_xing_srst_n) begin
    push_epoch++;
  end

  always @(posedge clk_pcie) begin
    int fill_step;

    // Sequence and slots
    if (!pcie_xing_srst_n) begin
      push_sequence   <= 0;
      slots_allocated <= 0;
    end else if (push) begin
      push_sequence   <= push_sequence + 1;
      slots_allocated <= slots_allocated + 1;
      pushes++;
    end

    // Fill pointer as the PCIe side sees it
    fill_step = int'(8'(fill_pointer - fill_before));
    if (traffic_en && !core_lost) begin
      if (fill_step > 2) begin
        $display("%t FILL POINTER JUMP %0d -> %0d while traffic_en", $realtime, fill_before, fill_pointer);
        errors++;
      end
      if (int'(8'(slots_allocated[7:0] - fill_pointer)) > 128) begin
        $display("%t FILL BEYOND ALLOC", $realtime);
        errors++;
      end
    end
    fill_before <= fill_pointer;
  end

  // ---------------------------------------------------------------------------
  // Consumer on the core side
  // ---------------------------------------------------------------------------

  int pop_epoch    = -1;
  int pop_expected = 0;
  int pops         = 0;
  bit popped [longint];
  bit pop_wanted;
  int fill_queue [$];

  always @(posedge clk_core) begin
    pop_wanted <= ($urandom_range(99) < 70);
  end

  assign pop = pop_wanted && valid && core_xing_srst_n && run && !drain_req && core_srst_n;

  always @(posedge core_xing_srst_n) begin
    pop_epoch    = -1;
    pop_expected = 0;
  end

  // Rows in order, of the current session, each once
  always @(posedge clk_core) begin
    int          epoch;
    int          sequence_number;
    longint      key;
    logic [41:0] line_addr;

    if (!core_xing_srst_n || !core_srst_n || drain_req) begin
      fill_queue.delete();
    end

    if (pop) begin
      line_addr       = pop_data.line_addr;
      epoch           = int'(line_addr[41:26]);
      sequence_number = int'(line_addr[25:0]);
      key             = {32'(epoch), 32'(sequence_number)};
      if (pop_epoch < 0) begin
        pop_epoch = epoch;
      end
      if (epoch != pop_epoch || sequence_number != pop_expected || epoch != (push_epoch & 32'hFFFF)) begin
        $display("%t POP ERROR epoch %0d seq %0d, expected epoch %0d seq %0d (P epoch %0d)",
                 $realtime, epoch, sequence_number, pop_epoch, pop_expected, push_epoch);
        errors++;
      end
      if (popped.exists(key)) begin
        $display("%t DUPLICATE POP %0d/%0d", $realtime, epoch, sequence_number);
        errors++;
      end
      popped[key]  = 1'b1;
      pop_expected = sequence_number + 1;
      pops++;
      fill_queue.push_back(int'(pop_data.cslot));
    end
  end

  // Popped slots filled in order, with random gaps
  always @(posedge clk_core) begin
    if (fill_queue.size() > 0 && core_xing_srst_n && core_srst_n && !drain_req && $urandom_range(3) != 0) begin
      fill      <= 1'b1;
      fill_slot <= 7'(fill_queue.pop_front());
    end else begin
      fill <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event log
  // ---------------------------------------------------------------------------

  // The flags of the abort and the drain are logged on their rise only
  localparam int                 WATCHED      = 9;
  localparam logic [WATCHED-1:0] FALL_LOGGED  = 9'b0_0111_0011;

  realtime            case_start;
  realtime            traffic_time;
  bit                 case_logging = 1'b0;
  string              events;
  string              watched_names [WATCHED];
  logic [WATCHED-1:0] watched;
  logic [WATCHED-1:0] watched_before;

  // Events of one edge are listed in this order
  initial begin
    watched_names = '{"xingP", "up", "lost", "abort_done", "traffic",
                      "xingC", "run", "drain_req", "drain_done"};
  end

  assign watched = {drain_done, drain_req, run, core_xing_srst_n, traffic_en,
                    abort_done, core_lost, up, pcie_xing_srst_n};

  // Within a case the times are relative to its reset. Between cases the
  // log keeps a short tail in absolute times for the error messages.
  task automatic note_event(input string what);
    if (case_logging) begin
      $sformat(events, "%s %s@%0.1f", events, what, ($realtime - case_start) / 1000.0);
    end else begin
      $sformat(events, "%s %s@%0.1f", events, what, $realtime / 1000.0);
      if (events.len() > 400) begin
        events = events.substr(events.len() - 300, events.len() - 1);
      end
    end
  endtask

  // Only edges between known levels are events, so the first settling of
  // the four-state start is not logged.
  always @(watched) begin
    for (int index = 0; index < WATCHED; index++) begin
      if (watched_before[index] === 1'b0 && watched[index] === 1'b1) begin
        note_event({watched_names[index], "+"});
      end else if (FALL_LOGGED[index] && watched_before[index] === 1'b1 && watched[index] === 1'b0) begin
        note_event({watched_names[index], "-"});
      end
    end
    watched_before = watched;
  end

  always @(posedge traffic_en) begin
    traffic_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  int restarts_without_joint = 0;
  int traffic_races          = 0;
  bit joint_reset_due        = 1'b0;

  always @(negedge pcie_xing_srst_n) begin
    if (core_xing_srst_n === 1'b1) begin
      $display("%t P CROSSING RESET WHILE CORE READS (P pushes this epoch %0d) |%s", $realtime, push_sequence, events);
      errors++;
    end
  end

  // Core side restarts that were not preceded by both crossings in reset
  always @(negedge core_xing_srst_n) begin
    joint_reset_due = 1'b1;
  end

  always @(posedge clk_pcie or posedge clk_core) begin
    if (!pcie_xing_srst_n && !core_xing_srst_n) begin
      joint_reset_due = 1'b0;
    end
  end

  always @(posedge core_xing_srst_n) begin
    if (joint_reset_due) begin
      restarts_without_joint++;
    end
  end

  // A session starts with both sides running and every pointer at zero
  always @(posedge traffic_en) begin
    if (!(run && core_xing_srst_n && up && pcie_xing_srst_n && !drain_req)) begin
      traffic_races++;
      if (traffic_races <= REPORT_LIMIT) begin
        $display("%t note: traffic_en rises while run %b xingC %b drain %b core_srst %b (core reset race)",
                 $realtime, run, core_xing_srst_n, drain_req, core_srst_n);
      end
      if (core_srst_n && run) begin
        $display("%t TRAFFIC_EN WITHOUT SESSION", $realtime);
        errors++;
      end
    end
    if (slots_allocated != 0 || fill_pointer != 0 || push_sequence != 0) begin
      $display("%t SESSION STARTS WITH STALE POINTERS", $realtime);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  function automatic string padded(input string text);
    string result = text;
    while (result.len() < NAME_WIDTH) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic wait_session(input string name, input int limit, output int waited);
    int cycles = 0;
    while (!(traffic_en && run && up) && cycles < limit) begin
      @(posedge clk_pcie);
      cycles++;
    end
    waited = cycles;
    if (!(traffic_en && run && up)) begin
      $display("DEADLOCK in %s: up %b run %b lost %b drain %b xingP %b xingC %b",
               name, up, run, core_lost, drain_req, pcie_xing_srst_n, core_xing_srst_n);
      errors++;
    end
  endtask

  task automatic pulse_reset(input int which, input real length);
    if (!case_logging) begin
      $sformat(events, "%s [rst%0d %0.1f ns]@%0.1f", events, which, length / 1000.0, $realtime / 1000.0);
    end
    if ((which & RESET_PCIE) != 0) rst_pcie_n = 1'b0;
    if ((which & RESET_CORE) != 0) rst_core_n = 1'b0;
    #(length);
    if ((which & RESET_PCIE) != 0) rst_pcie_n = 1'b1;
    if ((which & RESET_CORE) != 0) rst_core_n = 1'b1;
  endtask

  // One reset in mid-traffic, timed from its start to traffic_en
  task automatic run_case(input string name, input int which, input real length, input real skew);
    int waited;

    repeat (200) @(posedge clk_pcie);
    #(137.9);
    case_start   = $realtime;
    events       = "";
    case_logging = 1'b1;

    if (which == RESET_PCIE_THEN_CORE) begin
      rst_pcie_n = 1'b0;
      #(skew);
      rst_core_n = 1'b0;
      #(length);
      rst_pcie_n = 1'b1;
      rst_core_n = 1'b1;
    end else begin
      pulse_reset(which, length);
    end

    waited = 0;
    while (traffic_en && waited < 20) begin
      @(posedge clk_pcie);
      waited++;
    end
    wait_session(name, 5000, waited);
    repeat (50) @(posedge clk_pcie);
    case_logging = 1'b0;
    $display("CASE %s traffic back %7.1f ns after reset start |%s",
             padded(name), (traffic_time - case_start) / 1000.0, events);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int  waited;
    int  seed;
    int  which;
    real length;
    real gap;

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up, both resets from time zero
    case_start   = 0;
    case_logging = 1'b1;
    events       = "";
    #(20_300);
    rst_pcie_n = 1'b1;
    rst_core_n = 1'b1;
    wait_session("power-up", 5000, waited);
    repeat (20) @(posedge clk_pcie);
    case_logging = 1'b0;
    $display("CASE %s session at %6.1f ns, resets released at 20.3 |%s",
             padded("power-up, both released together"), $realtime / 1000.0 - 20 * PCIE_PERIOD / 1000.0, events);

    // Single resets in mid-traffic
    run_case("pcie reset short (0.3 ns)",    RESET_PCIE, 300.0, 0);
    run_case("pcie reset 3 cycles",          RESET_PCIE, 3000.0, 0);
    run_case("pcie reset long (500 cycles)", RESET_PCIE, 500_000.0, 0);
    run_case("core reset short (0.3 ns)",    RESET_CORE, 300.0, 0);
    run_case("core reset 3 cycles",          RESET_CORE, 3000.0, 0);
    run_case("core reset long (500 cycles)", RESET_CORE, 500_000.0, 0);
    run_case("both short (0.3 ns)",          RESET_BOTH, 300.0, 0);
    run_case("both long (500 cycles)",       RESET_BOTH, 500_000.0, 0);
    run_case("pcie then core 5 ns later",    RESET_PCIE_THEN_CORE, 30_000.0, 5_000.0);

    // Slow drain and slow abort
    drain_cycles = 1000;
    run_case("pcie reset, drain 1000 cycles", RESET_PCIE, 300.0, 0);
    drain_cycles = 20;
    abort_cycles = 1000;
    run_case("core reset, abort 1000 cycles", RESET_CORE, 300.0, 0);
    abort_cycles = 10;

    // Power-up, PCIe released first
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    #(50_000);
    rst_pcie_n = 1'b1;
    #(200_000.3);
    rst_core_n = 1'b1;
    wait_session("power-up pcie first", 5000, waited);
    $display("CASE %s session %0d cycles after core release", padded("power-up, pcie released 200 ns first"), waited);
    repeat (100) @(posedge clk_pcie);

    // Power-up, core released first
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    #(50_000);
    rst_core_n = 1'b1;
    #(200_000.3);
    rst_pcie_n = 1'b1;
    wait_session("power-up core first", 5000, waited);
    $display("CASE %s session %0d cycles after pcie release", padded("power-up, core released 200 ns first"), waited);

    // Random resets. A fifth of them get a second reset in the middle of
    // the recovery, and a third wait for the session before the next one.
    for (int count = 0; count < STRESS_RESETS; count++) begin
      which        = $urandom_range(1, 3);
      abort_cycles = $urandom_range(0, 40);
      drain_cycles = $urandom_range(0, 80);
      gap          = real'($urandom_range(0, 60_000)) + real'($urandom_range(0, 999)) / 7.0;
      #(gap);
      length = ($urandom_range(3) == 0) ? real'($urandom_range(50, 999)) : real'($urandom_range(1_000, 300_000));
      if ($urandom_range(4) == 0) begin
        pulse_reset(which, length);
        #(real'($urandom_range(0, 40_000)) + 0.37);
        which = $urandom_range(1, 3);
      end
      pulse_reset(which, length);
      if ($urandom_range(2) == 0) begin
        wait_session("stress", 20000, waited);
      end
    end
    wait_session("stress end", 20000, waited);
    repeat (200) @(posedge clk_pcie);

    // Result
    $display("STRESS %0d resets, pushes %0d pops %0d, core restarts without joint reset %0d, traffic_en races with core reset %0d",
             STRESS_RESETS, pushes, pops, restarts_without_joint, traffic_races);
    $display("link: errors %0d", errors);
    if (errors == 0) begin
      $display("link: PASS");
    end else begin
      $display("link: FAIL");
    end
    $finish;
  end

  // Watchdog, 2 ms
  initial begin
    #(2_000_000_000);
    $display("link: TIMEOUT");
    $finish;
  end

endmodule
