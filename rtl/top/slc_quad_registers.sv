module slc_quad_registers (
  input reg_clk,
  input reg_rst_n,
  input clk,
  input core_rst_n,
  input scan_en,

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

  output [15:0][15:0] way_mask,
  output [15:0][11:0] throttle_rate,
  output [15:0][15:0] throttle_burst,
  output [31:0] epoch_cycles,

  output mask_write,
  output [3:0] mask_write_class,
  output epoch_end_request,
  output byte_count_clear,
  output [3:0] byte_count_class,

  input [19:0] generation,
  input slices_initializing,
  input [3:0] slices_in_bist,

  input [31:0] epoch_count,
  input [15:0][31:6] byte_count,
  input [15:0][16:0] bucket,
  input [47:0] throttle_level,
  input [3:0][15:0] error_count,
  input [3:0][15:0] stale_count,
  input [3:0][15:0] drop_count,
  input [3:0][15:0] parity_count,

  output occupancy_read,
  output [1:0] occupancy_slice,
  output [3:0] occupancy_class,
  input occupancy_valid,
  input [12:0] occupancy_count,

  output snapshot_request,
  output [7:0] snapshot_address,
  input snapshot_valid,
  input [31:0] snapshot_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] BLOCK_ID = 32'h51C0_0001;

  // core reset as the register domain sees it, stretched by one core cycle so
  // that a one-cycle core reset between two reg_clk edges is never missed
  logic core_reset_delayed;

  always_ff @(posedge clk) begin
    core_reset_delayed <= !core_rst_n;
  end

  wire core_in_reset = !core_rst_n || core_reset_delayed;

  // register-domain settings
  logic [15:0][15:0] mask_table;
  logic [15:0][11:0] rate_table;
  logic [15:0][15:0] burst_table;
  logic [31:0] epoch_length;

  // write channel
  logic aw_full;
  logic [11:0] write_address;
  logic w_full;
  logic [31:0] write_data;
  logic write_waiting;
  logic bvalid;
  logic [1:0] bresp;

  // read channel
  logic ar_full;
  logic [11:0] read_address;
  logic read_waiting;
  logic rvalid;
  logic [1:0] rresp;
  logic [31:0] rdata;

  // core channel
  logic request_toggle;
  logic channel_write;
  logic last_grant_write;
  logic response_toggle;
  logic response_seen;
  logic [31:0] response_data;

  // core-domain events
  logic mask_toggle;
  logic [3:0] mask_class;
  logic epoch_toggle;

  wire response_event = response_toggle != response_seen;

  wire write_run = aw_full && w_full && !bvalid && !write_waiting;
  wire read_run = ar_full && !rvalid && !read_waiting;

  // address map
  wire [5:0] write_page = write_address[11:6];
  wire [5:0] read_page = read_address[11:6];
  wire write_aligned = write_address[1:0] == 2'd0;
  wire read_aligned = read_address[1:0] == 2'd0;
  wire write_to_register = write_aligned && (write_address[11:4] == 8'h00 || write_page == 6'h01 || write_page == 6'h02 || write_page == 6'h03);
  wire write_to_core = write_aligned && (write_address[11:2] == 10'h004 || write_page == 6'h04 || write_page == 6'h05 || write_page == 6'h06 || write_address[11:8] == 4'h2 || write_address[11:10] == 2'b10);
  wire write_clears_count = write_aligned && write_page == 6'h04;
  wire read_from_register = read_aligned && (read_address[11:4] == 8'h00 || read_page == 6'h01 || read_page == 6'h02 || read_page == 6'h03);
  wire read_from_core = read_aligned && (read_address[11:2] == 10'h004 || read_page == 6'h04 || read_page == 6'h05 || read_page == 6'h06 || read_address[11:8] == 4'h2 || read_address[11:10] == 2'b10);

  // one core access at a time, alternating when both wait
  wire channel_free = !write_waiting && !read_waiting;
  wire write_wants = write_run && write_clears_count && !core_in_reset;
  wire read_wants = read_run && read_from_core && !core_in_reset;
  wire grant_write = channel_free && write_wants && (!read_wants || !last_grant_write);
  wire grant_read = channel_free && read_wants && !grant_write;

  wire aw_handshake = s_axi_awvalid && s_axi_awready;
  wire w_handshake = s_axi_wvalid && s_axi_wready;
  wire b_handshake = s_axi_bvalid && s_axi_bready;
  wire ar_handshake = s_axi_arvalid && s_axi_arready;
  wire r_handshake = s_axi_rvalid && s_axi_rready;

  wire register_write = write_run && write_to_register;
  wire [3:0] write_index = write_address[5:2];

  // register read data
  logic [31:0] register_value;
  always_comb begin
    register_value = '0;
    case (read_page)
      6'h00: begin
        case (read_address[3:2])
          2'd0: register_value = BLOCK_ID;
          2'd2: register_value = {4'd0, generation, slices_in_bist, 2'd0, slices_initializing, core_in_reset};
          2'd3: register_value = epoch_length;
          default: register_value = '0;
        endcase
      end
      6'h01: register_value = {16'd0, mask_table[read_address[5:2]]};
      6'h02: register_value = {20'd0, rate_table[read_address[5:2]]};
      6'h03: register_value = {16'd0, burst_table[read_address[5:2]]};
      default: register_value = '0;
    endcase
  end

  // read completion
  logic read_done;
  logic [1:0] read_resp;
  logic [31:0] read_value;
  always_comb begin
    read_done = 1'b0;
    read_resp = OKAY;
    read_value = '0;
    if (read_waiting) begin
      if (core_in_reset) begin
        read_done = 1'b1;
        read_resp = SLVERR;
      end else if (response_event && !channel_write) begin
        read_done = 1'b1;
        read_value = response_data;
      end
    end else if (read_run) begin
      if (read_from_register) begin
        read_done = 1'b1;
        read_value = register_value;
      end else if (!read_from_core) begin
        read_done = 1'b1;
        read_resp = DECERR;
      end else if (core_in_reset) begin
        read_done = 1'b1;
        read_resp = SLVERR;
      end
    end
  end

  // write completion
  logic write_done;
  logic [1:0] write_resp;
  always_comb begin
    write_done = 1'b0;
    write_resp = OKAY;
    if (write_waiting) begin
      if (core_in_reset) begin
        write_done = 1'b1;
        write_resp = SLVERR;
      end else if (response_event && channel_write) begin
        write_done = 1'b1;
      end
    end else if (write_run) begin
      if (write_to_register) begin
        write_done = 1'b1;
      end else if (!write_to_core) begin
        write_done = 1'b1;
        write_resp = DECERR;
      end else if (core_in_reset) begin
        write_done = 1'b1;
        write_resp = SLVERR;
      end else if (!write_clears_count) begin
        write_done = 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_waiting <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      ar_full <= 1'b0;
      read_waiting <= 1'b0;
      rvalid <= 1'b0;
      rresp <= OKAY;
      request_toggle <= 1'b0;
      channel_write <= 1'b0;
      last_grant_write <= 1'b0;
      mask_toggle <= 1'b0;
      mask_class <= '0;
      epoch_toggle <= 1'b0;
    end else begin
      if (aw_handshake) begin
        aw_full <= 1'b1;
      end else if (b_handshake) begin
        aw_full <= 1'b0;
      end
      if (w_handshake) begin
        w_full <= 1'b1;
      end else if (b_handshake) begin
        w_full <= 1'b0;
      end
      if (write_done) begin
        bvalid <= 1'b1;
        bresp <= write_resp;
      end else if (b_handshake) begin
        bvalid <= 1'b0;
      end

      if (ar_handshake) begin
        ar_full <= 1'b1;
      end else if (r_handshake) begin
        ar_full <= 1'b0;
      end
      if (read_done) begin
        rvalid <= 1'b1;
        rresp <= read_resp;
      end else if (r_handshake) begin
        rvalid <= 1'b0;
      end

      if (grant_write || grant_read) begin
        request_toggle <= !request_toggle;
        channel_write <= grant_write;
        last_grant_write <= grant_write;
      end
      if (grant_write) begin
        write_waiting <= 1'b1;
      end else if (write_done) begin
        write_waiting <= 1'b0;
      end
      if (grant_read) begin
        read_waiting <= 1'b1;
      end else if (read_done) begin
        read_waiting <= 1'b0;
      end

      if (register_write && write_address[11:2] == 10'h001 && write_data[0]) begin
        epoch_toggle <= !epoch_toggle;
      end
      if (register_write && write_page == 6'h01) begin
        mask_toggle <= !mask_toggle;
        mask_class <= write_index;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    response_seen <= response_toggle;
  end

  // settings
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      mask_table <= {16{16'hFFFF}};
      rate_table <= '0;
      burst_table <= {16{16'h1000}};
    end else if (register_write) begin
      case (write_page)
        6'h01: mask_table[write_index] <= write_data[15:0];
        6'h02: rate_table[write_index] <= write_data[11:0];
        6'h03: burst_table[write_index] <= write_data[15:0];
        default: begin
        end
      endcase
    end
  end

  wire epoch_length_clk;
  wire write_data_clk;
  wire rdata_clk;

  slc_clock_gate u_epoch_length_gate (
    .clk(reg_clk),
    .enable(!reg_rst_n || (register_write && write_address[11:2] == 10'h003)),
    .scan_en(scan_en),
    .gated_clk(epoch_length_clk)
  );

  always_ff @(posedge epoch_length_clk) begin
    if (!reg_rst_n) begin
      epoch_length <= '0;
    end else begin
      epoch_length <= write_data;
    end
  end

  slc_clock_gate u_write_data_gate (
    .clk(reg_clk),
    .enable(w_handshake),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata;
  end

  slc_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

  always_ff @(posedge reg_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr;
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr;
    end
  end

  // no handshake while the register domain is in reset
  assign s_axi_awready = reg_rst_n && !aw_full;
  assign s_axi_wready = reg_rst_n && !w_full;
  assign s_axi_bvalid = reg_rst_n && bvalid;
  assign s_axi_bresp = bresp;
  assign s_axi_arready = reg_rst_n && !ar_full;
  assign s_axi_rvalid = reg_rst_n && rvalid;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;

  assign way_mask = mask_table;
  assign throttle_rate = rate_table;
  assign throttle_burst = burst_table;
  assign epoch_cycles = epoch_length;

  // core side of the bridge
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_WAIT = 2'd2;

  logic [1:0] core_state;
  logic request_taken;
  logic mask_seen;
  logic epoch_seen;
  logic snapshot_wait;

  wire bridge_rst_n = core_rst_n && reg_rst_n;
  wire [11:2] core_address = channel_write ? write_address[11:2] : read_address[11:2];
  wire core_start = request_toggle != request_taken && core_state == CORE_IDLE && bridge_rst_n;
  wire occupancy_address = core_address[11:8] == 4'h2;
  wire snapshot_address_hit = core_address[11:10] == 2'b10;

  // the register domain resets its toggles, so edges are ignored during its reset
  assign mask_write = mask_toggle != mask_seen && reg_rst_n;
  assign mask_write_class = mask_class;
  assign epoch_end_request = epoch_toggle != epoch_seen && reg_rst_n;

  always_ff @(posedge clk) begin
    mask_seen <= mask_toggle;
    epoch_seen <= epoch_toggle;
  end

  logic [16:0] shown_bucket;
  logic [31:0] core_value;
  always_comb begin
    shown_bucket = bucket[core_address[5:2]];
    core_value = '0;
    case (core_address[11:6])
      6'h00: core_value = epoch_count;
      6'h04: core_value = {byte_count[core_address[5:2]], 6'd0};
      6'h05: begin
        // a bucket above the 16-bit signed range reads as 0x7FFF
        core_value[18:16] = throttle_level[3 * core_address[5:2] +: 3];
        core_value[15:0] = !shown_bucket[16] && shown_bucket[15] ? 16'h7FFF : shown_bucket[15:0];
      end
      6'h06: begin
        case (core_address[5:4])
          2'd0: core_value[15:0] = error_count[core_address[3:2]];
          2'd1: core_value[15:0] = stale_count[core_address[3:2]];
          2'd2: core_value[15:0] = drop_count[core_address[3:2]];
          default: core_value[15:0] = parity_count[core_address[3:2]];
        endcase
      end
      default: core_value = '0;
    endcase
  end

  wire core_respond_now = core_state == CORE_ACCESS && (channel_write || (!occupancy_address && !snapshot_address_hit));
  wire core_respond_late = core_state == CORE_WAIT && (snapshot_wait ? snapshot_valid : occupancy_valid);
  wire core_respond = core_respond_now || core_respond_late;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      request_taken <= request_toggle;
    end else if (core_start) begin
      request_taken <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      core_state <= CORE_IDLE;
      response_toggle <= 1'b0;
      snapshot_wait <= 1'b0;
    end else begin
      if (core_respond) begin
        response_toggle <= !response_toggle;
      end
      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (core_respond_now) begin
            core_state <= CORE_IDLE;
          end else begin
            core_state <= CORE_WAIT;
            snapshot_wait <= snapshot_address_hit;
          end
        end
        default: begin
          if (core_respond_late) begin
            core_state <= CORE_IDLE;
            snapshot_wait <= 1'b0;
          end
        end
      endcase
    end
  end

  wire response_clk;

  slc_clock_gate u_response_gate (
    .clk(clk),
    .enable(core_respond),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_respond_late) begin
      response_data <= snapshot_wait ? snapshot_data : {19'd0, occupancy_count};
    end else begin
      response_data <= core_value;
    end
  end

  assign byte_count_clear = core_state == CORE_ACCESS && channel_write;
  assign byte_count_class = core_address[5:2];
  assign occupancy_read = core_state == CORE_ACCESS && !channel_write && occupancy_address;
  assign occupancy_slice = core_address[7:6];
  assign occupancy_class = core_address[5:2];
  assign snapshot_request = snapshot_wait;
  assign snapshot_address = core_address[9:2];

endmodule
