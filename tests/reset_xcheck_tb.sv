`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 10.85;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 80.0;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // The resets start unknown, like every register, and fall together for the minimum length
  // ahead of the first clock edge. An edge on unknown state trips the RTL's own assertions.
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic released = 1'b0;

  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  // quiet inputs
  logic        beam_valid = 1'b0;
  logic [95:0] beam_data = '0;
  logic        ref_valid = 1'b0;
  logic [23:0] ref_data = '0;
  logic        out_ready = 1'b1;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        beam_ready;
  logic        ref_ready;
  logic        out_valid;
  logic [95:0] out_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;
  logic [7:0]  scan_out;

  aec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_data  (beam_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // control outputs
  wire [13:0] controls = {beam_ready, ref_ready, out_valid, apb_ready, apb_slverr, irq, scan_out};
  int unknown_samples = 0;
  int cycles = 1000;
  int ready_cycle = -1;
  int cycle = 0;

  always @(posedge clk) if (released) cycle++;
  always @(posedge beam_ready) if (ready_cycle < 0) ready_cycle = cycle;

  task automatic sample(input string edge_name);
    if (released && $isunknown(controls)) begin
      if (unknown_samples < 10)
        $display("%0.1f ns %s: beam_ready=%b ref_ready=%b out_valid=%b apb_ready=%b apb_slverr=%b irq=%b scan_out=%b",
                 $realtime, edge_name, beam_ready, ref_ready, out_valid, apb_ready, apb_slverr, irq, scan_out);
      unknown_samples++;
    end
  endtask

  always @(posedge clk) sample("clk");
  always @(negedge clk) sample("clk fall");
  always @(posedge pclk) sample("pclk");
  always @(negedge pclk) sample("pclk fall");

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (released);
    #1;
    sample("release");
    repeat (cycles) @(posedge clk);
    #1;
    sample("end");
    $display("%0.1f ns: beam_ready=%b ref_ready=%b out_valid=%b apb_ready=%b apb_slverr=%b irq=%b scan_out=%b",
             $realtime, beam_ready, ref_ready, out_valid, apb_ready, apb_slverr, irq, scan_out);
    $display("beam_ready rose %0d clk cycles after the resets ended", ready_cycle);
    if (unknown_samples != 0)
      $error("reset xcheck FAIL: a control output was unknown at %0d samples after the resets ended", unknown_samples);
    else
      $display("reset xcheck PASS: every control output known for %0d clk cycles after the resets ended", cycles);
    $finish;
  end

endmodule
