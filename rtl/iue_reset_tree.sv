// Reset distribution tree

module iue_reset_tree #(
  parameter int DEPTH = 3,
  parameter int LEAVES = 24
) (
  input  logic              clk,
  input  logic              reset_n_pin,
  output logic [LEAVES-1:0] reset_n_leaf
);

  localparam int FANOUT = 24;

  // Size each level from the leaves upwards
  function automatic int natural_size(input int level);
    int size;
    size = LEAVES;
    for (int step = DEPTH; step > level; step--) begin
      size = (size + FANOUT - 1) / FANOUT;
    end
    return size;
  endfunction

  function automatic int level_size(input int level);
    if (level == 1) begin
      return 1;
    end
    return natural_size(level);
  endfunction

  function automatic int level_offset(input int level);
    int offset;
    offset = 0;
    for (int step = 1; step < level; step++) begin
      offset += level_size(step);
    end
    return offset;
  endfunction

  localparam int TOTAL = level_offset(DEPTH + 1);

  // Refuse a depth that would overload the pin register
  if (DEPTH < 1 || natural_size(1) != 1) begin : g_depth_check
    $error("iue_reset_tree: DEPTH %0d is too small for %0d leaves", DEPTH, LEAVES);
  end

  // The clones are equal by construction and must survive synthesis as separate registers.
  (* keep *) logic [TOTAL-1:0] tree_q;

  // Register the pin, then spread level by level
  always_ff @(posedge clk) begin
    tree_q[0] <= reset_n_pin;
    for (int level = 2; level <= DEPTH; level++) begin
      for (int index = 0; index < level_size(level); index++) begin
        tree_q[level_offset(level) + index] <= tree_q[level_offset(level - 1) + index * level_size(level - 1) / level_size(level)];
      end
    end
  end

  assign reset_n_leaf = tree_q[TOTAL-1 -: LEAVES];

endmodule
