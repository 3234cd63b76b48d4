// Track, bearing, pose and gradient memory paths

module iue_frontend
  import iue_pkg::*;
  import iue_engine_pkg::*;
#(
  parameter int LANES = iue_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  frontend_request_t        request,
  input  logic [LANES-1:0][127:0]  lane_store_word,
  output logic [127:0]             frontend_word,

  input  logic                     stream_write_valid,
  input  logic [2:0]               stream_write_select,
  input  logic [11:0]              stream_write_address,
  input  logic [127:0]             stream_write_data,
  input  logic                     stream_read_valid,
  input  logic [2:0]               stream_read_select,
  input  logic [11:0]              stream_read_address,

  output logic                     track_enable,
  output logic                     track_write,
  output logic [7:0]               track_address,
  output logic [127:0]             track_write_data,
  input  logic [127:0]             track_read_data,

  output logic [3:0]               bearing_enable,
  output logic [3:0]               bearing_write,
  output logic [3:0][7:0]          bearing_address,
  output logic [3:0][63:0]         bearing_write_data,
  input  logic [3:0][63:0]         bearing_read_data,

  output logic                     pose_enable,
  output logic                     pose_write,
  output logic [6:0]               pose_address,
  output logic [63:0]              pose_write_data,
  input  logic [63:0]              pose_read_data,

  output logic                     gradient_enable,
  output logic                     gradient_write,
  output logic [7:0]               gradient_address,
  output logic [31:0]              gradient_write_data,
  input  logic [31:0]              gradient_read_data
);

  // Memories in select order
  localparam int TRACK = 0;
  localparam int BEARING = 1;
  localparam int POSE = 5;
  localparam int GRADIENT = 6;
  localparam int MEMORIES = 7;
  localparam int SELECT_STAGES = 3;

  typedef struct packed {
    logic [MEMORIES-1:0] enable;
    logic                write;
    logic [7:0]          row;
  } port_request_t;

  typedef struct packed {
    port_request_t       port;
    logic [LANES-1:0]    lane;
    logic [1:0]          position;
  } engine_request_t;

  engine_request_t       engine_decoded;
  engine_request_t       engine_issue;
  engine_request_t       engine_request;
  port_request_t         stream_request;
  logic [127:0]          stream_data;
  port_request_t         stream_decoded;

  logic [127:0]          store_word;
  logic [127:0]          store_aligned;
  logic [MEMORIES-1:0]   port_enable;
  logic                  port_write;
  logic [7:0]            port_row;
  logic [127:0]          port_data;
  logic [MEMORIES-1:0]   read_pipe [SELECT_STAGES];

  // Find the memory and row of a request
  function automatic port_request_t decode(input logic valid, input logic write, input logic [2:0] select,
                                           input logic [12:0] address);
    port_request_t decoded;
    decoded = '0;
    decoded.write = valid && write;
    decoded.row = address[7:0];
    case (select)
      SELECT_TRACK: decoded.enable[TRACK] = valid;
      SELECT_BEARING: begin
        decoded.enable[BEARING + int'(address[1:0])] = valid;
        decoded.row = address[9:2];
      end
      SELECT_POSE: decoded.enable[POSE] = valid;
      SELECT_GRADIENT: decoded.enable[GRADIENT] = valid;
      default: decoded.enable = '0;
    endcase
    return decoded;
  endfunction

  // Decode engine requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_decoded <= '0;
      engine_issue <= '0;
      engine_request <= '0;
    end else begin
      engine_decoded.port <= decode(request.valid && request.op != MEM_LOAD_LANES && request.op != MEM_STORE_LANES,
                                    request.op == MEM_STORE_ONE, request.select, request.address);
      for (int lane = 0; lane < LANES; lane++) begin
        engine_decoded.lane[lane] <= request.valid && request.op == MEM_STORE_ONE && int'(request.lane) == lane;
      end
      engine_decoded.position <= request.rf[1:0];
      engine_issue <= engine_decoded;
      engine_request <= engine_issue;
    end
  end

  // Register stream requests
  always_comb begin
    if (stream_write_valid) begin
      stream_decoded = decode(1'b1, 1'b1, stream_write_select, {1'b0, stream_write_address});
    end else begin
      stream_decoded = decode(stream_read_valid, 1'b0, stream_read_select, {1'b0, stream_read_address});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_request <= '0;
    end else begin
      stream_request <= stream_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_write_valid) begin
      stream_data <= stream_write_data;
    end
  end

  // Take the stored word from its lane and align it to the memory
  always_comb begin
    store_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      store_word = store_word | (lane_store_word[lane] & {128{engine_request.lane[lane]}});
    end
  end

  always_comb begin
    store_aligned = store_word;
    if (engine_request.port.enable[GRADIENT]) begin
      store_aligned[31:0] = store_word[32*engine_request.position +: 32];
    end else if (!engine_request.port.enable[TRACK]) begin
      store_aligned[63:0] = store_word[64*engine_request.position[1] +: 64];
    end
  end

  // Drive the memory wrappers
  assign port_enable = engine_request.port.enable | stream_request.enable;
  assign port_write = engine_request.port.write || stream_request.write;
  assign port_row = engine_request.port.enable != '0 ? engine_request.port.row : stream_request.row;
  assign port_data = engine_request.port.enable != '0 ? store_aligned : stream_data;

  assign track_enable = port_enable[TRACK];
  assign track_write = port_write;
  assign track_address = port_row;
  assign track_write_data = port_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bearing_enable[bank] = port_enable[BEARING + bank];
      bearing_write[bank] = port_write;
      bearing_address[bank] = port_row;
      bearing_write_data[bank] = port_data[63:0];
    end
  end

  assign pose_enable = port_enable[POSE];
  assign pose_write = port_write;
  assign pose_address = port_row[6:0];
  assign pose_write_data = port_data[63:0];

  assign gradient_enable = port_enable[GRADIENT];
  assign gradient_write = port_write;
  assign gradient_address = port_row;
  assign gradient_write_data = port_data[31:0];

  // Return read words, narrow ones replicated over the four values
  // The word is not registered here, the lanes and bc register it together with the bank words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SELECT_STAGES; stage++) begin
        read_pipe[stage] <= '0;
      end
    end else begin
      read_pipe[0] <= port_write ? '0 : port_enable;
      for (int stage = 1; stage < SELECT_STAGES; stage++) begin
        read_pipe[stage] <= read_pipe[stage-1];
      end
    end
  end

  always_comb begin
    logic [MEMORIES-1:0] select;
    select = read_pipe[SELECT_STAGES-1];
    frontend_word = track_read_data & {128{select[TRACK]}};
    for (int bank = 0; bank < 4; bank++) begin
      frontend_word = frontend_word | ({2{bearing_read_data[bank]}} & {128{select[BEARING + bank]}});
    end
    frontend_word = frontend_word | ({2{pose_read_data}} & {128{select[POSE]}});
    frontend_word = frontend_word | ({4{gradient_read_data}} & {128{select[GRADIENT]}});
  end

  // Check the ports against the streams
  // A write is pending from the cycle its memory is known, or from the stream port, until it reaches its memory.
  logic port_collision;
  logic engine_read_hit;
  logic stream_read_hit;

  assign port_collision = (engine_request.port.enable & stream_request.enable) != '0;
  assign engine_read_hit = engine_request.port.enable != '0 && !engine_request.port.write
                        && stream_write_valid && stream_decoded.enable == engine_request.port.enable
                        && stream_decoded.row == engine_request.port.row;
  assign stream_read_hit = stream_request.enable != '0 && !stream_request.write
                        && ((engine_decoded.port.write && engine_decoded.port.enable == stream_request.enable
                             && engine_decoded.port.row == stream_request.row)
                         || (engine_issue.port.write && engine_issue.port.enable == stream_request.enable
                             && engine_issue.port.row == stream_request.row)
                         || (engine_request.port.write && engine_request.port.enable == stream_request.enable
                             && engine_request.port.row == stream_request.row));

  // Check once the reset leaf has been high for three edges. Its history is unknown before the first
  // edges, where a random start state can look like a released reset.
  single_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 3) === 1'b1 |-> !port_collision)
    else $error("engine and stream requests at one front-end memory");

  read_while_write_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 3) === 1'b1 |-> !(engine_read_hit || stream_read_hit))
    else $error("front-end memory word read while a write to it is pending");

endmodule
