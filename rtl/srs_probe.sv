// Probe buffer that queues up to five frames and sends them on the probe stream.
module srs_probe
  import srs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] node_mask,
  input  logic [31:0] device_mask,
  input  logic        packet_start,
  output logic        room,
  input  logic        current_start,
  input  logic        current_valid,
  input  logic [4:0]  current_word,
  input  logic [63:0] current_data,
  input  logic        commit,
  input  logic [31:0] commit_step,
  input  logic [7:0]  commit_iterations,
  input  logic [7:0]  commit_updates,
  input  logic [2:0]  commit_flags,
  output logic        frame_busy,
  output logic [11:0] read_node,
  input  logic [63:0] read_data,
  output logic        probe_valid,
  output logic [63:0] probe_data,
  output logic        probe_last,
  input  logic        probe_ready
);

  localparam int FRAMES = 5;
  localparam int FRAME_WORDS = 49;
  localparam int QUEUE_DEPTH = 4;

  // MASKS
  logic [15:0] node_selected;
  logic [31:0] device_selected;
  logic [4:0]  node_beats;
  logic [5:0]  frame_beats;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      node_selected <= node_mask;
      device_selected <= device_mask;
    end
  end

  always_ff @(posedge clk) begin
    node_beats <= 5'($countones(node_selected));
    frame_beats <= 6'($countones(node_selected)) + 6'($countones(device_selected));
  end

  // SLOTS
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [7:0] write_base;
  logic [7:0] read_base;
  logic [2:0] frame_count;   // committed frames not yet sent
  logic       frame_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      room <= 1'b0;
    end else begin
      frame_count <= frame_count + 3'(commit) - 3'(frame_sent);
      room <= frame_count + 3'(commit) - 3'(frame_sent) != 3'(FRAMES);
    end
  end

  // SRAM PORT
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  srs_sram_256x64 u_buffer (
    .clk   (clk),
    .rst   (rst),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // DEVICE BEATS
  logic       device_write;
  logic [5:0] device_rank;
  logic       current_pass;

  assign device_write = current_valid && device_selected[current_word];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_pass <= 1'b0;
    end else if (current_start) begin
      current_pass <= 1'b1;
    end else if (current_valid && current_word == 5'd31) begin
      current_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_start) begin
      device_rank <= 6'(node_beats) + 6'd1;
    end else if (device_write) begin
      device_rank <= device_rank + 6'd1;
    end
  end

  // COMMIT SEQUENCE
  // The header is kept in a register for the reader, so the node beats and the header word are
  // written into the frame after the last device beat.
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_NODES,
    COMMIT_HEADER
  } commit_state_t;

  commit_state_t commit_state;
  logic [63:0] latest_header;
  logic [63:0] header_word;
  logic [15:0] node_remaining;
  logic [3:0]  node_pick;
  logic        node_read;
  logic        node_data_valid;
  logic [7:0]  node_addr;
  logic [7:0]  node_data_addr;

  assign header_word = {2'b00, frame_beats, 5'd0, commit_flags, commit_updates, commit_iterations, commit_step};

  always_comb begin
    node_pick = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (node_remaining[bit_index]) begin
        node_pick = 4'(bit_index);
      end
    end
  end

  assign node_read = commit_state == COMMIT_NODES && node_remaining != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit) begin
            commit_state <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          if (!current_pass) begin
            commit_state <= COMMIT_NODES;
          end
        end
        COMMIT_NODES: begin
          if (node_remaining == '0 && !node_data_valid) begin
            commit_state <= COMMIT_HEADER;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  assign frame_busy = commit_state != COMMIT_IDLE;

  always_ff @(posedge clk) begin
    if (commit) begin
      latest_header <= header_word;
      node_remaining <= node_selected;
      node_addr <= write_base + 8'd1;
    end else if (node_read) begin
      node_remaining[node_pick] <= 1'b0;
      node_addr <= node_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_node <= '0;
      node_data_valid <= 1'b0;
    end else begin
      read_node <= node_read ? {5'(node_pick) * 6'd2 + 6'd2, 5'(node_pick) * 6'd2 + 6'd1} : '0;
      node_data_valid <= node_read;
    end
  end

  always_ff @(posedge clk) begin
    node_data_addr <= node_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      write_base <= '0;
    end else if (commit_state == COMMIT_HEADER) begin
      write_slot <= write_slot == 3'(FRAMES - 1) ? 3'd0 : write_slot + 3'd1;
      write_base <= write_slot == 3'(FRAMES - 1) ? 8'd0 : write_base + 8'(FRAME_WORDS);
    end
  end

  // The vector port returns the pair one cycle after the node register, so the data of node
  // read n is written in the cycle after next.
  logic        node_write;
  logic [7:0]  node_write_addr;
  logic        header_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_write <= 1'b0;
    end else begin
      node_write <= node_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_write_addr <= node_data_addr;
  end

  assign header_write = commit_state == COMMIT_HEADER;

  // READER
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_HEADER,
    READ_BEATS
  } read_state_t;

  read_state_t read_state;
  logic        latest_complete;
  logic        read_issue;
  logic        header_bypass;
  logic [5:0]  beats_left;
  logic [5:0]  beats_issued;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] header_pipe;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;
  logic        writer_busy;
  logic        data_readable;

  always_ff @(posedge clk) begin
    if (rst) begin
      latest_complete <= 1'b0;
    end else if (commit) begin
      latest_complete <= 1'b0;
    end else if (header_write) begin
      latest_complete <= 1'b1;
    end
  end

  assign writer_busy = device_write || node_write || header_write;
  assign data_readable = frame_count > 3'd1 || latest_complete;

  // The latest frame takes its header from the register, since its header word is written last
  assign header_bypass = read_state == READ_IDLE && frame_count == 3'd1;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      in_flight = in_flight + 3'(read_pipe[stage]);
    end
  end

  assign read_issue = !writer_busy && queue_count + in_flight < 3'(QUEUE_DEPTH)
                   && ((read_state == READ_IDLE && frame_count > 3'd1)
                       || (read_state == READ_BEATS && beats_issued != beats_left && data_readable));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      header_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_issue};
      header_pipe <= {header_pipe[READ_LATENCY-2:0], read_issue && read_state == READ_IDLE};
    end
  end

  always_comb begin
    sram_ce = writer_busy || read_issue;
    sram_we = writer_busy;
    if (device_write) begin
      sram_addr = write_base + 8'(device_rank);
      sram_wdata = current_data;
    end else if (node_write) begin
      sram_addr = node_write_addr;
      sram_wdata = read_data;
    end else if (header_write) begin
      sram_addr = write_base;
      sram_wdata = latest_header;
    end else begin
      sram_addr = read_issue && read_state == READ_IDLE ? read_base : read_base + 8'(beats_issued) + 8'd1;
      sram_wdata = '0;
    end
  end

  // OUTPUT QUEUE
  logic        push;
  logic [64:0] push_entry;
  logic        pop;
  logic [64:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [5:0]  beats_pushed;

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    if (header_bypass) begin
      push = 1'b1;
      push_entry = {latest_header[63:56] == 8'd0, latest_header};
    end else if (read_pipe[READ_LATENCY-1]) begin
      push = 1'b1;
      if (header_pipe[READ_LATENCY-1]) begin
        push_entry = {sram_rdata[63:56] == 8'd0, sram_rdata};
      end else begin
        push_entry = {beats_pushed + 6'd1 == beats_left, sram_rdata};
      end
    end
  end

  // READER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      read_slot <= '0;
      read_base <= '0;
      beats_left <= '0;
      beats_issued <= '0;
      beats_pushed <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          beats_issued <= '0;
          beats_pushed <= '0;
          if (header_bypass) begin
            beats_left <= latest_header[61:56];
            read_state <= READ_BEATS;
          end else if (read_issue) begin
            read_state <= READ_HEADER;
          end
        end
        READ_HEADER: begin
          if (read_pipe[READ_LATENCY-1]) begin
            beats_left <= sram_rdata[61:56];
            read_state <= READ_BEATS;
          end
        end
        default: begin
          if (read_issue) begin
            beats_issued <= beats_issued + 6'd1;
          end
          if (read_pipe[READ_LATENCY-1]) begin
            beats_pushed <= beats_pushed + 6'd1;
          end
          if (frame_sent) begin
            read_state <= READ_IDLE;
            read_slot <= read_slot == 3'(FRAMES - 1) ? 3'd0 : read_slot + 3'd1;
            read_base <= read_slot == 3'(FRAMES - 1) ? 8'd0 : read_base + 8'(FRAME_WORDS);
          end
        end
      endcase
    end
  end

  // QUEUE AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= push_entry;
    end
  end

  assign pop = queue_count != '0 && (!probe_valid || probe_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
    end else if (pop) begin
      probe_valid <= 1'b1;
    end else if (probe_ready) begin
      probe_valid <= 1'b0;
    end
  end

  // probe_last is a control output and is reset with probe_valid; probe_data is not reset
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_last <= 1'b0;
    end else if (pop) begin
      probe_last <= queue[queue_read][64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      probe_data <= queue[queue_read][63:0];
    end
  end

  assign frame_sent = probe_valid && probe_ready && probe_last;

endmodule
