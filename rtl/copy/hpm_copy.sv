module hpm_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [79:0]  desc_data,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [51:0]  rd_req_addr,
  output logic [6:0]   rd_req_tag,

  input  logic         rd_ret_valid,
  input  logic [6:0]   rd_ret_tag,
  input  logic         rd_ret_poison,
  input  logic [511:0] rd_ret_data,
  output logic         rd_ret_credit,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [51:0]  wr_addr,
  output logic [511:0] wr_data,

  output logic         cmt_req,
  input  logic         cmt_ack,
  output logic [39:0]  cmt_far_page,
  output logic [39:0]  cmt_near_frame,

  input  logic [7:0]   snp_valid,
  input  logic [319:0] snp_page,
  input  logic [47:0]  snp_line,

  output logic [7:0]   act_valid,
  output logic [319:0] act_page,

  output logic         free_valid,
  output logic [39:0]  free_frame,

  input  logic [2:0]   cfg_pass_limit,
  input  logic [15:0]  cfg_drain_cycles,
  input  logic [1:0]   cfg_rd_addr,
  output logic [31:0]  sts_rdata
);

  logic         reset_n;
  logic [2:0]   pass_limit;
  logic [15:0]  drain_cycles;
  logic [1:0]   read_select;

  logic         desc_taken;
  logic [79:0]  desc_held;
  logic [7:0]   slot_idle;
  logic [7:0]   alloc;
  logic [7:0]   target;
  logic [7:0]   target_next;
  logic [7:0]   idle_after;
  logic         one_left;
  logic         two_left;

  logic         return_valid;
  logic [6:0]   return_tag;
  logic [6:0]   return_line;
  logic         return_poison;
  logic [511:0] return_data;
  logic [7:0]   return_clk;
  logic         return_outstanding;
  logic [2:0]   return_slot;
  logic         return_known;
  logic         return_keep;
  logic         return_drop;

  logic [7:0]   busy;
  logic [7:0]   aborting;
  logic [319:0] slot_page;
  logic [319:0] slot_frame;
  logic [7:0]   issue_request;
  logic [47:0]  issue_line;
  logic [7:0]   issue_grant;
  logic [7:0]   commit_request;
  logic [7:0]   commit_grant;
  logic [7:0]   commit_ack;
  logic [7:0]   release_request;
  logic [7:0]   release_grant;
  logic [7:0]   limit_abort;
  logic [7:0]   poison_abort;
  logic [7:0]   write_done;
  logic [7:0]   slot_drop;
  logic [7:0]   slot_poison;
  logic [63:0]  snoop_hit;
  logic [47:0]  snoop_line;

  logic         drain_done;
  logic         free_any;
  logic [6:0]   free_tag;
  logic         issue;
  logic [2:0]   issue_slot;
  logic [5:0]   line;
  logic         read_full;

  logic         buffer_read;
  logic [6:0]   buffer_read_line;
  logic [511:0] buffer_read_data;
  logic [6:0]   lookup_tag;
  logic [2:0]   lookup_slot;
  logic [5:0]   lookup_line;
  logic         done_valid;
  logic [6:0]   done_tag;
  logic [2:0]   done_slot;

  // reset and configuration registers
  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    pass_limit   <= cfg_pass_limit;
    drain_cycles <= cfg_drain_cycles;
    read_select  <= cfg_rd_addr;
  end

  // descriptor port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_taken <= 1'b0;
    end else begin
      desc_taken <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    desc_held <= desc_data;
  end

  assign slot_idle = ~busy;

  // the slot for the next descriptor is chosen a cycle ahead, from slots that stay idle
  assign alloc = target & {8{desc_taken}};

  // a descriptor taken in this cycle still needs a slot of its own
  assign idle_after = slot_idle & ~alloc;

  always_comb begin
    one_left = 1'b0;
    two_left = 1'b0;
    for (int s = 0; s < 8; s++) begin
      two_left = two_left | (one_left & idle_after[s]);
      one_left = one_left | idle_after[s];
    end
  end

  always_comb begin
    target_next = '0;
    for (int s = 7; s >= 0; s--) begin
      if (idle_after[s]) begin
        target_next = '0;
        target_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
      target     <= '0;
    end else begin
      desc_ready <= two_left | (one_left & ~desc_ready);
      target     <= target_next;
    end
  end

  // migration slots
  for (genvar s = 0; s < 8; s++) begin : gen_slot
    hpm_copy_slot u_slot (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .pass_limit      (pass_limit),
      .alloc           (alloc[s]),
      .alloc_data      (desc_held),
      .issue_request   (issue_request[s]),
      .issue_line      (issue_line[6*s +: 6]),
      .issue_grant     (issue_grant[s]),
      .snoop_hit       (snoop_hit[8*s +: 8]),
      .snoop_line      (snoop_line),
      .return_drop     (slot_drop[s]),
      .return_poison   (slot_poison[s]),
      .write_done      (write_done[s]),
      .commit_request  (commit_request[s]),
      .commit_grant    (commit_grant[s]),
      .commit_ack      (commit_ack[s]),
      .release_request (release_request[s]),
      .release_grant   (release_grant[s]),
      .busy            (busy[s]),
      .active          (act_valid[s]),
      .active_page     (act_page[40*s +: 40]),
      .aborting        (aborting[s]),
      .page            (slot_page[40*s +: 40]),
      .frame           (slot_frame[40*s +: 40]),
      .limit_abort     (limit_abort[s]),
      .poison_abort    (poison_abort[s])
    );
  end


  // write records to dirty bits
  hpm_copy_snoop u_snoop (
    .clk       (clk),
    .rst_n     (reset_n),
    .snp_valid (snp_valid),
    .snp_page  (snp_page),
    .snp_line  (snp_line),
    .slot_busy (busy),
    .slot_page (slot_page),
    .hit       (snoop_hit),
    .line      (snoop_line)
  );

  // far read issue
  hpm_copy_issue u_issue (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (issue_request),
    .enable  (drain_done & free_any & ~read_full),
    .grant   (issue_grant),
    .issue   (issue),
    .slot    (issue_slot)
  );

  assign line = issue_line[6*issue_slot +: 6];

  hpm_copy_skid #(
    .WIDTH (59)
  ) u_read_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({slot_page[40*issue_slot +: 40], line, 6'd0, free_tag}),
    .full      (read_full),
    .out_valid (rd_req_valid),
    .out_ready (rd_req_ready),
    .out_data  ({rd_req_addr, rd_req_tag})
  );

  // return registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rd_ret_valid;
    end
  end

  // a second copy of the tag drives the wide fanout (buffer, arrival queue, tag decoders)
  always_ff @(posedge clk) begin
    return_tag    <= rd_ret_tag;
    return_line   <= rd_ret_tag;
    return_poison <= rd_ret_poison;
  end

  // eight gates of 64 bits each: one gate ahead of all 512 registers sat so early in the clock tree that
  // the valid from the pin reached its enable 51 ps late at the top
  for (genvar group = 0; group < 8; group++) begin : g_return
    hpm_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (rd_ret_valid),
      .test_enable (scan_en),
      .gclk        (return_clk[group])
    );

    always_ff @(posedge return_clk[group]) begin
      return_data[64*group +: 64] <= rd_ret_data[64*group +: 64];
    end
  end

  // a return is kept only for an outstanding tag of a slot still copying
  assign return_known = return_valid & return_outstanding;
  assign return_keep  = return_known & ~return_poison & ~aborting[return_slot];
  assign return_drop  = return_known & ~return_keep;

  always_comb begin
    slot_drop   = '0;
    slot_poison = '0;
    slot_drop[return_slot]   = return_drop;
    slot_poison[return_slot] = return_drop & return_poison;
  end

  always_comb begin
    write_done = '0;
    write_done[done_slot] = done_valid;
  end

  hpm_copy_tags u_tags (
    .clk                (clk),
    .rst_n              (reset_n),
    .free_any           (free_any),
    .free_tag           (free_tag),
    .issue              (issue),
    .issue_slot         (issue_slot),
    .issue_line         (line),
    .return_known       (return_known),
    .return_tag         (return_tag),
    .return_line        (return_line),
    .return_outstanding (return_outstanding),
    .return_slot        (return_slot),
    .return_release     (return_drop),
    .write_tag          (lookup_tag),
    .write_slot         (lookup_slot),
    .write_line         (lookup_line),
    .done_valid         (done_valid),
    .done_tag           (done_tag)
  );

  // line buffer
  hpm_copy_buffer u_buffer (
    .clk          (clk),
    .write_enable (return_known),
    .write_line   (return_line),
    .write_data   (return_data),
    .read_enable  (buffer_read),
    .read_line    (buffer_read_line),
    .read_data    (buffer_read_data)
  );

  // near writes
  hpm_copy_writer u_writer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .arrive      (return_valid),
    .push        (return_keep),
    .push_tag    (return_line),
    .read_enable (buffer_read),
    .read_line   (buffer_read_line),
    .read_data   (buffer_read_data),
    .lookup_tag  (lookup_tag),
    .lookup_slot (lookup_slot),
    .lookup_line (lookup_line),
    .slot_frame  (slot_frame),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .done_slot   (done_slot)
  );

  // commit and frame release
  hpm_copy_commit u_commit (
    .clk            (clk),
    .rst_n          (reset_n),
    .request        (commit_request),
    .slot_page      (slot_page),
    .slot_frame     (slot_frame),
    .grant          (commit_grant),
    .ack            (commit_ack),
    .cmt_req        (cmt_req),
    .cmt_ack        (cmt_ack),
    .cmt_far_page   (cmt_far_page),
    .cmt_near_frame (cmt_near_frame)
  );

  hpm_copy_release u_release (
    .clk        (clk),
    .rst_n      (reset_n),
    .request    (release_request),
    .slot_frame (slot_frame),
    .grant      (release_grant),
    .free_valid (free_valid),
    .free_frame (free_frame)
  );

  // credits and drain window
  hpm_copy_credit u_credit (
    .clk          (clk),
    .rst_n        (reset_n),
    .drain_cycles (drain_cycles),
    .return_event (return_valid),
    .credit       (rd_ret_credit),
    .drain_done   (drain_done)
  );

  // counters
  hpm_copy_status u_status (
    .clk          (clk),
    .rst_n        (reset_n),
    .commit_event (|commit_ack),
    .limit_events (limit_abort),
    .poison_event (|poison_abort),
    .drop_event   (return_valid & ~return_known),
    .read_select  (read_select),
    .read_data    (sts_rdata)
  );

  assign scan_out = '0;

endmodule
