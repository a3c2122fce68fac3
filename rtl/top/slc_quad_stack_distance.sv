module slc_quad_stack_distance (
  input clk,
  input rst_n,
  input scan_en,

  input [3:0] sd_valid,
  input [3:0][3:0] sd_class,
  input [3:0][3:0] sd_position,

  input [31:0] epoch_cycles,
  input epoch_end_request,
  output [31:0] epoch_count,
  output [3:0][15:0] drop_count,

  input snapshot_request,
  input [7:0] snapshot_address,
  output snapshot_valid,
  output [31:0] snapshot_data,

  input [1:0] bist_en,
  input [1:0] bist_ce,
  input [1:0] bist_we,
  input [1:0][7:0] bist_addr,
  input [1:0] bist_data,
  output [1:0][31:0] bank_rdata
);

  // incoming events
  logic [3:0] event_valid;
  logic [3:0][7:0] event_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= sd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      event_address[slice] <= {sd_class[slice], sd_position[slice]};
    end
  end

  logic [3:0][7:0] queue;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic clearing;
  logic halving;
  logic halve_write;
  logic [7:0] sweep_address;
  logic [7:0] halve_address;
  logic live_bank;
  logic swap_pending;
  logic read_pending;
  logic [7:0] read_address;
  logic write_pending;
  logic [7:0] write_address;
  logic [31:0] write_base;
  logic snapshot_in_flight;
  logic snapshot_bank;

  // the counter banks run March tests while bist_en is high
  wire hold = |bist_en;
  wire sweeping = clearing || halving || halve_write;

  // queue entry in slice order
  wire [2:0] queue_count = write_pointer - read_pointer;
  wire [2:0] queue_free = 3'd4 - queue_count;

  logic [3:0][2:0] rank;
  logic [3:0] taken;
  logic [2:0] taken_count;
  always_comb begin
    taken_count = '0;
    for (int slice = 0; slice < 4; slice++) begin
      rank[slice] = taken_count;
      taken[slice] = event_valid[slice] && !sweeping && taken_count < queue_free;
      taken_count = taken_count + 3'(taken[slice]);
    end
  end

  wire [3:0] dropped = event_valid & ~taken;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (taken[slice]) begin
        queue[2'(write_pointer + rank[slice])] <= event_address[slice];
      end
    end
  end

  // epoch timer
  logic [31:0] epoch_elapsed;
  logic timer_on_previous;
  wire timer_on = epoch_cycles != '0;
  wire timer_end = timer_on && epoch_elapsed >= epoch_cycles;
  wire epoch_end = timer_end || epoch_end_request;
  wire timer_clk;

  slc_clock_gate u_timer_gate (
    .clk(clk),
    .enable(!rst_n || timer_on || timer_on_previous),
    .scan_en(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n || !timer_on || epoch_end) begin
      epoch_elapsed <= 32'd1;
    end else begin
      epoch_elapsed <= epoch_elapsed + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_on_previous <= 1'b0;
    end else begin
      timer_on_previous <= timer_on;
    end
  end

  // counter data
  wire [1:0][31:0] rdata;
  wire [31:0] live_rdata = live_bank ? rdata[1] : rdata[0];
  wire [31:1] closed_upper = live_bank ? rdata[0][31:1] : rdata[1][31:1];

  // saturating increment, with the written value forwarded to a read that
  // passed the write of the same counter
  wire [31:0] incremented = &write_base ? write_base : write_base + 32'd1;
  wire forward = write_pending && write_address == read_address;
  wire [31:0] captured = forward ? incremented : live_rdata;

  // service, swap and sweeps
  // an event is read, its data registered, and the count written two cycles
  // after the read, so a read may not start in the cycle of a write
  wire update_start = queue_count != '0 && !sweeping && !swap_pending && !write_pending && !hold;
  wire swap_start = swap_pending && !sweeping && !read_pending && !write_pending && !hold;
  wire clear_step = clearing && !hold;
  wire halve_step = halving && !hold;
  wire snapshot_issue = snapshot_request && !snapshot_in_flight && !sweeping && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      clearing <= 1'b1;
      halving <= 1'b0;
      halve_write <= 1'b0;
      sweep_address <= '0;
      live_bank <= 1'b0;
      swap_pending <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      snapshot_in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + taken_count;
      if (update_start) begin
        read_pointer <= read_pointer + 3'd1;
      end
      read_pending <= update_start;
      write_pending <= read_pending;

      // An epoch end is held until the counters are free of a halving or the clearing; an end
      // that arrives while another is held is merged with it.
      if (swap_start) begin
        swap_pending <= epoch_end;
      end else if (epoch_end) begin
        swap_pending <= 1'b1;
      end

      if (swap_start) begin
        live_bank <= !live_bank;
        halving <= 1'b1;
      end else if (halve_step && sweep_address == 8'hFF) begin
        halving <= 1'b0;
      end
      halve_write <= halve_step;

      if (clear_step && sweep_address == 8'hFF) begin
        clearing <= 1'b0;
      end

      if (clear_step || halve_step) begin
        sweep_address <= sweep_address + 8'd1;
      end

      snapshot_in_flight <= snapshot_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      read_address <= queue[read_pointer[1:0]];
    end
    if (read_pending) begin
      write_address <= read_address;
      write_base <= captured;
    end
    if (halve_step) begin
      halve_address <= sweep_address;
    end
    if (snapshot_issue) begin
      snapshot_bank <= !live_bank;
    end
  end

  // epochs closed since the reset
  logic [31:0] epochs;
  wire epoch_clk;

  slc_clock_gate u_epoch_gate (
    .clk(clk),
    .enable(!rst_n || swap_start),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epochs <= '0;
    end else begin
      epochs <= epochs + 32'd1;
    end
  end

  // counter banks
  wire [31:0] live_wdata = halve_write ? {1'b0, closed_upper} : incremented;

  wire [7:0] live_addr = halve_write ? halve_address : write_pending ? write_address : queue[read_pointer[1:0]];
  wire [7:0] snapshot_addr = halving ? sweep_address : snapshot_address;

  wire [1:0] bank_ce;
  wire [1:0] bank_we;
  wire [1:0][7:0] bank_addr;
  wire [1:0][31:0] bank_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    wire is_live = live_bank == 1'(bank);

    assign bank_ce[bank] = clear_step || (is_live ? update_start || write_pending || halve_write : halve_step || snapshot_issue);
    assign bank_we[bank] = clear_step || (is_live && (write_pending || halve_write));
    assign bank_addr[bank] = clearing ? sweep_address : is_live ? live_addr : snapshot_addr;
    assign bank_wdata[bank] = clearing ? 32'd0 : live_wdata;

    slc_sram_256x32 u_counters (
      .clk(clk),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(rdata[bank]),
      .bist_en(bist_en[bank]),
      .bist_ce(bist_ce[bank]),
      .bist_we(bist_we[bank]),
      .bist_addr(bist_addr[bank]),
      .bist_data(bist_data[bank])
    );
  end

  // dropped events per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_drop
    slc_quad_event_counter u_drop_counter (
      .clk(clk),
      .rst_n(rst_n),
      .event_pulse(dropped[slice]),
      .count(drop_count[slice])
    );
  end

  assign epoch_count = epochs;
  assign snapshot_valid = snapshot_in_flight;
  assign snapshot_data = snapshot_bank ? rdata[1] : rdata[0];
  assign bank_rdata = rdata;

endmodule
