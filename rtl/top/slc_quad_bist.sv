module slc_quad_bist (
  input clk,
  input rst_n,

  input jtag_trst_n,
  input test_mode,
  input start_toggle,
  output bist_start,

  input [3:0] slice_initializing,
  input [3:0] slice_bist_busy,
  input [3:0] slice_bist_done,
  input [3:0] slice_bist_fail,

  output [1:0] bist_en,
  output [1:0] bist_ce,
  output [1:0] bist_we,
  output [1:0][7:0] bist_addr,
  output [1:0] bist_data,
  input [1:0][31:0] bank_rdata,

  output [9:0] bist_status,
  output [3:0] slices_in_bist
);

  // Start from the TAP. The TAP reset clears the toggle at once, and it reaches clk through a
  // synchronizer of its own that also asserts at once, so the start is closed before the cleared
  // toggle has passed the start synchronizer. Toggle edges count again two cycles after the
  // release has crossed.
  wire tap_released;

  slc_quad_async_reset_sync u_tap_reset (
    .clk(clk),
    .rst_n_in(jtag_trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_released)
  );

  wire start_synced;

  slc_sync #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .d(start_toggle),
    .q(start_synced)
  );

  logic start_seen;
  logic [1:0] tap_running;
  logic start_pulse;

  wire start_allowed = tap_released && &tap_running;

  // a start that arrives while the slices clear their SRAMs is held until the
  // clear ends. after power-up the core reset can end before the TAP reset has
  // crossed, and the hold keeps the unknown TAP state out of the slices
  wire initializing = |slice_initializing;

  always_ff @(posedge clk) begin
    if (!rst_n || !initializing || !start_allowed) begin
      start_seen <= start_synced;
    end
    tap_running <= {tap_running[0], tap_released};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= !initializing && start_allowed && start_synced != start_seen;
    end
  end

  // engines of the two counter banks
  wire [1:0] engine_busy;
  wire [1:0] engine_done;
  wire [1:0] engine_fail;

  for (genvar bank = 0; bank < 2; bank++) begin : g_engine
    slc_mbist #(.DEPTH(256), .WIDTH(32), .ADDR_BITS(8)) u_mbist (
      .clk(clk),
      .rst_n(rst_n),
      .start(start_pulse),
      .busy(engine_busy[bank]),
      .done(engine_done[bank]),
      .fail(engine_fail[bank]),
      .mem_ce(bist_ce[bank]),
      .mem_we(bist_we[bank]),
      .mem_addr(bist_addr[bank]),
      .mem_data(bist_data[bank]),
      .mem_rdata(bank_rdata[bank])
    );
  end

  // held results for the TAP and STATUS
  logic [9:0] status;
  logic [3:0] slices_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      slices_busy <= '0;
    end else begin
      status <= {|engine_fail, slice_bist_fail, &engine_done, slice_bist_done};
      slices_busy <= slice_bist_busy;
    end
  end

  assign bist_start = start_pulse;
  assign bist_en = engine_busy;
  assign bist_status = status;
  assign slices_in_bist = slices_busy;

endmodule
