module barv_reset_sync (
  input  wire          clk,
  input  wire          rst_n_async,
  output wire          rst                // asserted at once, released on clk, active high
);

  // asserts at once, releases on the second clock edge
  reg [1:0] stages;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign rst = stages[1];

endmodule
