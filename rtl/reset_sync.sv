module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic clear_n_out
);

  logic [1:0] stage;
  logic [1:0] clear_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // synchronous copy for the registers that the other domain reads, in plain
  // flops so that its assertion also lands on an edge of clk
  always_ff @(posedge clk) begin
    clear_stage <= {clear_stage[0], rst_n_in};
  end

  // the port drives the reset directly in test mode so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stage[1];
  assign clear_n_out = test_mode ? rst_n_in : clear_stage[1];

endmodule
