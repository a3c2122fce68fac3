module slc_quad_async_reset_sync (
  input clk,
  input rst_n_in,
  input test_mode,
  output rst_n_out
);

  reg sync_stage1;
  reg sync_stage2;

  // asserted at once, released on the second rising edge
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
