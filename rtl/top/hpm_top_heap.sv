module hpm_top_heap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch,
  input  logic        insert,
  input  logic [63:0] insert_node,
  input  logic        pop,
  output logic        ready,
  output logic        empty,
  output logic        full,
  output logic [9:0]  count,
  output logic [39:0] root_page
);

  // Node n (n >= 1) sits in word (n - 1) / 2, odd nodes in the low half, so one read returns both children of
  // node w. The root is kept in a register. A node is {spare[7:0], time[15:0], page[39:0]}, slice in spare[1:0].
  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] POP_LAST  = 3'd1;
  localparam logic [2:0] DOWN_CMP  = 3'd2;
  localparam logic [2:0] DOWN_NEXT = 3'd3;
  localparam logic [2:0] UP_READ   = 3'd4;
  localparam logic [2:0] UP_CMP    = 3'd5;
  localparam logic [2:0] UP_NEXT   = 3'd6;

  logic [2:0]   state;
  logic         settled;
  logic         write_pending;
  logic         capture_hole;
  logic         decided_move;
  logic         decided_right;

  logic [63:0]  root;
  logic [63:0]  moving;
  logic [8:0]   hole;
  logic [127:0] hole_word;
  logic [127:0] read_word;
  logic [7:0]   pending_addr;
  logic [127:0] pending_data;

  // addresses that depend on the count alone, kept in registers
  logic [7:0]   last_word;
  logic [7:0]   sibling_word;
  logic [7:0]   parent_word_new;
  logic         parent_new_root;
  logic         count_one;

  logic         ram_en;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  logic         start_pop;
  logic         start_insert;

  // heap order is {time, slice}
  function automatic logic [17:0] node_key(input logic [17:0] upper);
    node_key = {upper[15:0], upper[17:16]};
  endfunction

  function automatic logic [127:0] replace_node(input logic [127:0] word, input logic odd, input logic [63:0] node);
    if (odd) begin
      replace_node = {word[127:64], node};
    end else begin
      replace_node = {node, word[63:0]};
    end
  endfunction

  function automatic logic [63:0] select_node(input logic [127:0] word, input logic odd);
    if (odd) begin
      select_node = word[63:0];
    end else begin
      select_node = word[127:64];
    end
  endfunction

  // a new operation starts only once the registers derived from the count have caught up
  assign ready = (state == IDLE) & settled;
  assign root_page = root[39:0];
  assign start_pop = ready & pop & ~empty & ~epoch;
  assign start_insert = ready & insert & ~start_pop & ~full & ~epoch;

  // compare with the children or the parent of the hole
  logic [17:0] left_key;
  logic [17:0] right_key;
  logic [17:0] moving_key;
  logic [9:0]  left_child;
  logic        left_valid;
  logic        right_valid;
  logic        right_below_left;
  logic        left_below_moving;
  logic        right_below_moving;
  logic        pick_right;
  logic        move_down;
  logic [8:0]  parent;
  logic        parent_root;
  logic [17:0] parent_key;
  logic        move_up;

  assign left_key = node_key(ram_rdata[57:40]);
  assign right_key = node_key(ram_rdata[121:104]);
  assign moving_key = node_key(moving[57:40]);
  assign left_child = {hole, 1'b1};
  assign left_valid = left_child < count;
  assign right_valid = (left_child + 10'd1) < count;
  assign right_below_left = right_key < left_key;
  assign left_below_moving = left_key < moving_key;
  assign right_below_moving = right_key < moving_key;
  assign pick_right = right_valid & right_below_left;
  assign move_down = left_valid & (pick_right ? right_below_moving : left_below_moving);

  assign parent = (hole - 9'd1) >> 1;
  assign parent_root = (parent == 9'd0);
  assign parent_key = parent_root ? node_key(root[57:40]) : (parent[0] ? left_key : right_key);
  assign move_up = moving_key < parent_key;

  // The next step works from the registered decision and from registers that follow the hole. The hole only
  // changes at the end of a next step, so these registers are current whenever a next step runs.
  logic        hole_zero;
  logic        hole_parent_root;
  logic [7:0]  hole_parent_word;
  logic [7:0]  left_child_word;
  logic [7:0]  right_child_word;
  logic        left_grandchildren;
  logic        right_grandchildren;
  logic        grandparent_root;
  logic [7:0]  grandparent_word;
  logic [8:0]  grandparent;
  logic [10:0] left_grandchild;

  assign grandparent = (parent - 9'd1) >> 1;
  assign left_grandchild = {hole, 2'b11};

  always_ff @(posedge clk) begin
    hole_zero <= (hole == 9'd0);
    hole_parent_root <= parent_root;
    hole_parent_word <= parent[7:0];
    left_child_word <= {hole[6:0], 1'b1};
    right_child_word <= {hole[6:0], 1'b0} + 8'd2;
    left_grandchildren <= left_grandchild < {1'b0, count};
    right_grandchildren <= (left_grandchild + 11'd2) < {1'b0, count};
    grandparent_root <= (grandparent == 9'd0);
    grandparent_word <= 8'((grandparent - 9'd1) >> 1);
  end

  logic [8:0]  child;
  logic        child_has_children;
  logic [7:0]  child_word;
  logic [63:0] lifted_node;
  logic [63:0] placed_node;
  logic        up_stop;

  assign child = {hole[7:0], 1'b1} + {8'd0, decided_right};
  assign child_has_children = decided_right ? right_grandchildren : left_grandchildren;
  assign child_word = decided_right ? right_child_word : left_child_word;
  assign lifted_node = (state == UP_NEXT && hole_parent_root) ? root : select_node(read_word, ~decided_right);
  assign placed_node = decided_move ? lifted_node : moving;
  assign up_stop = ~decided_move | hole_parent_root;

  // memory port
  always_comb begin
    ram_en = 1'b0;
    ram_write = 1'b0;
    ram_addr = pending_addr;
    ram_wdata = pending_data;
    case (state)
      IDLE: begin
        if (start_pop) begin
          ram_en = ~count_one;
          ram_addr = last_word;
        end else if (start_insert) begin
          if (!count[0]) begin
            ram_en = ~empty;
            ram_addr = sibling_word;
          end else begin
            ram_en = ~parent_new_root;
            ram_addr = parent_word_new;
          end
        end
      end
      POP_LAST: begin
        ram_en = 1'b1;
        ram_addr = 8'd0;
      end
      UP_READ: begin
        ram_en = ~parent_root;
        ram_addr = 8'((parent - 9'd1) >> 1);
      end
      DOWN_CMP, UP_CMP: begin
        ram_en = write_pending;
        ram_write = write_pending;
      end
      DOWN_NEXT: begin
        ram_wdata = replace_node(hole_word, hole[0], moving);
        if (decided_move) begin
          ram_en = child_has_children;
          ram_addr = child_word;
        end else begin
          ram_en = ~hole_zero;
          ram_write = 1'b1;
          ram_addr = hole_parent_word;
        end
      end
      UP_NEXT: begin
        ram_wdata = replace_node(hole_word, hole[0], placed_node);
        if (up_stop) begin
          ram_en = 1'b1;
          ram_write = 1'b1;
          ram_addr = hole_parent_word;
        end else begin
          ram_en = ~grandparent_root;
          ram_addr = grandparent_word;
        end
      end
      default: begin
        ram_en = 1'b0;
      end
    endcase
  end

  hpm_sram_256x128 u_heap_ram (
    .clk   (clk),
    .en    (ram_en),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || epoch) begin
      state <= IDLE;
      count <= 10'd0;
      settled <= 1'b0;
      write_pending <= 1'b0;
      capture_hole <= 1'b0;
      decided_move <= 1'b0;
      decided_right <= 1'b0;
    end else begin
      settled <= ~start_pop & ~start_insert;
      case (state)
        IDLE: begin
          if (start_pop) begin
            count <= count - 10'd1;
            if (!count_one) begin
              state <= POP_LAST;
            end
          end else if (start_insert) begin
            count <= count + 10'd1;
            if (!empty) begin
              capture_hole <= ~count[0];
              state <= count[0] ? UP_CMP : UP_READ;
            end
          end
        end
        POP_LAST: begin
          state <= DOWN_CMP;
        end
        DOWN_CMP: begin
          write_pending <= 1'b0;
          decided_move <= move_down;
          decided_right <= pick_right;
          state <= DOWN_NEXT;
        end
        DOWN_NEXT: begin
          write_pending <= decided_move & ~hole_zero;
          state <= decided_move ? DOWN_CMP : IDLE;
        end
        UP_READ: begin
          capture_hole <= 1'b0;
          state <= UP_CMP;
        end
        UP_CMP: begin
          write_pending <= 1'b0;
          decided_move <= move_up;
          decided_right <= ~parent[0];
          state <= UP_NEXT;
        end
        UP_NEXT: begin
          write_pending <= ~up_stop;
          state <= up_stop ? IDLE : UP_CMP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      full <= 1'b0;
      count_one <= 1'b0;
      last_word <= 8'd0;
      sibling_word <= 8'd0;
      parent_word_new <= 8'd0;
      parent_new_root <= 1'b1;
    end else begin
      empty <= (count == 10'd0);
      full <= (count == 10'd512);
      count_one <= (count == 10'd1);
      last_word <= 8'((count - 10'd2) >> 1);
      sibling_word <= 8'((count - 10'd1) >> 1);
      parent_word_new <= 8'((((count - 10'd1) >> 1) - 10'd1) >> 1);
      parent_new_root <= (count <= 10'd2);
    end
  end

  // datapath, clocked only while an operation runs
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = (state != IDLE) | start_pop | start_insert;

  hpm_clock_gate u_heap_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    case (state)
      IDLE: begin
        if (start_pop) begin
          hole <= 9'd0;
        end else if (start_insert) begin
          moving <= insert_node;
          hole <= count[8:0];
          hole_word <= {insert_node, insert_node};
          if (empty) begin
            root <= insert_node;
          end
        end
      end
      POP_LAST: begin
        moving <= select_node(ram_rdata, count[0]);
      end
      DOWN_CMP: begin
        read_word <= ram_rdata;
      end
      DOWN_NEXT: begin
        if (decided_move) begin
          if (hole_zero) begin
            root <= lifted_node;
          end
          pending_addr <= hole_parent_word;
          pending_data <= replace_node(hole_word, hole[0], lifted_node);
          hole <= child;
          hole_word <= read_word;
        end else if (hole_zero) begin
          root <= moving;
        end
      end
      UP_READ: begin
        if (capture_hole) begin
          hole_word <= ram_rdata;
        end
      end
      UP_CMP: begin
        read_word <= ram_rdata;
      end
      UP_NEXT: begin
        if (decided_move && hole_parent_root) begin
          root <= moving;
        end
        if (!up_stop) begin
          pending_addr <= hole_parent_word;
          pending_data <= replace_node(hole_word, hole[0], lifted_node);
          hole <= parent;
          hole_word <= read_word;
        end
      end
      default: begin
        hole <= hole;
      end
    endcase
  end

endmodule
