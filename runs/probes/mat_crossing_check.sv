// Ring node command copy check

`timescale 1ps/1ps

module mat_crossing_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         cmd_valid,
  input logic [7:0]   cmd_opcode,
  input logic [7:0]   cmd_table,
  input logic [7:0]   cmd_index,
  input logic [127:0] cmd_data
);

  logic         checking = 0;
  time          last_edge;
  logic         last_valid;
  logic [7:0]   last_opcode;
  logic [7:0]   last_table;
  logic [7:0]   last_index;
  logic [127:0] last_data;

  // Values read at an edge were loaded at the edge before, so an error gives that edge's time.
  always @(posedge core_clk) begin
    if (checking && !(cmd_valid && !last_valid)) begin
      if (cmd_opcode !== last_opcode) $error("%m: cmd_opcode changed at %0t ps without cmd_valid rising", last_edge);
      if (cmd_table !== last_table) $error("%m: cmd_table changed at %0t ps without cmd_valid rising", last_edge);
      if (cmd_index !== last_index) $error("%m: cmd_index changed at %0t ps without cmd_valid rising", last_edge);
      if (cmd_data !== last_data) $error("%m: cmd_data changed at %0t ps without cmd_valid rising", last_edge);
    end

    // Hold this edge
    last_edge <= $time;
    last_valid <= cmd_valid;
    last_opcode <= cmd_opcode;
    last_table <= cmd_table;
    last_index <= cmd_index;
    last_data <= cmd_data;

    // Start after reset seen high
    if (core_rst_n) checking <= 1;
  end

endmodule

// Every ring node
bind mat_ring_node mat_crossing_check crossing_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cmd_valid(cmd_valid),
  .cmd_opcode(cmd_opcode),
  .cmd_table(cmd_table),
  .cmd_index(cmd_index),
  .cmd_data(cmd_data)
);
