module slc_quad_arbiter (
  input clk,
  input rst_n,
  input scan_en,

  input [3:0] miss_valid,
  input [3:0][79:0] miss_payload,
  output [3:0] miss_ready,

  output logic send_valid,
  output logic [79:0] send_payload,

  input port_accepted,
  input [1:0] port_slice,
  input [3:0] port_class,

  output logic accepted,
  output logic [3:0] accepted_class
);

  logic [3:0] grant;
  logic [3:0] copied;
  logic [3:0] acknowledge;
  logic [1:0] last_slice;

  // the slices free a writeback entry on miss_ready, so it is raised only after the
  // memory port has accepted the request. the memory port stage holds a copy while the
  // slice keeps its request, which is not offered again until it is acknowledged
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last_slice <= 2'd3;
      copied <= '0;
      send_valid <= 1'b0;
    end else begin
      grant <= |offered ? 4'(1 << grant_slice) : 4'd0;
      last_slice <= |offered ? grant_slice : last_slice;
      copied <= (copied & ~acknowledge) | transfer;
      send_valid <= push;
    end
  end

  // send register
  wire send_clk;

  slc_clock_gate u_send_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_payload <= incoming;
  end

  // The acceptance is registered again here because the wire from the memory port stage
  // to the farthest slice's miss_ready does not fit in one cycle. This register also clears
  // copied, so that a slice is offered again only once its miss_payload has moved on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= '0;
      accepted <= 1'b0;
      accepted_class <= '0;
    end else begin
      acknowledge <= port_accepted ? 4'(1 << port_slice) : 4'd0;
      accepted <= port_accepted;
      accepted_class <= port_class;
    end
  end

  assign miss_ready = acknowledge;

endmodule
