module prove_start_sync (
  input clk,
  input rst_n,
  input jtag_trst_n,
  input test_mode,
  input start_toggle,
  input [3:0] slice_initializing,
  input [3:0] slice_bist_busy,
  input [3:0] slice_bist_done,
  input [3:0] slice_bist_fail,
  input [1:0][31:0] bank_rdata
);

  wire original_start;
  wire [1:0] original_en;
  wire [1:0] original_ce;
  wire [1:0] original_we;
  wire [1:0][7:0] original_addr;
  wire [1:0] original_data;
  wire [9:0] original_status;
  wire [3:0] original_in_bist;

  slc_quad_bist original (
    .clk(clk),
    .rst_n(rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .start_toggle(start_toggle),
    .bist_start(original_start),
    .slice_initializing(slice_initializing),
    .slice_bist_busy(slice_bist_busy),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .bist_en(original_en),
    .bist_ce(original_ce),
    .bist_we(original_we),
    .bist_addr(original_addr),
    .bist_data(original_data),
    .bank_rdata(bank_rdata),
    .bist_status(original_status),
    .slices_in_bist(original_in_bist)
  );

  wire mutant_start;
  wire [1:0] mutant_en;
  wire [1:0] mutant_ce;
  wire [1:0] mutant_we;
  wire [1:0][7:0] mutant_addr;
  wire [1:0] mutant_data;
  wire [9:0] mutant_status;
  wire [3:0] mutant_in_bist;

  slc_quad_bist mutant (
    .clk(clk),
    .rst_n(rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .start_toggle(start_toggle),
    .bist_start(mutant_start),
    .slice_initializing(slice_initializing),
    .slice_bist_busy(slice_bist_busy),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .bist_en(mutant_en),
    .bist_ce(mutant_ce),
    .bist_we(mutant_we),
    .bist_addr(mutant_addr),
    .bist_data(mutant_data),
    .bank_rdata(bank_rdata),
    .bist_status(mutant_status),
    .slices_in_bist(mutant_in_bist)
  );

  // The mutation is applied after elaboration, so these references see the mutant's flops as
  // their readers do. Stage 2 and start_seen then hold the inverse of the original's, and every
  // other flop holds the same value.
  wire start_path_inverse =
      mutant.u_start_sync.sync_stage2 == !original.u_start_sync.sync_stage2 &&
      mutant.start_seen == !original.start_seen;

  wire start_path_equal =
      mutant.u_tap_reset.sync_stage1 == original.u_tap_reset.sync_stage1 &&
      mutant.u_tap_reset.sync_stage2 == original.u_tap_reset.sync_stage2 &&
      mutant.u_start_sync.sync_stage1 == original.u_start_sync.sync_stage1 &&
      mutant.tap_running == original.tap_running &&
      mutant.start_pulse == original.start_pulse &&
      mutant.status == original.status &&
      mutant.slices_busy == original.slices_busy;

  logic [1:0] engine_equal;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign engine_equal[bank] =
        mutant.g_engine[bank].u_mbist.running == original.g_engine[bank].u_mbist.running &&
        mutant.g_engine[bank].u_mbist.busy_reg == original.g_engine[bank].u_mbist.busy_reg &&
        mutant.g_engine[bank].u_mbist.done_reg == original.g_engine[bank].u_mbist.done_reg &&
        mutant.g_engine[bank].u_mbist.fail_reg == original.g_engine[bank].u_mbist.fail_reg &&
        mutant.g_engine[bank].u_mbist.element == original.g_engine[bank].u_mbist.element &&
        mutant.g_engine[bank].u_mbist.second_op == original.g_engine[bank].u_mbist.second_op &&
        mutant.g_engine[bank].u_mbist.addr == original.g_engine[bank].u_mbist.addr &&
        mutant.g_engine[bank].u_mbist.check_valid == original.g_engine[bank].u_mbist.check_valid &&
        mutant.g_engine[bank].u_mbist.check_last == original.g_engine[bank].u_mbist.check_last &&
        mutant.g_engine[bank].u_mbist.check_ones == original.g_engine[bank].u_mbist.check_ones;
  end

  wire corresponding = start_path_inverse && start_path_equal && &engine_equal;

  wire outputs_equal =
      mutant_start == original_start &&
      mutant_en == original_en &&
      mutant_ce == original_ce &&
      mutant_we == original_we &&
      mutant_addr == original_addr &&
      mutant_data == original_data &&
      mutant_status == original_status &&
      mutant_in_bist == original_in_bist;

  // any corresponding pair of power-up states, then every input sequence
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (corresponding);
    end
    assert (corresponding);
    assert (outputs_equal);
  end

endmodule
