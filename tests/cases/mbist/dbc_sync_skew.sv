`timescale 1ns/1ps

// Simulation model of dbc_sync whose new input value reaches q two or three destination edges later, at random.
module dbc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        meta;
  logic        held = 1'b0;
  logic [31:0] state;

  // seed of its own for each instance
  initial begin
    integer        seed;
    logic [1023:0] path;
    if (!$value$plusargs("sync_seed=%d", seed)) seed = 1;
    $sformat(path, "%m");
    state = seed;
    for (int i = 0; i < 32; i++) state = state * 31 + path[32 * i +: 32];
    if (state == 32'd0) state = 32'd1;
  end

  // xorshift32, so that the sequence is the same in every simulator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // A changed input is taken one edge late on a coin toss, never twice in a row.
  always @(posedge clk) begin
    if (d !== meta) state = next_state(state);
    if (d !== meta && !held && state[31]) begin
      held <= 1'b1;
    end else begin
      meta <= d;
      held <= 1'b0;
    end
    q <= meta;
  end

endmodule
