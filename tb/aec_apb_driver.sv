module aec_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_addr,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  bit busy = 0;
  int errors = 0;

  // last completed access, for callers that look at timing
  int  last_waits = 0;
  bit  last_aborted = 0;
  real last_done_ns = 0.0;

  // requests from the test, served one at a time by the process below
  bit          request = 0;
  bit          request_write = 0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] response_rdata = '0;
  logic        response_slverr = 1'b0;
  event        requested;
  event        served;

  // The setup phase is driven as soon as a request arrives, so a request
  // made just ahead of a pclk edge puts the setup phase on that edge. A
  // presetn that falls during the transfer abandons it.
  initial begin
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    forever begin
      while (!request)
        @(requested);
      last_aborted = 0;
      last_waits = 0;
      apb_sel    <= 1'b1;
      apb_enable <= 1'b0;
      apb_write  <= request_write;
      apb_addr   <= request_addr;
      apb_wdata  <= request_write ? request_wdata : 32'hDEAD_BEEF;
      @(posedge pclk);
      apb_enable <= 1'b1;
      @(posedge pclk);
      while (apb_ready !== 1'b1) begin
        if (presetn !== 1'b1) begin
          last_aborted = 1;
          break;
        end
        last_waits++;
        @(posedge pclk);
      end
      response_rdata = apb_rdata;
      response_slverr = apb_slverr;
      apb_sel    <= 1'b0;
      apb_enable <= 1'b0;
      last_done_ns = $realtime;
      if (!last_aborted && ($isunknown(response_slverr) || (!request_write && $isunknown(response_rdata)))) begin
        $display("BENCH ERROR apb: unknown %s at address %03h: rdata %h slverr %b",
                 request_write ? "response" : "read data", request_addr, response_rdata, response_slverr);
        errors++;
      end
      request = 0;
      -> served;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic slverr, output int waits);
    if (busy) begin
      $display("BENCH ERROR apb: overlapping accesses at %0.3f ns", $realtime);
      errors++;
    end
    busy = 1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request = 1;
    -> requested;
    while (request)
      @(served);
    rdata = response_rdata;
    slverr = response_slverr;
    waits = last_waits;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata,
                       output logic slverr, output int waits);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused, slverr, waits);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata,
                      output logic slverr, output int waits);
    access(1'b0, addr, 32'h0, rdata, slverr, waits);
  endtask

endmodule
