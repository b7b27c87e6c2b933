module hpm_copy_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  pass_limit,

  input  logic        alloc,
  input  logic [79:0] alloc_data,

  output logic        issue_request,
  output logic [5:0]  issue_line,
  input  logic        issue_grant,

  input  logic [7:0]  snoop_hit,
  input  logic [47:0] snoop_line,

  input  logic        return_drop,
  input  logic        return_poison,
  input  logic        write_done,

  output logic        commit_request,
  input  logic        commit_grant,
  input  logic        commit_ack,
  output logic        release_request,
  input  logic        release_grant,

  output logic        busy,
  output logic        active,
  output logic [39:0] active_page,
  output logic        aborting,
  output logic [39:0] page,
  output logic [39:0] frame,
  output logic        limit_abort,
  output logic        poison_abort
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    COPY    = 3'd1,
    READY   = 3'd2,
    COMMIT  = 3'd3,
    ABORT   = 3'd4,
    RELEASE = 3'd5
  } slot_state_t;

  slot_state_t state;
  slot_state_t state_next;
  logic        busy_q;
  logic [2:0]  pass_count;
  logic [2:0]  pass_next;
  logic [6:0]  inflight;
  logic [63:0] pending;
  logic [63:0] pending_next;
  logic [63:0] dirty;
  logic [63:0] dirty_next;

  logic        pending_any;
  logic        dirty_any;
  logic        pass_end;
  logic        recopy;
  logic [2:0]  limit;
  logic        limit_reached;
  logic [63:0] clear_mask;
  logic [63:0] set_mask;
  logic [63:0] requested;
  logic        load_clk;
  logic        state_clk;

  // next line of the pass
  hpm_copy_lowest #(
    .GROUPS     (8),
    .GROUP_SIZE (8)
  ) u_next_line (
    .bits  (pending),
    .any   (pending_any),
    .index (issue_line)
  );

  assign dirty_any     = |dirty;
  assign pass_end      = (state == COPY) & ~pending_any & (inflight == 7'd0);
  assign recopy        = (pass_end | (state == READY)) & dirty_any;
  assign limit         = (pass_limit == 3'd0) ? 3'd1 : pass_limit;
  assign limit_reached = pass_count >= limit;

  assign issue_request   = (state == COPY) & pending_any;
  assign commit_request  = (state == READY) & ~dirty_any;
  assign release_request = state == RELEASE;
  assign aborting        = state == ABORT;

  // line marks
  always_comb begin
    clear_mask = '0;
    if (issue_grant) begin
      clear_mask[issue_line] = 1'b1;
    end
  end

  always_comb begin
    set_mask = '0;
    for (int k = 0; k < 8; k++) begin
      if (snoop_hit[k]) begin
        set_mask[snoop_line[6*k +: 6]] = 1'b1;
      end
    end
  end

  // every line of a later pass was requested in the first one
  assign requested = ~pending | clear_mask | {64{pass_count != 3'd1}};

  always_comb begin
    state_next   = state;
    pass_next    = pass_count;
    pending_next = pending & ~clear_mask;
    limit_abort  = 1'b0;
    poison_abort = 1'b0;

    case (state)
      IDLE: begin
        if (alloc) begin
          state_next   = COPY;
          pass_next    = 3'd1;
          pending_next = '1;
        end
      end

      COPY, READY: begin
        if ((state == COPY) && return_poison) begin
          state_next   = ABORT;
          pending_next = '0;
          poison_abort = 1'b1;
        end else if (recopy && limit_reached) begin
          state_next  = ABORT;
          limit_abort = 1'b1;
        end else if (recopy) begin
          state_next   = COPY;
          pass_next    = pass_count + 3'd1;
          pending_next = dirty;
        end else if (pass_end) begin
          state_next = READY;
        end else if ((state == READY) && commit_grant) begin
          state_next = COMMIT;
        end
      end

      COMMIT: begin
        if (commit_ack) begin
          state_next = IDLE;
        end
      end

      ABORT: begin
        if (inflight == 7'd0) begin
          state_next = RELEASE;
        end
      end

      RELEASE: begin
        if (release_grant) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // a set wins over the clear of the same cycle
  always_comb begin
    if (alloc) begin
      dirty_next = '0;
    end else begin
      dirty_next = (dirty & ~clear_mask) | (set_mask & requested);
    end
  end

  // per-slot clock gates
  hpm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  hpm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (busy_q | alloc | ~rst_n),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  // the pin copy of the page is kept apart from the one the comparators load
  always_ff @(posedge load_clk) begin
    page        <= alloc_data[39:0];
    active_page <= alloc_data[39:0];
    frame       <= alloc_data[79:40];
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      busy_q   <= 1'b0;
      active   <= 1'b0;
      inflight <= 7'd0;
    end else begin
      state    <= state_next;
      busy_q   <= state_next != IDLE;
      active   <= state_next != IDLE;
      inflight <= inflight + {6'd0, issue_grant} - {6'd0, write_done} - {6'd0, return_drop};
    end
  end

  always_ff @(posedge state_clk) begin
    pass_count <= pass_next;
    pending    <= pending_next;
    dirty      <= dirty_next;
  end

  assign busy = busy_q;

endmodule
