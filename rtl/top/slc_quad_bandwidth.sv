module slc_quad_bandwidth (
  input clk,
  input rst_n,
  input scan_en,

  input counted,
  input [3:0] counted_class,

  input [15:0][11:0] throttle_rate,
  input [15:0][15:0] throttle_burst,
  input byte_count_clear,
  input [3:0] byte_count_class,

  output [15:0][31:6] byte_count,
  output [15:0][16:0] bucket,
  output [47:0] throttle_level
);

  localparam logic signed [18:0] LINE_BYTES = 19'sd64;
  localparam logic signed [18:0] BUCKET_FLOOR = -19'sd32768;

  // ceil(-value / 256) is ~value[10:8] + 1 for value in -1792 to -1
  function automatic logic [2:0] level_of(input logic signed [18:0] value);
    if (value >= 0) begin
      level_of = 3'd0;
    end else if (value < -19'sd1792) begin
      level_of = 3'd7;
    end else begin
      level_of = ~value[10:8] + 3'd1;
    end
  endfunction

  function automatic logic signed [16:0] floored(input logic signed [18:0] value);
    if (value < BUCKET_FLOOR) begin
      floored = 17'(BUCKET_FLOOR);
    end else begin
      floored = 17'(value);
    end
  endfunction

  // An accept reaches this unit two edges after the memory port accepted it, once from
  // the memory port stage and once from the arbiter. The refill is delayed by two registers
  // to match, so the bucket sees both in port order, and the level is loaded with the bucket.
  logic [7:0] refill_count;
  logic refill_early;
  logic refill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_count <= '0;
      refill_early <= 1'b0;
      refill <= 1'b0;
    end else begin
      refill_count <= refill_count + 8'd1;
      refill_early <= refill_count == 8'hFF;
      refill <= refill_early;
    end
  end

  for (genvar class_index = 0; class_index < 16; class_index++) begin : g_class
    wire accept = counted && counted_class == 4'(class_index);
    wire clear = byte_count_clear && byte_count_class == 4'(class_index);
    wire off = throttle_rate[class_index] == '0;

    // byte counter in lines
    logic [25:0] lines;
    wire count_clk;

    slc_clock_gate u_count_gate (
      .clk(clk),
      .enable(!rst_n || accept || clear),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    // a clear wins over the accept in the same cycle, which is the older one
    always_ff @(posedge count_clk) begin
      if (!rst_n || clear) begin
        lines <= '0;
      end else begin
        lines <= lines + 26'd1;
      end
    end

    // token bucket and its level
    logic signed [16:0] tokens;
    logic [2:0] level;

    wire signed [18:0] current = 19'(tokens);
    wire signed [18:0] burst = 19'(throttle_burst[class_index]);
    wire signed [18:0] refilled_full = current + 19'(throttle_rate[class_index]);
    wire signed [16:0] refilled = 17'(refilled_full);
    wire signed [18:0] refilled_spent = refilled_full - LINE_BYTES;
    wire signed [18:0] spent = current - LINE_BYTES;
    wire over = refilled_full > burst;
    wire burst_below_line = throttle_burst[class_index][15:6] == '0;

    wire signed [16:0] refill_keep = over ? 17'(burst) : refilled;
    wire signed [16:0] refill_spend = over ? 17'(burst - LINE_BYTES) : floored(refilled_spent);
    wire signed [16:0] plain_spend = floored(spent);
    wire [2:0] level_refill_keep = level_of(refilled_full);
    wire [2:0] level_refill_spend = level_of(refilled_spent) | {2'd0, over && burst_below_line};
    wire [2:0] level_plain_spend = level_of(spent);
    wire bucket_clk;

    slc_clock_gate u_bucket_gate (
      .clk(clk),
      .enable(!rst_n || accept || refill || off),
      .scan_en(scan_en),
      .gated_clk(bucket_clk)
    );

    // with the gate open and neither an accept nor throttling off, the cycle is a refill
    always_ff @(posedge bucket_clk) begin
      if (!rst_n || off) begin
        tokens <= 17'(burst);
        level <= '0;
      end else if (accept) begin
        tokens <= refill ? refill_spend : plain_spend;
        level <= refill ? level_refill_spend : level_plain_spend;
      end else begin
        tokens <= refill_keep;
        level <= level_refill_keep;
      end
    end

    assign byte_count[class_index] = lines;
    assign bucket[class_index] = tokens;
    assign throttle_level[3 * class_index +: 3] = level;
  end

endmodule
