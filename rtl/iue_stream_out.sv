// Output stream

module iue_stream_out #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         control_reset_n,

  input  logic         output_start,
  output logic         output_done,
  input  logic [3:0]   result_code,
  input  logic [7:0]   result_index,
  input  logic [2:0]   iter_done,
  input  logic [31:0]  cycles_max,

  output logic         mem_read_valid,
  output logic [2:0]   mem_read_select,
  output logic [11:0]  mem_read_address,
  input  logic [127:0] mem_read_data,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  // A place is freed one cycle after its beat leaves, so a read holds its place for READ_LATENCY + 3
  // cycles and the FIFO needs that many places to send one beat a cycle.
  localparam int FIFO_DEPTH = READ_LATENCY + 3;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  localparam logic [2:0] MEMORY_HESSIAN = 3'd0;
  localparam logic [2:0] MEMORY_TRACKS  = 3'd1;
  localparam logic [2:0] MEMORY_POSES   = 3'd3;

  localparam logic [15:0] PAYLOAD_LENGTH = 16'd1320;
  localparam logic [31:0] STATUS_MARK    = 32'h5EA1_0000;
  localparam logic [3:0]  CODE_ABORTED   = 4'd4;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_CLONES,
    SEND_FEATURES,
    SEND_FACTOR,
    SEND_STATUS,
    SEND_CLOSE,
    SEND_CLOSE_WAIT
  } send_state_t;

  typedef enum logic [2:0] {
    BEAT_HEADER,
    BEAT_WORD,
    BEAT_LOW_HALF,
    BEAT_HIGH_HALF,
    BEAT_STATUS,
    BEAT_CLOSE
  } beat_kind_t;

  send_state_t state;
  logic        start_pending;
  logic [10:0] index;
  logic        accepted;
  logic        packet_open;
  logic        packet_open_next;

  logic        issue;
  beat_kind_t  issue_kind;
  logic        issue_read;
  logic        issue_beat;
  logic [2:0]  issue_select;
  logic [11:0] issue_address;

  logic [READ_LATENCY:0] tag_valid;
  beat_kind_t            tag_kind [READ_LATENCY+1];

  logic [63:0]  half_word;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         pop;

  logic [128:0]             fifo_entry [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic [COUNT_WIDTH-1:0]   reserved;

  // Detect the handshake at the pins
  assign accepted = m_axis_tvalid && m_axis_tready;
  assign packet_open_next = accepted ? !m_axis_tlast : packet_open;

  // Track the open packet across a core reset
  always_ff @(posedge clk) begin
    if (!reset_n && !control_reset_n) begin
      packet_open <= 1'b0;
    end else if (accepted) begin
      packet_open <= !m_axis_tlast;
    end
  end

  // Choose the next beat or read while a FIFO place is free
  always_comb begin
    issue = 1'b0;
    issue_kind = BEAT_WORD;
    issue_read = 1'b0;
    issue_beat = 1'b1;
    issue_select = MEMORY_HESSIAN;
    issue_address = {1'b0, index};
    case (state)
      SEND_IDLE: begin
        issue = start_pending && reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_kind = BEAT_HEADER;
      end
      SEND_CLONES: begin
        issue = index[0] || reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_kind = index[0] ? BEAT_HIGH_HALF : BEAT_LOW_HALF;
        issue_read = 1'b1;
        issue_beat = !index[0];
        issue_select = MEMORY_POSES;
      end
      SEND_FEATURES: begin
        issue = reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_read = 1'b1;
        issue_select = MEMORY_TRACKS;
        issue_address = {index[9:0], 2'd2};
      end
      SEND_FACTOR: begin
        issue = reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_read = 1'b1;
      end
      SEND_STATUS: begin
        issue = reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_kind = BEAT_STATUS;
      end
      SEND_CLOSE: begin
        issue = reserved < COUNT_WIDTH'(FIFO_DEPTH);
        issue_kind = BEAT_CLOSE;
      end
      default: begin
        issue_beat = 1'b0;
      end
    endcase
  end

  // Walk through the sections of the packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= packet_open_next ? SEND_CLOSE : SEND_IDLE;
      start_pending <= 1'b0;
      output_done <= 1'b0;
    end else begin
      output_done <= accepted && m_axis_tlast && state != SEND_CLOSE_WAIT;
      if (output_start) begin
        start_pending <= 1'b1;
      end
      if (issue) begin
        index <= index + 11'd1;
        case (state)
          SEND_IDLE: begin
            start_pending <= 1'b0;
            index <= 11'd0;
            state <= result_code == 4'd0 ? SEND_CLONES : SEND_STATUS;
          end
          SEND_CLONES: begin
            if (index == 11'd63) begin
              index <= 11'd0;
              state <= SEND_FEATURES;
            end
          end
          SEND_FEATURES: begin
            if (index == 11'd63) begin
              index <= 11'd0;
              state <= SEND_FACTOR;
            end
          end
          SEND_FACTOR: begin
            if (index == 11'd1223) begin
              state <= SEND_STATUS;
            end
          end
          SEND_STATUS: begin
            state <= SEND_IDLE;
          end
          default: begin
            state <= SEND_CLOSE_WAIT;
          end
        endcase
      end
      if (state == SEND_CLOSE_WAIT && accepted && m_axis_tlast) begin
        state <= SEND_IDLE;
      end
    end
  end

  // Issue the read and start its tag down the latency pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_read_valid <= 1'b0;
      tag_valid <= '0;
    end else begin
      mem_read_valid <= issue && issue_read;
      tag_valid <= {tag_valid[READ_LATENCY-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    mem_read_select <= issue_select;
    mem_read_address <= issue_address;
    tag_kind[0] <= issue_kind;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      tag_kind[stage] <= tag_kind[stage - 1];
    end
  end

  // Form the beat when its data returns
  always_comb begin
    push = tag_valid[READ_LATENCY];
    push_data = mem_read_data;
    push_last = 1'b0;
    case (tag_kind[READ_LATENCY])
      BEAT_HEADER: begin
        push_data = {96'd0, result_code == 4'd0 ? PAYLOAD_LENGTH : 16'd0, 16'h0081};
      end
      BEAT_LOW_HALF: begin
        push = 1'b0;
      end
      BEAT_HIGH_HALF: begin
        push_data = {mem_read_data[63:0], half_word};
      end
      BEAT_STATUS: begin
        push_data = {cycles_max, 29'd0, iter_done, 24'd0, result_index, STATUS_MARK + {28'd0, result_code}};
        push_last = 1'b1;
      end
      BEAT_CLOSE: begin
        push_data = {96'd0, STATUS_MARK + {28'd0, CODE_ABORTED}};
        push_last = 1'b1;
      end
      default: begin
        push_data = mem_read_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (tag_kind[READ_LATENCY] == BEAT_LOW_HALF) begin
      half_word <= mem_read_data[63:0];
    end
  end

  // Keep the skid FIFO
  assign pop = fifo_count != '0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      reserved <= reserved + COUNT_WIDTH'(issue && issue_beat) - COUNT_WIDTH'(pop);
    end
  end

  // Drive the port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= fifo_entry[read_pointer][128];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= fifo_entry[read_pointer][127:0];
    end
  end

endmodule
