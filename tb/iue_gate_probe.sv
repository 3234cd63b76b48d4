// Clock gate probe

package iue_gate_probe_pkg;
  int unsigned gate_edges[$];
  string gate_names[$];
endpackage

module iue_gate_probe (
  input logic gated_clk
);

  int index;

  initial begin
    index = iue_gate_probe_pkg::gate_edges.size();
    iue_gate_probe_pkg::gate_edges.push_back(0);
    iue_gate_probe_pkg::gate_names.push_back($sformatf("%m"));
  end

  always @(posedge gated_clk)
    iue_gate_probe_pkg::gate_edges[index]++;

endmodule

// Count the edges behind every gate cell, in RTL and in the flat netlist that mutant runs use
bind ICGx1_ASAP7_75t_R iue_gate_probe u_gate_probe (.gated_clk(GCLK));
