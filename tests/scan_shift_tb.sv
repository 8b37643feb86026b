`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int  CHAINS = 8;
  localparam int  PATTERN = 128;
  localparam int  MAX_SHIFTS = 4096;

  // chain lengths
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      name = $sformatf("chain%0d=%%d", i);
      if (!$value$plusargs(name, length[i]))
        $fatal(1, "scan shift: no length given for chain %0d", i);
      if (length[i] > longest)
        longest = length[i];
    end
    if (longest + PATTERN > MAX_SHIFTS)
      $fatal(1, "scan shift: chains longer than %0d flops", MAX_SHIFTS - PATTERN);
  end

  // Both clocks run at the test clock and in phase, as the tester drives them in shift.
  logic clk = 1'b0;

  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        beam_ready;
  logic        ref_ready;
  logic        out_valid;
  logic [95:0] out_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;

  aec dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .beam_valid (1'b0),
    .beam_ready (beam_ready),
    .beam_data  (96'd0),
    .ref_valid  (1'b0),
    .ref_ready  (ref_ready),
    .ref_data   (24'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .pclk       (clk),
    .presetn    (1'b1),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every chain gets a different pseudo-random sequence. A chain one flop short or long,
  // or one that reaches another chain's output, then differs within a few bits.
  logic [7:0] sent     [MAX_SHIFTS];
  logic [7:0] received [MAX_SHIFTS];
  logic [15:0] lfsr [CHAINS];

  initial begin
    int shifts;
    int errors;

    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 16'hace1 ^ (16'h1357 * (i + 1));
    wait (longest > 0);
    shifts = longest + PATTERN;

    for (int n = 0; n < shifts; n++) begin
      @(negedge clk);
      if (n > 0)
        received[n] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = lfsr[i][0];
        lfsr[i] = {lfsr[i][0] ^ lfsr[i][2] ^ lfsr[i][3] ^ lfsr[i][5], lfsr[i][15:1]};
      end
      sent[n] = scan_in;
    end
    @(negedge clk);
    received[shifts] = scan_out;

    // after n shifts, scan_out[i] holds the bit sent n - length[i] shifts earlier
    errors = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int unknown;
      wrong = 0;
      unknown = 0;
      for (int n = length[i]; n < length[i] + PATTERN; n++) begin
        if ($isunknown(received[n][i]))
          unknown++;
        else if (received[n][i] !== sent[n - length[i]][i])
          wrong++;
      end
      if (wrong != 0 || unknown != 0) begin
        $display("scan shift FAIL: chain %0d of %0d flops: %0d of %0d bits wrong, %0d unknown",
                 i, length[i], wrong, PATTERN, unknown);
        errors++;
      end else begin
        $display("scan shift PASS: chain %0d of %0d flops returns %0d bits", i, length[i], PATTERN);
      end
    end

    if (errors != 0)
      $error("scan shift FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
