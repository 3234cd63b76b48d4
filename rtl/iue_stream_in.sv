// Input stream

module iue_stream_in (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         control_reset_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  input  logic         input_hold,
  input  logic         run_start,
  output logic         input_stopped,

  output logic         mem_write_valid,
  output logic [2:0]   mem_write_select,
  output logic [11:0]  mem_write_address,
  output logic [127:0] mem_write_data,

  output logic [4:0]   loaded,
  output logic         window_complete,
  output logic         stream_error
);

  localparam logic [7:0] TYPE_POSES      = 8'h01;
  localparam logic [7:0] TYPE_PRIOR_MEAN = 8'h02;
  localparam logic [7:0] TYPE_PRIOR_INFO = 8'h03;
  localparam logic [7:0] TYPE_TRACKS     = 8'h04;
  localparam logic [7:0] TYPE_BEARINGS   = 8'h05;

  localparam logic [2:0] MEMORY_HESSIAN  = 3'd0;
  localparam logic [2:0] MEMORY_TRACKS   = 3'd1;
  localparam logic [2:0] MEMORY_BEARINGS = 3'd2;
  localparam logic [2:0] MEMORY_POSES    = 3'd3;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DROP
  } parse_state_t;

  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_offered;
  logic         ready_sampled;
  logic         beat_valid;
  logic         packet_open;
  logic         packet_open_next;
  parse_state_t state;

  logic [7:0]   header_type;
  logic [15:0]  header_length;
  logic         header_known;
  logic [10:0]  header_expected;
  logic         header_double;

  logic [2:0]   packet_type;
  logic [10:0]  packet_expected;
  logic         packet_double;
  logic [2:0]   packet_select;
  logic [11:0]  packet_base;
  logic [10:0]  beat_count;
  logic         final_beat;
  logic [11:0]  write_address;

  logic         second_pending;
  logic [11:0]  second_address;
  logic [63:0]  second_data;
  logic         throttle;

  logic [4:0]   loaded_next;
  logic         completing;
  logic         final_offered;

  // Register the port every cycle
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_offered <= s_axis_tvalid;
    ready_sampled <= s_axis_tready;
  end

  // A beat was taken at the last edge if ready was high then, even when a reset arrived with it.
  assign beat_valid = beat_offered && ready_sampled;
  assign packet_open_next = beat_valid ? !beat_last : packet_open;

  // Track the open packet across a core reset
  always_ff @(posedge clk) begin
    if (!reset_n && !control_reset_n) begin
      packet_open <= 1'b0;
    end else if (beat_valid) begin
      packet_open <= !beat_last;
    end
  end

  // Decode the header beat
  assign header_type = beat_data[7:0];
  assign header_length = beat_data[31:16];

  always_comb begin
    header_known = 1'b1;
    header_expected = 11'd0;
    header_double = 1'b0;
    case (header_type)
      TYPE_POSES: begin
        header_expected = 11'd32;
        header_double = 1'b1;
      end
      TYPE_PRIOR_MEAN: begin
        header_expected = 11'd32;
        header_double = 1'b1;
      end
      TYPE_PRIOR_INFO: begin
        header_expected = 11'd1224;
      end
      TYPE_TRACKS: begin
        header_expected = 11'd256;
      end
      TYPE_BEARINGS: begin
        header_expected = 11'd512;
        header_double = 1'b1;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  // Place each packet type in its memory
  always_comb begin
    packet_select = MEMORY_HESSIAN;
    packet_base = 12'd0;
    case (packet_type)
      3'd1: begin
        packet_select = MEMORY_POSES;
      end
      3'd2: begin
        packet_select = MEMORY_POSES;
        packet_base = 12'd64;
      end
      3'd3: begin
        packet_select = MEMORY_HESSIAN;
        packet_base = 12'd1536;
      end
      3'd4: begin
        packet_select = MEMORY_TRACKS;
      end
      default: begin
        packet_select = MEMORY_BEARINGS;
      end
    endcase
  end

  assign final_beat = beat_count == packet_expected - 11'd1;
  assign write_address = packet_double ? packet_base + {beat_count, 1'b0} : packet_base + {1'b0, beat_count};

  // Update the loaded bits
  always_comb begin
    loaded_next = loaded;
    if (run_start) begin
      loaded_next = 5'd0;
    end else if (beat_valid && state == PARSE_HEADER && header_known) begin
      loaded_next[header_type[2:0] - 3'd1] = 1'b0;
    end else if (beat_valid && state == PARSE_PAYLOAD && beat_last && final_beat) begin
      loaded_next[packet_type - 3'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 5'd0;
    end else begin
      loaded <= loaded_next;
    end
  end

  // Parse packets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= packet_open_next ? PARSE_DROP : PARSE_HEADER;
      stream_error <= 1'b0;
    end else if (run_start) begin
      stream_error <= 1'b0;
    end else if (beat_valid) begin
      case (state)
        PARSE_HEADER: begin
          if (header_known && header_length == {5'd0, header_expected} && !beat_last) begin
            state <= PARSE_PAYLOAD;
          end else begin
            stream_error <= 1'b1;
            state <= beat_last ? PARSE_HEADER : PARSE_DROP;
          end
        end
        PARSE_PAYLOAD: begin
          if (beat_last) begin
            state <= PARSE_HEADER;
            if (!final_beat) begin
              stream_error <= 1'b1;
            end
          end else if (final_beat) begin
            state <= PARSE_DROP;
            stream_error <= 1'b1;
          end
        end
        default: begin
          if (beat_last) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Count payload beats of the open packet
  always_ff @(posedge clk) begin
    if (beat_valid && state == PARSE_HEADER) begin
      packet_type <= header_type[2:0];
      packet_expected <= header_expected;
      packet_double <= header_double;
      beat_count <= 11'd0;
    end else if (beat_valid && state == PARSE_PAYLOAD) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  // Issue the memory writes, two for a beat into a 64-bit memory
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_write_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      mem_write_valid <= second_pending || (beat_valid && state == PARSE_PAYLOAD);
      second_pending <= beat_valid && state == PARSE_PAYLOAD && packet_double;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      mem_write_address <= second_address;
      mem_write_data[63:0] <= second_data;
    end else begin
      mem_write_select <= packet_select;
      mem_write_address <= write_address;
      mem_write_data[63:0] <= beat_data[63:0];
    end
    mem_write_data[127:64] <= beat_data[127:64];
    second_address <= write_address + 12'd1;
    second_data <= beat_data[127:64];
  end

  // A payload beat of a 64-bit memory takes two write cycles, so ready is given only every
  // other cycle from the header of such a packet on.
  assign throttle = (state == PARSE_PAYLOAD && packet_double) || (beat_valid && state == PARSE_HEADER && header_double);

  // Ready is offered for a single cycle when the beat at the port can be the last beat of the window.
  // The beat is then decoded in the cycle after, and a waiting run can drop ready before the next
  // packet's header is taken.
  assign completing = &(loaded | (5'd1 << (packet_type - 3'd1)));
  assign final_offered = state == PARSE_PAYLOAD && completing
                      && (beat_valid ? !beat_last && beat_count == packet_expected - 11'd2 : final_beat);

  // Drive ready, stopping between packets while a run holds the stream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      input_stopped <= 1'b0;
    end else begin
      s_axis_tready <= !(input_hold && !packet_open_next) && !((throttle || final_offered) && s_axis_tready);
      input_stopped <= input_hold && !s_axis_tready && !beat_valid && !second_pending && !mem_write_valid && !packet_open;
    end
  end

  // Tell the run control one cycle ahead of the loaded bits
  assign window_complete = &loaded_next;

  // Check that the write port never carries two writes in one cycle, once the reset leaf has been high
  // for three edges
  single_write : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $past(reset_n, 3) === 1'b1 |-> !(second_pending && beat_valid && state == PARSE_PAYLOAD))
    else $error("two memory writes in one cycle");

endmodule
