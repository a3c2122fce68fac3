module slc_quad_arbiter (
  input clk,
  input rst_n,
  input scan_en,

  input [3:0] miss_valid,
  input [3:0][79:0] miss_payload,
  output [3:0] miss_ready,

  output mem_valid,
  output [79:0] mem_payload,
  input mem_ready,

  output logic accepted,
  output logic [3:0] accepted_class
);

  logic [3:0] grant;
  logic [3:0] copied;
  logic [3:0] acknowledge;
  logic [1:0] last_slice;
  logic [1:0] count;
  logic head_valid;
  logic [79:0] head;
  logic [79:0] spare;

  // the slices free a writeback entry on miss_ready, so it is raised only in
  // the cycle after the memory port accepts the request. the queue holds a copy
  // while the slice keeps its request, which is not offered again until then
  wire [3:0] transfer = grant & miss_valid;
  wire push = |transfer;
  wire [3:0] offered = miss_valid & ~transfer & (~copied | acknowledge);

  logic [79:0] incoming;
  always_comb begin
    incoming = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        incoming = incoming | miss_payload[slice];
      end
    end
  end

  // mem_ready comes from the east edge late in the cycle, so every next state is formed
  // for both of its values and selected by it last. the idle set is for mem_ready low
  wire pop_ready = mem_valid;

  logic [1:0] count_idle;
  logic [1:0] count_ready;
  always_comb begin
    count_idle = push ? count + 2'd1 : count;
    count_ready = count;
    if (push && !pop_ready) begin
      count_ready = count + 2'd1;
    end else if (pop_ready && !push) begin
      count_ready = count - 2'd1;
    end
  end

  // round robin from the slice after the last grant
  logic [1:0] grant_slice;
  logic [1:0] candidate;
  always_comb begin
    grant_slice = last_slice;
    for (int step = 3; step >= 0; step--) begin
      candidate = last_slice + 2'd1 + 2'(step);
      if (offered[candidate]) begin
        grant_slice = candidate;
      end
    end
  end

  wire [3:0] grant_slice_mask = 4'(1 << grant_slice);
  wire grant_idle = count_idle != 2'd2 && |offered;
  wire grant_ready = count_ready != 2'd2 && |offered;

  // count, grant, last_slice, head_valid, acknowledge and accepted after this cycle
  wire [13:0] state_idle = {
    count_idle,
    grant_idle ? grant_slice_mask : 4'd0,
    grant_idle ? grant_slice : last_slice,
    count_idle != 2'd0,
    4'd0,
    1'b0
  };
  wire [13:0] state_ready = {
    count_ready,
    grant_ready ? grant_slice_mask : 4'd0,
    grant_ready ? grant_slice : last_slice,
    count_ready != 2'd0,
    pop_ready ? 4'(1 << head[6:5]) : 4'd0,
    pop_ready
  };
  wire [13:0] state_next;

  slc_quad_late_select #(.WIDTH(14)) u_state_select (
    .select(mem_ready),
    .low(state_idle),
    .high(state_ready),
    .value(state_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      grant <= '0;
      last_slice <= 2'd3;
      head_valid <= 1'b0;
      acknowledge <= '0;
      accepted <= 1'b0;
      copied <= '0;
      accepted_class <= '0;
    end else begin
      {count, grant, last_slice, head_valid, acknowledge, accepted} <= state_next;
      copied <= (copied & ~acknowledge) | transfer;
      accepted_class <= head[75:72];
    end
  end

  // two-entry queue, head drives the port. the clock gates open for either value of
  // mem_ready, which then selects between the new value and the held one
  wire head_load_idle = count == 2'd0 && push;
  wire head_load_ready = pop_ready ? (count == 2'd2 || push) : head_load_idle;
  wire spare_load_idle = push && count == 2'd1;
  wire spare_load_ready = push && (pop_ready ? count == 2'd2 : count == 2'd1);
  wire [79:0] head_new = count == 2'd2 ? spare : incoming;
  wire [79:0] head_next;
  wire [79:0] spare_next;

  slc_quad_late_select #(.WIDTH(80)) u_head_select (
    .select(mem_ready),
    .low(head_load_idle ? head_new : head),
    .high(head_load_ready ? head_new : head),
    .value(head_next)
  );

  slc_quad_late_select #(.WIDTH(80)) u_spare_select (
    .select(mem_ready),
    .low(spare_load_idle ? incoming : spare),
    .high(spare_load_ready ? incoming : spare),
    .value(spare_next)
  );

  wire head_clk;
  wire spare_clk;

  slc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load_idle | head_load_ready),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  slc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load_idle | spare_load_ready),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge spare_clk) begin
    spare <= spare_next;
  end

  // valid falls with the reset, ahead of the first reset edge
  assign mem_valid = head_valid & rst_n;
  assign mem_payload = head;
  assign miss_ready = acknowledge;

endmodule
