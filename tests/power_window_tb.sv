`timescale 1ns/1ps

module power_window_tb;

  import aec_tb_pkg::*;

  aec_tb bench ();

  string window = "";
  string dump_file = "";
  real   request_ns = 0.0;
  real   start_ns = 0.0;
  real   end_ns = 0.0;
  bit    dumping = 0;
  int    clock_cycles = 0;

  always @(posedge bench.clk)
    if (dumping)
      clock_cycles++;

  // The burst of the measured hop starts when the later of its two input
  // streams has taken its last sample, and ends at the burst interrupt.
  task automatic burst_window();
    int samples = (MEASURED_HOP + 1) * FRAMES_PER_HOP;
    wait (bench.u_beams.taken >= samples && bench.u_reference.taken >= samples);
    start_ns = $realtime;
    dump_on();
    @(posedge bench.irq);
    end_ns = $realtime;
  endtask

  // The clear is written during a burst and the core takes it once that
  // burst has ended, so the window starts at the first STATUS read with
  // READY low, and ends when the READY interrupt rises.
  task automatic clear_window();
    forever begin
      @(posedge bench.pclk);
      if (bench.apb_sel === 1'b1 && bench.apb_enable === 1'b1 && bench.apb_ready === 1'b1
          && bench.apb_write === 1'b1 && bench.apb_addr === ADDR_CLEAR && bench.apb_wdata[0] === 1'b1)
        break;
    end
    request_ns = $realtime;
    forever begin
      @(posedge bench.pclk);
      if (bench.apb_sel === 1'b1 && bench.apb_enable === 1'b1 && bench.apb_ready === 1'b1
          && bench.apb_write === 1'b0 && bench.apb_addr === ADDR_STATUS && bench.apb_rdata[0] === 1'b0)
        break;
    end
    start_ns = $realtime;
    dump_on();
    @(posedge bench.irq);
    end_ns = $realtime;
  endtask

  task automatic dump_on();
    if (dump_file == "")
      return;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    dumping = 1;
  endtask

  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_dump=%s", dump_file));
    case (window)
      "burst": burst_window();
      "clear": clear_window();
      default: begin
        $display("POWER ERROR +power_window must be burst or clear");
        $finish;
      end
    endcase

    // the dump ends with every signal unknown at end_ns, so readers stop just short of it
    if (dump_file != "")
      $dumpoff;
    dumping = 0;
    if (window == "clear")
      $display("POWER request_ns %0.3f", request_ns);
    $display("POWER window %s %0.3f %0.3f %0d", window, start_ns, end_ns, clock_cycles);
  end

endmodule
