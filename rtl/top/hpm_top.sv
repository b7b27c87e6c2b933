module hpm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out,

  input  logic [95:0]  n_rec0_data,
  input  logic [95:0]  n_rec1_data,
  input  logic [95:0]  n_rec2_data,
  input  logic [95:0]  n_rec3_data,

  output logic         n_rd_req_valid,
  input  logic         n_rd_req_ready,
  output logic [51:0]  n_rd_req_addr,
  output logic [6:0]   n_rd_req_tag,

  input  logic         n_rd_ret_valid,
  input  logic [6:0]   n_rd_ret_tag,
  input  logic         n_rd_ret_poison,
  input  logic [511:0] n_rd_ret_data,
  output logic         n_rd_ret_credit,

  output logic         s_wr_valid,
  input  logic         s_wr_ready,
  output logic [51:0]  s_wr_addr,
  output logic [511:0] s_wr_data,

  output logic         s_cmt_req,
  input  logic         s_cmt_ack,
  output logic [39:0]  s_cmt_far_page,
  output logic [39:0]  s_cmt_near_frame,

  input  logic         w_reg_req,
  input  logic         w_reg_write,
  input  logic [15:0]  w_reg_addr,
  input  logic [31:0]  w_reg_wdata,
  output logic         w_reg_ack,
  output logic [31:0]  w_reg_rdata
);

  // reset synchronizer, then one register per partition and top region
  logic       rst_sync_n;
  logic [3:0] slice_rst_n;
  logic       copy_rst_n;
  logic [3:0] ingress_rst_n;
  logic       west_rst_n;
  logic       core_rst_n;

  hpm_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_sync_n}};
    copy_rst_n <= rst_sync_n;
    ingress_rst_n <= {4{rst_sync_n}};
    west_rst_n <= rst_sync_n;
    core_rst_n <= rst_sync_n;
  end

  // record ingress at the north edge
  logic [95:0]  link_data [4];
  logic [95:0]  record_data [4];
  logic [7:0]   snoop_valid;
  logic [319:0] snoop_page;
  logic [47:0]  snoop_line;

  assign link_data[0] = n_rec0_data;
  assign link_data[1] = n_rec1_data;
  assign link_data[2] = n_rec2_data;
  assign link_data[3] = n_rec3_data;

  for (genvar l = 0; l < 4; l++) begin : g_ingress
    hpm_top_ingress u_ingress (
      .clk         (clk),
      .rst_n       (ingress_rst_n[l]),
      .link_data   (link_data[l]),
      .record_data (record_data[l]),
      .write_valid (snoop_valid[2*l +: 2]),
      .write_page  (snoop_page[80*l +: 80]),
      .write_line  (snoop_line[12*l +: 12])
    );
  end

  // register port
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        response_valid;
  logic [31:0] response_data;
  logic        ack;

  hpm_top_west u_west (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .pin_req        (w_reg_req),
    .pin_write      (w_reg_write),
    .pin_addr       (w_reg_addr),
    .pin_wdata      (w_reg_wdata),
    .pin_ack        (ack),
    .pin_rdata      (w_reg_rdata),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  logic         track_enable;
  logic         launch_enable;
  logic [2:0]   pass_limit;
  logic [15:0]  drain_cycles;
  logic         epoch_restart;
  logic [31:0]  epoch_length;
  logic         slice_write;
  logic [3:0]   slice_addr;
  logic [39:0]  slice_wdata;
  logic [3:0]   slice_read_addr;
  logic [159:0] slice_rdata;
  logic [1:0]   copy_read_addr;
  logic [31:0]  copy_rdata;
  logic         free_push;
  logic [39:0]  free_push_frame;
  logic [9:0]   heap_count;
  logic [8:0]   free_count;
  logic [7:0]   active_valid;
  logic [319:0] active_page;
  logic [255:0] counters;

  hpm_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_addr    (command_addr),
    .command_wdata   (command_wdata),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .track_enable    (track_enable),
    .launch_enable   (launch_enable),
    .pass_limit      (pass_limit),
    .drain_cycles    (drain_cycles),
    .epoch_restart   (epoch_restart),
    .epoch_length    (epoch_length),
    .slice_write     (slice_write),
    .slice_addr      (slice_addr),
    .slice_wdata     (slice_wdata),
    .slice_read_addr (slice_read_addr),
    .slice_rdata     (slice_rdata),
    .copy_read_addr  (copy_read_addr),
    .copy_rdata      (copy_rdata),
    .free_push       (free_push),
    .free_push_frame (free_push_frame),
    .heap_count      (heap_count),
    .free_count      (free_count),
    .busy_slots      (active_valid),
    .counters        (counters)
  );

  // epoch timer
  logic        epoch;
  logic [31:0] epochs;

  hpm_top_epoch u_epoch (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .restart (epoch_restart),
    .length  (epoch_length),
    .epoch   (epoch),
    .epochs  (epochs)
  );

  // configuration registered once more beside each slice, since the far slices lie 320 um from the
  // register block; writes and read selects reach every slice in the same cycle
  logic [3:0]  config_write;
  logic [3:0]  config_addr [4];
  logic [39:0] config_wdata [4];
  logic [3:0]  config_read_addr [4];

  for (genvar s = 0; s < 4; s++) begin : g_config
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s]) begin
        config_write[s] <= 1'b0;
        config_read_addr[s] <= 4'd0;
      end else begin
        config_write[s] <= slice_write;
        config_read_addr[s] <= slice_read_addr;
      end
    end

    always_ff @(posedge clk) begin
      config_addr[s] <= slice_addr;
      config_wdata[s] <= slice_wdata;
    end
  end

  // sketch slices
  logic [3:0]   report_valid;
  logic [3:0]   report_ready;
  logic [223:0] report_data;

  hpm_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .rec_data     (record_data[0]),
    .cfg_epoch    (epoch),
    .cfg_track_en (track_enable),
    .cfg_write    (config_write[0]),
    .cfg_addr     (config_addr[0]),
    .cfg_wdata    (config_wdata[0]),
    .cfg_rd_addr  (config_read_addr[0]),
    .sts_rdata    (slice_rdata[39:0]),
    .rpt_valid    (report_valid[0]),
    .rpt_ready    (report_ready[0]),
    .rpt_data     (report_data[55:0])
  );

  hpm_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .rec_data     (record_data[1]),
    .cfg_epoch    (epoch),
    .cfg_track_en (track_enable),
    .cfg_write    (config_write[1]),
    .cfg_addr     (config_addr[1]),
    .cfg_wdata    (config_wdata[1]),
    .cfg_rd_addr  (config_read_addr[1]),
    .sts_rdata    (slice_rdata[79:40]),
    .rpt_valid    (report_valid[1]),
    .rpt_ready    (report_ready[1]),
    .rpt_data     (report_data[111:56])
  );

  hpm_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .rec_data     (record_data[2]),
    .cfg_epoch    (epoch),
    .cfg_track_en (track_enable),
    .cfg_write    (config_write[2]),
    .cfg_addr     (config_addr[2]),
    .cfg_wdata    (config_wdata[2]),
    .cfg_rd_addr  (config_read_addr[2]),
    .sts_rdata    (slice_rdata[119:80]),
    .rpt_valid    (report_valid[2]),
    .rpt_ready    (report_ready[2]),
    .rpt_data     (report_data[167:112])
  );

  hpm_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32]),
    .rec_data     (record_data[3]),
    .cfg_epoch    (epoch),
    .cfg_track_en (track_enable),
    .cfg_write    (config_write[3]),
    .cfg_addr     (config_addr[3]),
    .cfg_wdata    (config_wdata[3]),
    .cfg_rd_addr  (config_read_addr[3]),
    .sts_rdata    (slice_rdata[159:120]),
    .rpt_valid    (report_valid[3]),
    .rpt_ready    (report_ready[3]),
    .rpt_data     (report_data[223:168])
  );

  // report intake, heap, recent commits, launcher and free frames
  logic        launching_valid;
  logic [39:0] launching_page;
  logic [39:0] check_page;
  logic        check_recent;
  logic        launch_recent;
  logic        heap_ready;
  logic        heap_empty;
  logic        heap_is_full;
  logic        heap_pop;
  logic        heap_insert;
  logic [63:0] heap_node;
  logic [39:0] heap_root;
  logic        launch_active_discard;
  logic        launch_recent_discard;
  logic [31:0] accepted;
  logic [31:0] discard_active;
  logic [31:0] discard_recent;
  logic [31:0] discard_bloom;
  logic [31:0] heap_full;
  logic [31:0] launches;
  logic [31:0] free_refused;
  logic        frame_valid;
  logic [39:0] frame;
  logic        frame_pop;
  logic        desc_valid;
  logic        desc_ready;
  logic [79:0] desc_data;
  logic        copy_commit_request;
  logic        abort_valid;
  logic [39:0] abort_frame;

  hpm_top_intake u_intake (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .epoch                 (epoch),
    .report_valid          (report_valid),
    .report_ready          (report_ready),
    .report_data           (report_data),
    .active_valid          (active_valid),
    .active_page           (active_page),
    .launching_valid       (launching_valid),
    .launching_page        (launching_page),
    .check_page            (check_page),
    .recent_hit            (check_recent),
    .heap_ready            (heap_ready),
    .heap_full             (heap_is_full),
    .heap_pop              (heap_pop),
    .heap_insert           (heap_insert),
    .heap_node             (heap_node),
    .launch_active_discard (launch_active_discard),
    .launch_recent_discard (launch_recent_discard),
    .accepted              (accepted),
    .discard_active        (discard_active),
    .discard_recent        (discard_recent),
    .discard_bloom         (discard_bloom),
    .full_drops            (heap_full)
  );

  hpm_top_heap u_heap (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .epoch       (epoch),
    .insert      (heap_insert),
    .insert_node (heap_node),
    .pop         (heap_pop),
    .ready       (heap_ready),
    .empty       (heap_empty),
    .full        (heap_is_full),
    .count       (heap_count),
    .root_page   (heap_root)
  );

  hpm_top_recent u_recent (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_request (copy_commit_request),
    .commit_page    (s_cmt_far_page),
    .intake_page    (check_page),
    .intake_hit     (check_recent),
    .launch_page    (launching_page),
    .launch_hit     (launch_recent)
  );

  hpm_top_launch u_launch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .launch_enable   (launch_enable),
    .epoch           (epoch),
    .heap_ready      (heap_ready),
    .heap_empty      (heap_empty),
    .heap_root       (heap_root),
    .heap_pop        (heap_pop),
    .frame_valid     (frame_valid),
    .frame           (frame),
    .frame_pop       (frame_pop),
    .active_valid    (active_valid),
    .active_page     (active_page),
    .launching_page  (launching_page),
    .launching_valid (launching_valid),
    .recent_hit      (launch_recent),
    .active_discard  (launch_active_discard),
    .recent_discard  (launch_recent_discard),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .launches        (launches)
  );

  hpm_top_free u_free (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (free_push),
    .push_frame  (free_push_frame),
    .abort_valid (abort_valid),
    .abort_frame (abort_frame),
    .pop         (frame_pop),
    .head_valid  (frame_valid),
    .head_frame  (frame),
    .count       (free_count),
    .refused     (free_refused)
  );

  assign counters = {epochs, free_refused, launches, heap_full, discard_bloom, discard_recent, discard_active,
                     accepted};

  // copy engine
  logic copy_read_valid;
  logic copy_credit;
  logic copy_write_valid;

  hpm_copy u_copy (
    .clk              (clk),
    .rst_n            (copy_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40]),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .rd_req_valid     (copy_read_valid),
    .rd_req_ready     (n_rd_req_ready),
    .rd_req_addr      (n_rd_req_addr),
    .rd_req_tag       (n_rd_req_tag),
    .rd_ret_valid     (n_rd_ret_valid),
    .rd_ret_tag       (n_rd_ret_tag),
    .rd_ret_poison    (n_rd_ret_poison),
    .rd_ret_data      (n_rd_ret_data),
    .rd_ret_credit    (copy_credit),
    .wr_valid         (copy_write_valid),
    .wr_ready         (s_wr_ready),
    .wr_addr          (s_wr_addr),
    .wr_data          (s_wr_data),
    .cmt_req          (copy_commit_request),
    .cmt_ack          (s_cmt_ack),
    .cmt_far_page     (s_cmt_far_page),
    .cmt_near_frame   (s_cmt_near_frame),
    .snp_valid        (snoop_valid),
    .snp_page         (snoop_page),
    .snp_line         (snoop_line),
    .act_valid        (active_valid),
    .act_page         (active_page),
    .free_valid       (abort_valid),
    .free_frame       (abort_frame),
    .cfg_pass_limit   (pass_limit),
    .cfg_drain_cycles (drain_cycles),
    .cfg_rd_addr      (copy_read_addr),
    .sts_rdata        (copy_rdata)
  );

  // every outgoing valid, request, acknowledge and credit drops with the reset pin
  assign n_rd_req_valid = copy_read_valid & rst_n;
  assign n_rd_ret_credit = copy_credit & rst_n;
  assign s_wr_valid = copy_write_valid & rst_n;
  assign s_cmt_req = copy_commit_request & rst_n;
  assign w_reg_ack = ack & rst_n;

  // the top's own chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

endmodule
