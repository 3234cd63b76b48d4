// Reset tree testbench

`timescale 1ps/1ps

module tb_reset_tree;

  logic clk = 1'b0;
  logic reset_n_pin = 1'b0;
  logic [15:0] pin_history = '0;
  int errors = 0;

  logic [3:0]   leaf_3_4;
  logic [99:0]  leaf_3_100;
  logic [575:0] leaf_3_576;
  logic [23:0]  leaf_2_24;
  logic [0:0]   leaf_2_1;
  logic [0:0]   leaf_1_1;

  always #500 clk = !clk;

  iue_reset_tree #(.DEPTH(3), .LEAVES(4)) u_tree_3_4 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_3_4));
  iue_reset_tree #(.DEPTH(3), .LEAVES(100)) u_tree_3_100 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_3_100));
  iue_reset_tree #(.DEPTH(3), .LEAVES(576)) u_tree_3_576 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_3_576));
  iue_reset_tree #(.DEPTH(2), .LEAVES(24)) u_tree_2_24 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_2_24));
  iue_reset_tree #(.DEPTH(2), .LEAVES(1)) u_tree_2_1 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_2_1));
  iue_reset_tree #(.DEPTH(1), .LEAVES(1)) u_tree_1_1 (.clk(clk), .reset_n_pin(reset_n_pin), .reset_n_leaf(leaf_1_1));

  // Compare every leaf with the pin value sampled DEPTH edges earlier
  task automatic compare(input string name, input int depth, input logic [575:0] leaves, input int count);
    for (int leaf = 0; leaf < count; leaf++) begin
      if (leaves[leaf] !== pin_history[depth - 1]) begin
        errors++;
        $display("[%0t] ERROR tree %s leaf %0d is %b, expected %b", $time, name, leaf, leaves[leaf], pin_history[depth - 1]);
        return;
      end
    end
  endtask

  initial begin
    $display("[%0t] running reset_tree", $time);
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      #1;
      pin_history = {pin_history[14:0], reset_n_pin};
      if (cycle > 8) begin
        compare("3x4", 3, 576'(leaf_3_4), 4);
        compare("3x100", 3, 576'(leaf_3_100), 100);
        compare("3x576", 3, leaf_3_576, 576);
        compare("2x24", 2, 576'(leaf_2_24), 24);
        compare("2x1", 2, 576'(leaf_2_1), 1);
        compare("1x1", 1, 576'(leaf_1_1), 1);
      end
      reset_n_pin = $urandom_range(3) != 0;
    end
    if (errors == 0) begin
      $display("TEST reset_tree PASS");
    end else begin
      $display("TEST reset_tree FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
