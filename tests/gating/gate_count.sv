// Open and closed cycles of every clock gate, bound into the gate wrapper
package gating_gates;

  string            names[$];
  longint unsigned  edges[$];
  longint unsigned  openings[$];

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    openings.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic logic contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Gates whose path contains part: how many, their open cycles, and the
  // fewest open and the fewest closed cycles of any one of them
  function automatic void figures(input string part, output int gates, output longint unsigned total,
                                  output longint unsigned fewest_open, output longint unsigned fewest_closed);
    longint unsigned closed;

    gates         = 0;
    total         = 0;
    fewest_open   = 0;
    fewest_closed = 0;
    foreach (names[index]) begin
      if (contains(names[index], part)) begin
        closed = edges[index] - openings[index];
        if (gates == 0 || openings[index] < fewest_open) fewest_open = openings[index];
        if (gates == 0 || closed < fewest_closed) fewest_closed = closed;
        gates++;
        total += openings[index];
      end
    end
  endfunction

  // One line for each gate that never opened or never closed
  function automatic void list_stuck(string part);
    foreach (names[index]) begin
      if (contains(names[index], part) && (openings[index] == 0 || openings[index] == edges[index])) begin
        $display("GATE %s edges %0d openings %0d", names[index], edges[index], openings[index]);
      end
    end
  endfunction

endpackage

module gating_gate_count (
  input logic clk,
  input logic gated_clk,
  input logic test_enable
);

  int index;

  initial index = gating_gates::add($sformatf("%m"));

  always @(posedge clk) begin
    if (!test_enable) gating_gates::edges[index]++;
  end

  always @(posedge gated_clk) begin
    if (!test_enable) gating_gates::openings[index]++;
  end

endmodule

bind psw_clock_gate gating_gate_count u_count (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .test_enable (test_enable)
);
