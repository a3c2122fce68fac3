module slc_quad_memory_port (
  input clk,
  input rst_n,
  input scan_en,

  input send_valid,
  input [79:0] send_payload,

  output mem_valid,
  output [79:0] mem_payload,
  input mem_ready,

  output logic accepted,
  output logic [1:0] accepted_slice,
  output logic [3:0] accepted_class
);

  logic head_valid;
  logic [79:0] head;
  wire [2:0][79:0] entry;
  logic [1:0] waiting;
  logic [1:0] read_index;
  logic [1:0] write_index;

  function automatic logic [1:0] following(input logic [1:0] index);
    following = index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // The queue holds four requests, the head and three entries, and takes no back-pressure.
  // A slice is not offered again until its request is acknowledged, so at most four
  // requests are ever between the send register and the acknowledge.
  wire entry_write = send_valid && head_valid;
  wire pop_ready = head_valid;

  // mem_ready comes from its pin late in the cycle, so every next state is formed for
  // both of its values and selected by it last. the idle set is for mem_ready low
  logic [1:0] waiting_idle;
  logic [1:0] write_index_idle;
  logic [1:0] waiting_ready;
  logic [1:0] read_index_ready;
  logic [1:0] write_index_ready;
  logic head_valid_ready;
  always_comb begin
    waiting_idle = entry_write ? waiting + 2'd1 : waiting;
    write_index_idle = entry_write ? following(write_index) : write_index;

    waiting_ready = waiting_idle;
    read_index_ready = read_index;
    write_index_ready = write_index_idle;
    head_valid_ready = head_valid || send_valid;
    if (pop_ready && waiting != 2'd0) begin
      waiting_ready = send_valid ? waiting : waiting - 2'd1;
      read_index_ready = following(read_index);
    end else if (pop_ready) begin
      waiting_ready = 2'd0;
      write_index_ready = write_index;
      head_valid_ready = send_valid;
    end
  end

  // waiting, read_index, write_index, head_valid and accepted after this cycle
  wire [7:0] state_idle = {
    waiting_idle,
    read_index,
    write_index_idle,
    head_valid || send_valid,
    1'b0
  };
  wire [7:0] state_ready = {
    waiting_ready,
    read_index_ready,
    write_index_ready,
    head_valid_ready,
    pop_ready
  };
  wire [7:0] state_next;

  slc_quad_late_select #(.WIDTH(8)) u_state_select (
    .select(mem_ready),
    .low(state_idle),
    .high(state_ready),
    .value(state_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      read_index <= '0;
      write_index <= '0;
      head_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      {waiting, read_index, write_index, head_valid, accepted} <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slice <= head[6:5];
    accepted_class <= head[75:72];
  end

  // entries behind the head
  // A request is written to the entry at write_index whenever the head is taken, also when
  // a pop in the same cycle moves it straight to the head. Only the index then depends on
  // mem_ready, and that entry is free because fewer than three wait.
  for (genvar index = 0; index < 3; index++) begin : g_entry
    wire entry_clk;
    logic [79:0] stored;

    slc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write && write_index == 2'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= send_payload;
    end

    assign entry[index] = stored;
  end

  // head register, loaded straight from the send register when nothing waits. the clock
  // gate opens for either value of mem_ready, which then selects the new or the held value
  wire head_load_idle = !head_valid && send_valid;
  wire head_load_ready = pop_ready ? (waiting != 2'd0 || send_valid) : head_load_idle;
  wire [79:0] head_new = waiting != 2'd0 ? entry[read_index] : send_payload;
  wire [79:0] head_next;
  wire head_clk;

  slc_quad_late_select #(.WIDTH(80)) u_head_select (
    .select(mem_ready),
    .low(head_load_idle ? send_payload : head),
    .high(head_load_ready ? head_new : head),
    .value(head_next)
  );

  slc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load_idle || head_load_ready),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // valid falls with the reset, ahead of the first reset edge
  assign mem_valid = head_valid & rst_n;
  assign mem_payload = head;

endmodule
