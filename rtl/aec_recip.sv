module aec_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        first,
  input  logic [15:0] divisor,
  input  logic [5:0]  tag_in,
  output logic [15:0] quotient,
  output logic [5:0]  tag_out
);

  // restoring division of 2^31 - 1 by a divisor with bit 15 set. Every
  // dividend bit below the top fifteen is a one, so each step shifts a one
  // into the remainder. A divisor enters every second tick (first high), and
  // each of the four stages takes two quotient bits in each of its two ticks.
  localparam int STAGES = 4;

  function automatic logic [16:0] divide_step(input logic [15:0] rest, input logic [15:0] d);
    logic [16:0] trial;
    trial = {rest, 1'b1};
    if (trial >= {1'b0, d}) begin
      divide_step = {1'b1, 16'(trial - {1'b0, d})};
    end else begin
      divide_step = {1'b0, trial[15:0]};
    end
  endfunction

  logic [15:0] remainder [STAGES];
  logic [15:0] divisors [STAGES];
  logic [15:0] quotients [STAGES];
  logic [5:0]  tags [STAGES];

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [15:0] rest_in;
    logic [15:0] divisor_in;
    logic [13:0] quotient_in;
    logic [5:0]  tag_in_stage;
    logic [16:0] step_one;
    logic [16:0] step_two;

    if (i == 0) begin : g_head
      assign rest_in = first ? 16'h7fff : remainder[i];
      assign divisor_in = first ? divisor : divisors[i];
      assign quotient_in = first ? 14'd0 : quotients[i][13:0];
      assign tag_in_stage = first ? tag_in : tags[i];
    end else begin : g_body
      assign rest_in = first ? remainder[i-1] : remainder[i];
      assign divisor_in = first ? divisors[i-1] : divisors[i];
      assign quotient_in = first ? quotients[i-1][13:0] : quotients[i][13:0];
      assign tag_in_stage = first ? tags[i-1] : tags[i];
    end

    assign step_one = divide_step(rest_in, divisor_in);
    assign step_two = divide_step(step_one[15:0], divisor_in);

    // the last stage hands its second result to the output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[i] <= '0;
        divisors[i] <= '0;
        quotients[i] <= '0;
        tags[i] <= '0;
      end else if (enable && (first || i < STAGES - 1)) begin
        remainder[i] <= step_two[15:0];
        divisors[i] <= divisor_in;
        quotients[i] <= {quotient_in, step_one[16], step_two[16]};
        tags[i] <= tag_in_stage;
      end
    end

    if (i == STAGES - 1) begin : g_out
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
          tag_out <= '0;
        end else if (enable && !first) begin
          quotient <= {quotient_in, step_one[16], step_two[16]};
          tag_out <= tag_in_stage;
        end
      end
    end
  end

endmodule
