module slc_quad (
  input clk,
  input rst_n,
  input reg_clk,
  input reg_rst_n,
  input [4:0] quad_id,

  input req0_valid,
  output req0_ready,
  input [79:0] req0_payload,
  input req1_valid,
  output req1_ready,
  input [79:0] req1_payload,
  input req2_valid,
  output req2_ready,
  input [79:0] req2_payload,
  input req3_valid,
  output req3_ready,
  input [79:0] req3_payload,

  output cmd0_valid,
  output [23:0] cmd0_payload,
  output cmd1_valid,
  output [23:0] cmd1_payload,
  output cmd2_valid,
  output [23:0] cmd2_payload,
  output cmd3_valid,
  output [23:0] cmd3_payload,

  output mem_valid,
  input mem_ready,
  output [79:0] mem_payload,

  output [47:0] throttle_level,

  input s_axi_awvalid,
  output s_axi_awready,
  input [11:0] s_axi_awaddr,
  input s_axi_wvalid,
  output s_axi_wready,
  input [31:0] s_axi_wdata,
  output s_axi_bvalid,
  input s_axi_bready,
  output [1:0] s_axi_bresp,
  input s_axi_arvalid,
  output s_axi_arready,
  input [11:0] s_axi_araddr,
  output s_axi_rvalid,
  input s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0] s_axi_rresp,

  input jtag_tck,
  input jtag_tms,
  input jtag_tdi,
  input jtag_trst_n,
  output jtag_tdo,

  input scan_en,
  input test_mode,
  input [39:0] scan_in,
  output [39:0] scan_out
);

  // resets, each synchronized to its own clock
  wire core_rst_n;
  wire register_rst_n;
  wire tap_rst_n;

  slc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  slc_reset_sync u_register_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // IEEE 1149.1 resets the TAP as soon as TRST is low, so this reset asserts without jtag_tck
  slc_quad_async_reset_sync u_tap_reset (
    .clk(jtag_tck),
    .rst_n_in(jtag_trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // Reset generation, ID bits 31:12 of every memory READ. It advances by one when the core reset
  // asserts and no reset clears it, so a READ sent after any reset carries another generation
  // than every READ sent before it, until 2^20 core resets have passed. Its power-up value is
  // arbitrary.
  logic [19:0] generation;
  logic core_rst_previous;

  always_ff @(posedge clk) begin
    core_rst_previous <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (core_rst_previous && !core_rst_n) begin
      generation <= generation + 20'd1;
    end
  end

  // slice connections
  wire [3:0] req_valid = {req3_valid, req2_valid, req1_valid, req0_valid} & {4{core_rst_n}};
  wire [3:0][79:0] req_payload = {req3_payload, req2_payload, req1_payload, req0_payload};
  wire [3:0] req_ready;
  wire [3:0] cmd_valid;
  wire [3:0][23:0] cmd_payload;
  wire [3:0] miss_valid;
  wire [3:0][79:0] miss_payload;
  wire [3:0] miss_ready;
  wire [3:0] sd_valid;
  wire [3:0][3:0] sd_class;
  wire [3:0][3:0] sd_position;
  wire cfg_mask_valid;
  wire [3:0] cfg_mask_class;
  wire [15:0] cfg_mask_ways;
  wire [3:0] cfg_occupancy_read;
  wire [3:0] cfg_occupancy_class;
  wire [3:0] cfg_occupancy_valid;
  wire [3:0][12:0] cfg_occupancy_count;
  wire [3:0] cfg_error;
  wire [3:0] cfg_stale;
  wire [3:0] cfg_parity;
  wire [3:0] cfg_initializing;
  wire bist_start;
  wire [3:0] bist_busy;
  wire [3:0] bist_done;
  wire [3:0] bist_fail;

  slc_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_id({quad_id, 2'd0}),
    .cfg_generation(generation),
    .req_valid(req_valid[0]),
    .req_payload(req_payload[0]),
    .req_ready(req_ready[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_payload(cmd_payload[0]),
    .miss_valid(miss_valid[0]),
    .miss_payload(miss_payload[0]),
    .miss_ready(miss_ready[0]),
    .sd_valid(sd_valid[0]),
    .sd_class(sd_class[0]),
    .sd_position(sd_position[0]),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .cfg_occupancy_read(cfg_occupancy_read[0]),
    .cfg_occupancy_class(cfg_occupancy_class),
    .cfg_occupancy_valid(cfg_occupancy_valid[0]),
    .cfg_occupancy_count(cfg_occupancy_count[0]),
    .cfg_error(cfg_error[0]),
    .cfg_stale(cfg_stale[0]),
    .cfg_parity(cfg_parity[0]),
    .cfg_initializing(cfg_initializing[0]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  slc_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_id({quad_id, 2'd1}),
    .cfg_generation(generation),
    .req_valid(req_valid[1]),
    .req_payload(req_payload[1]),
    .req_ready(req_ready[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_payload(cmd_payload[1]),
    .miss_valid(miss_valid[1]),
    .miss_payload(miss_payload[1]),
    .miss_ready(miss_ready[1]),
    .sd_valid(sd_valid[1]),
    .sd_class(sd_class[1]),
    .sd_position(sd_position[1]),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .cfg_occupancy_read(cfg_occupancy_read[1]),
    .cfg_occupancy_class(cfg_occupancy_class),
    .cfg_occupancy_valid(cfg_occupancy_valid[1]),
    .cfg_occupancy_count(cfg_occupancy_count[1]),
    .cfg_error(cfg_error[1]),
    .cfg_stale(cfg_stale[1]),
    .cfg_parity(cfg_parity[1]),
    .cfg_initializing(cfg_initializing[1]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  slc_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_id({quad_id, 2'd2}),
    .cfg_generation(generation),
    .req_valid(req_valid[2]),
    .req_payload(req_payload[2]),
    .req_ready(req_ready[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_payload(cmd_payload[2]),
    .miss_valid(miss_valid[2]),
    .miss_payload(miss_payload[2]),
    .miss_ready(miss_ready[2]),
    .sd_valid(sd_valid[2]),
    .sd_class(sd_class[2]),
    .sd_position(sd_position[2]),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .cfg_occupancy_read(cfg_occupancy_read[2]),
    .cfg_occupancy_class(cfg_occupancy_class),
    .cfg_occupancy_valid(cfg_occupancy_valid[2]),
    .cfg_occupancy_count(cfg_occupancy_count[2]),
    .cfg_error(cfg_error[2]),
    .cfg_stale(cfg_stale[2]),
    .cfg_parity(cfg_parity[2]),
    .cfg_initializing(cfg_initializing[2]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  slc_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_id({quad_id, 2'd3}),
    .cfg_generation(generation),
    .req_valid(req_valid[3]),
    .req_payload(req_payload[3]),
    .req_ready(req_ready[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_payload(cmd_payload[3]),
    .miss_valid(miss_valid[3]),
    .miss_payload(miss_payload[3]),
    .miss_ready(miss_ready[3]),
    .sd_valid(sd_valid[3]),
    .sd_class(sd_class[3]),
    .sd_position(sd_position[3]),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .cfg_occupancy_read(cfg_occupancy_read[3]),
    .cfg_occupancy_class(cfg_occupancy_class),
    .cfg_occupancy_valid(cfg_occupancy_valid[3]),
    .cfg_occupancy_count(cfg_occupancy_count[3]),
    .cfg_error(cfg_error[3]),
    .cfg_stale(cfg_stale[3]),
    .cfg_parity(cfg_parity[3]),
    .cfg_initializing(cfg_initializing[3]),
    .bist_start(bist_start),
    .bist_busy(bist_busy[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // the slices clear their registered ready and valid one edge after the
  // synchronized reset falls, so the ports and request valids are masked with it
  assign req0_ready = req_ready[0] & core_rst_n;
  assign req1_ready = req_ready[1] & core_rst_n;
  assign req2_ready = req_ready[2] & core_rst_n;
  assign req3_ready = req_ready[3] & core_rst_n;
  assign cmd0_valid = cmd_valid[0] & core_rst_n;
  assign cmd0_payload = cmd_payload[0];
  assign cmd1_valid = cmd_valid[1] & core_rst_n;
  assign cmd1_payload = cmd_payload[1];
  assign cmd2_valid = cmd_valid[2] & core_rst_n;
  assign cmd2_payload = cmd_payload[2];
  assign cmd3_valid = cmd_valid[3] & core_rst_n;
  assign cmd3_payload = cmd_payload[3];

  // chains 32 to 39 are stitched at scan insertion
  assign scan_out[39:32] = '0;

  // register file and its bridge to the core domain
  wire [15:0][15:0] way_mask;
  wire [15:0][11:0] throttle_rate;
  wire [15:0][15:0] throttle_burst;
  wire [31:0] epoch_cycles;
  wire mask_write;
  wire [3:0] mask_write_class;
  wire epoch_end_request;
  wire byte_count_clear;
  wire [3:0] byte_count_class;
  wire slices_initializing;
  wire [3:0] slices_in_bist;
  wire [31:0] epoch_count;
  wire [15:0][31:6] byte_count;
  wire [15:0][16:0] bucket;
  wire [3:0][15:0] error_count;
  wire [3:0][15:0] stale_count;
  wire [3:0][15:0] drop_count;
  wire [3:0][15:0] parity_count;
  wire occupancy_read;
  wire [1:0] occupancy_slice;
  wire [3:0] occupancy_class;
  wire occupancy_valid;
  wire [12:0] occupancy_count;
  wire snapshot_request;
  wire [7:0] snapshot_address;
  wire snapshot_valid;
  wire [31:0] snapshot_data;

  slc_quad_registers u_registers (
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .way_mask(way_mask),
    .throttle_rate(throttle_rate),
    .throttle_burst(throttle_burst),
    .epoch_cycles(epoch_cycles),
    .mask_write(mask_write),
    .mask_write_class(mask_write_class),
    .epoch_end_request(epoch_end_request),
    .byte_count_clear(byte_count_clear),
    .byte_count_class(byte_count_class),
    .generation(generation),
    .slices_initializing(slices_initializing),
    .slices_in_bist(slices_in_bist),
    .epoch_count(epoch_count),
    .byte_count(byte_count),
    .bucket(bucket),
    .throttle_level(throttle_level),
    .error_count(error_count),
    .stale_count(stale_count),
    .drop_count(drop_count),
    .parity_count(parity_count),
    .occupancy_read(occupancy_read),
    .occupancy_slice(occupancy_slice),
    .occupancy_class(occupancy_class),
    .occupancy_valid(occupancy_valid),
    .occupancy_count(occupancy_count),
    .snapshot_request(snapshot_request),
    .snapshot_address(snapshot_address),
    .snapshot_valid(snapshot_valid),
    .snapshot_data(snapshot_data)
  );

  // way masks, occupancy and slice event counts
  slc_quad_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_rst_n(register_rst_n),
    .way_mask(way_mask),
    .mask_write(mask_write),
    .mask_write_class(mask_write_class),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .occupancy_read(occupancy_read),
    .occupancy_slice(occupancy_slice),
    .occupancy_class(occupancy_class),
    .occupancy_valid(occupancy_valid),
    .occupancy_count(occupancy_count),
    .cfg_occupancy_read(cfg_occupancy_read),
    .cfg_occupancy_class(cfg_occupancy_class),
    .cfg_occupancy_valid(cfg_occupancy_valid),
    .cfg_occupancy_count(cfg_occupancy_count),
    .cfg_error(cfg_error),
    .cfg_stale(cfg_stale),
    .cfg_parity(cfg_parity),
    .cfg_initializing(cfg_initializing),
    .error_count(error_count),
    .stale_count(stale_count),
    .parity_count(parity_count),
    .slices_initializing(slices_initializing)
  );

  // memory port
  wire send_valid;
  wire [79:0] send_payload;
  wire port_accepted;
  wire [1:0] port_slice;
  wire [3:0] port_class;
  wire memory_accepted;
  wire [3:0] memory_accepted_class;

  slc_quad_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_payload(miss_payload),
    .miss_ready(miss_ready),
    .send_valid(send_valid),
    .send_payload(send_payload),
    .port_accepted(port_accepted),
    .port_slice(port_slice),
    .port_class(port_class),
    .accepted(memory_accepted),
    .accepted_class(memory_accepted_class)
  );

  slc_quad_memory_port u_memory_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .send_valid(send_valid),
    .send_payload(send_payload),
    .mem_valid(mem_valid),
    .mem_payload(mem_payload),
    .mem_ready(mem_ready),
    .accepted(port_accepted),
    .accepted_slice(port_slice),
    .accepted_class(port_class)
  );

  slc_quad_bandwidth u_bandwidth (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .counted(memory_accepted),
    .counted_class(memory_accepted_class),
    .throttle_rate(throttle_rate),
    .throttle_burst(throttle_burst),
    .byte_count_clear(byte_count_clear),
    .byte_count_class(byte_count_class),
    .byte_count(byte_count),
    .bucket(bucket),
    .throttle_level(throttle_level)
  );

  // stack-distance counters
  wire [1:0] counter_bist_en;
  wire [1:0] counter_bist_ce;
  wire [1:0] counter_bist_we;
  wire [1:0][7:0] counter_bist_addr;
  wire [1:0] counter_bist_data;
  wire [1:0][31:0] counter_rdata;

  slc_quad_stack_distance u_stack_distance (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sd_valid(sd_valid),
    .sd_class(sd_class),
    .sd_position(sd_position),
    .epoch_cycles(epoch_cycles),
    .epoch_end_request(epoch_end_request),
    .epoch_count(epoch_count),
    .drop_count(drop_count),
    .snapshot_request(snapshot_request),
    .snapshot_address(snapshot_address),
    .snapshot_valid(snapshot_valid),
    .snapshot_data(snapshot_data),
    .bist_en(counter_bist_en),
    .bist_ce(counter_bist_ce),
    .bist_we(counter_bist_we),
    .bist_addr(counter_bist_addr),
    .bist_data(counter_bist_data),
    .bank_rdata(counter_rdata)
  );

  // test access and memory BIST
  wire start_toggle;
  wire [9:0] bist_status;

  slc_quad_tap u_tap (
    .jtag_tck(jtag_tck),
    .rst_n(tap_rst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .bist_status(bist_status),
    .start_toggle(start_toggle)
  );

  slc_quad_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .start_toggle(start_toggle),
    .bist_start(bist_start),
    .slice_initializing(cfg_initializing),
    .slice_bist_busy(bist_busy),
    .slice_bist_done(bist_done),
    .slice_bist_fail(bist_fail),
    .bist_en(counter_bist_en),
    .bist_ce(counter_bist_ce),
    .bist_we(counter_bist_we),
    .bist_addr(counter_bist_addr),
    .bist_data(counter_bist_data),
    .bank_rdata(counter_rdata),
    .bist_status(bist_status),
    .slices_in_bist(slices_in_bist)
  );

endmodule
