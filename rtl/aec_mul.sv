module aec_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic        [B_WIDTH-1:0]           b,
  output logic signed [P_WIDTH-1:0]           product
);

  // b is split in two halves, each half product is registered and the
  // halves are summed in the second stage
  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [A_WIDTH+HIGH:0] high_part;
  logic signed [A_WIDTH+LOW:0]  low_part;
  logic signed [A_WIDTH+HIGH:0] high_next;
  logic signed [A_WIDTH+LOW:0]  low_next;
  logic signed [P_WIDTH-1:0] high_wide;
  logic signed [P_WIDTH-1:0] low_wide;

  assign high_next = a * $signed({1'b0, b[B_WIDTH-1:LOW]});
  assign low_next = a * $signed({1'b0, b[LOW-1:0]});
  assign high_wide = P_WIDTH'(high_part);
  assign low_wide = P_WIDTH'(low_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_part <= '0;
      low_part <= '0;
      product <= '0;
    end else if (enable) begin
      high_part <= high_next;
      low_part <= low_next;
      product <= (high_wide <<< LOW) + low_wide;
    end
  end

endmodule
