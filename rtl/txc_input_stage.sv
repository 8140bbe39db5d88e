// Front-end input stage

module txc_input_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        dp_clear,
  input  logic        hold_input,
  input  logic        bist_sel,

  // North stream
  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic [23:0] in_tuser,
  output logic        in_tready,

  // Reader and order rule
  input  logic        order_hold,
  input  logic        block_start,
  input  logic [1:0]  buffer_release,

  // Buffer write request
  output logic        write_valid,
  output logic        write_buffer,
  output logic [6:0]  write_addr,

  // Registered beat
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [63:0] beat_data,

  // Block waiting for the reader
  output logic        block_ready,
  output logic        block_buffer,
  output logic [23:0] block_xy,

  // Status and events
  output logic        input_held,
  output logic        idle,
  output logic        ev_block_in,
  output logic        ev_framing,
  output logic        ev_stall
);

  typedef struct packed {
    logic [63:0] data;
    logic [23:0] user;
    logic        first;
    logic        last;
    logic        drop_block;
  } entry_t;

  logic        flush;

  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [63:0] pin_data_q;
  logic        pin_last_q;
  logic [23:0] pin_user_q;
  logic        pin_beat;
  logic        ready_q;
  logic        ready_d;

  logic [6:0]  position_q;
  logic [6:0]  position_d;
  logic        drop_q;
  logic        drop_d;
  logic        beat_end;
  logic        early_last;
  logic        push;
  logic        framing_error;

  entry_t      incoming;
  entry_t      skid_q [2];
  logic [1:0]  count_q;
  logic [1:0]  count_d;
  logic [1:0]  slot;
  entry_t      head;
  logic        head_valid;

  logic        write_select_q;
  logic [1:0]  full_q;
  logic [1:0]  full_set;
  logic [6:0]  write_position_q;
  logic        open_q;
  logic        done_q;
  logic        buffer_q;
  logic [23:0] xy_q;
  logic        first_ok;
  logic        pop;

  logic        boundary_d;
  logic        closing_d;
  logic        may_end_d;
  logic        stop;
  logic        held_q;
  logic        block_in_q;
  logic        framing_q;
  logic        stall_q;

  assign flush = rst || dp_clear;

  // Register the pins
  always_ff @(posedge clk) begin
    pin_data_q <= in_tdata;
    pin_last_q <= in_tlast;
    pin_user_q <= in_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= in_tvalid;
      pin_ready_q <= ready_q;
    end
  end

  assign pin_beat = pin_valid_q && pin_ready_q;
  assign in_tready = ready_q;

  // Check framing against the beat position
  assign beat_end = position_q == 7'd127;
  assign early_last = pin_last_q && !beat_end;
  assign push = pin_beat && !drop_q;
  assign framing_error = push && (early_last || (beat_end && !pin_last_q));

  always_comb begin
    position_d = position_q;
    drop_d = drop_q;
    if (pin_beat) begin
      if (drop_q) begin
        drop_d = !pin_last_q;
      end else if (early_last || beat_end) begin
        position_d = 7'd0;
        drop_d = beat_end && !pin_last_q;
      end else begin
        position_d = position_q + 7'd1;
      end
    end
  end

  // Tag the beat for the consumer
  assign incoming.data = pin_data_q;
  assign incoming.user = pin_user_q;
  assign incoming.first = position_q == 7'd0;
  assign incoming.last = beat_end;
  assign incoming.drop_block = early_last;

  // Take the head from the skid, else straight from the pins
  assign head_valid = (count_q != 2'd0) || push;
  assign head = (count_q != 2'd0) ? skid_q[0] : incoming;

  // Start a block only in a free buffer and once the reader takes the previous block.
  // The classifier keeps the previous palette until then, so the mapper can copy it.
  assign first_ok = !full_q[write_select_q] && (!open_q || block_start) && !bist_sel;
  assign pop = head_valid && (head.drop_block || !head.first || first_ok);
  assign write_valid = pop && !head.drop_block;
  assign write_buffer = write_select_q;
  assign write_addr = write_position_q;

  // Update the skid
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};
  assign slot = count_q - {1'b0, pop && (count_q != 2'd0)};

  always_ff @(posedge clk) begin
    if (pop && (count_q != 2'd0)) begin
      skid_q[0] <= skid_q[1];
    end
    if (push && !(pop && (count_q == 2'd0))) begin
      if (slot == 2'd0) begin
        skid_q[0] <= incoming;
      end else begin
        skid_q[1] <= incoming;
      end
    end
  end

  // Raise ready only with an empty skid. The pin registers show a beat one cycle after it is
  // taken, too late to stop the next one. While a hold is pending, drop ready after a cycle in
  // which a beat that can end a block may be taken: beat 127, a dropped beat, and under
  // HOLD_INPUT any beat of a block in progress, whose in_tlast may come early.
  assign boundary_d = (position_d == 7'd0) && !drop_d;
  assign closing_d = (position_d == 7'd127) && !drop_d && ready_q;
  assign may_end_d = drop_d || (hold_input && (position_d != 7'd0));
  assign stop = hold_input || (open_q && order_hold);
  assign ready_d = !bist_sel && (count_d == 2'd0) && !(stop && (boundary_d || closing_d || (ready_q && may_end_d)));

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      position_q <= 7'd0;
      drop_q <= 1'b0;
      ready_q <= 1'b0;
      held_q <= 1'b0;
      framing_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      count_q <= count_d;
      position_q <= position_d;
      drop_q <= drop_d;
      ready_q <= ready_d;
      held_q <= hold_input && boundary_d && !ready_q && !ready_d;
      framing_q <= framing_error;
      stall_q <= pin_valid_q && !pin_ready_q;
    end
  end

  // Track the buffers and the block that waits for the reader
  assign full_set = {write_valid && head.last && write_select_q, write_valid && head.last && !write_select_q};

  always_ff @(posedge clk) begin
    if (flush) begin
      write_select_q <= 1'b0;
      full_q <= 2'b00;
      write_position_q <= 7'd0;
      open_q <= 1'b0;
      done_q <= 1'b0;
      block_in_q <= 1'b0;
    end else begin
      full_q <= (full_q & ~buffer_release) | full_set;
      block_in_q <= write_valid && head.last;
      if (block_start) begin
        open_q <= 1'b0;
        done_q <= 1'b0;
      end
      if (pop && head.drop_block) begin
        write_position_q <= 7'd0;
        if (write_position_q != 7'd0) begin
          open_q <= 1'b0;
        end
      end else if (write_valid) begin
        if (head.first) begin
          open_q <= 1'b1;
          done_q <= 1'b0;
        end
        if (head.last) begin
          write_position_q <= 7'd0;
          write_select_q <= !write_select_q;
          done_q <= 1'b1;
        end else begin
          write_position_q <= write_position_q + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && head.first) begin
      buffer_q <= write_select_q;
      xy_q <= head.user;
    end
  end

  assign block_ready = open_q && done_q;
  assign block_buffer = buffer_q;
  assign block_xy = xy_q;

  // Register the beat for the buffer and the classifier
  always_ff @(posedge clk) begin
    if (flush) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      beat_first <= head.first;
      beat_last <= head.last;
      beat_data <= head.data;
    end
  end

  assign input_held = held_q;
  assign ev_block_in = block_in_q;
  assign ev_framing = framing_q;
  assign ev_stall = stall_q;

  assign idle = !pin_beat && (count_q == 2'd0) && (position_q == 7'd0) && !drop_q && !open_q
                && (full_q == 2'b00) && (write_position_q == 7'd0) && !beat_valid;

endmodule
