module aec_regs (
  input  logic        pclk,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  // byte lanes are not decoded
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  output logic        adapt_en,
  output logic        force_adapt,
  output logic        supp_en,
  output logic [15:0] mu,
  output logic [31:0] delta,
  output logic [3:0]  pshift,
  output logic [3:0]  sshift,
  output logic [8:0]  dtd_thresh,
  output logic [3:0]  dtd_hang,
  output logic [7:0]  freeze_max,
  output logic [31:0] ref_min,
  output logic [15:0] beta,
  output logic [14:0] gain_floor,

  input  logic        hold_request,
  output logic        clear_set,
  input  logic        clear_pending,

  input  logic        core_ready,
  input  logic        status_valid,
  input  logic [31:0] status_hops,
  input  logic [3:0]  status_freeze
);

  localparam logic [9:0] ADDR_CTRL       = 10'd0;
  localparam logic [9:0] ADDR_CLEAR      = 10'd1;
  localparam logic [9:0] ADDR_STATUS     = 10'd2;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] ADDR_MU         = 10'd5;
  localparam logic [9:0] ADDR_DELTA      = 10'd6;
  localparam logic [9:0] ADDR_SMOOTH     = 10'd7;
  localparam logic [9:0] ADDR_DTD        = 10'd8;
  localparam logic [9:0] ADDR_REF_MIN    = 10'd9;
  localparam logic [9:0] ADDR_SUPP       = 10'd10;
  localparam logic [9:0] ADDR_HOPS       = 10'd11;
  localparam logic [9:0] ADDR_ID         = 10'd12;

  localparam logic [31:0] BLOCK_ID = 32'h0AEC_0100;

  logic [9:0] address;
  logic       complete;
  logic       write;
  logic       mapped;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic       ready_seen;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic [1:0] irq_status_next;
  logic [31:0] hops_read;
  logic [3:0]  freeze_read;

  // address phase
  // The address is also taken in wait states, so that a transfer whose setup phase
  // fell inside the reset synchronizer's release still decodes its own address.
  assign complete = apb_sel & apb_enable & apb_ready;
  assign write = complete & apb_write;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (apb_sel && !apb_ready) begin
      address <= apb_addr[11:2];
    end
  end

  // Writes wait while the synchronized snapshot request is high. The hold flop in the
  // crossing follows that request one cycle later, so no write ever lands inside a hold.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= apb_sel & ~complete & ~(apb_write & hold_request);
    end
  end

  // configuration
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en    <= 1'b1;
      force_adapt <= 1'b0;
      supp_en     <= 1'b1;
      mu          <= 16'h0800;
      delta       <= 32'h0000_0400;
      pshift      <= 4'd5;
      sshift      <= 4'd2;
      dtd_thresh  <= 9'd128;
      dtd_hang    <= 4'd2;
      freeze_max  <= 8'd2;
      ref_min     <= 32'd16;
      beta        <= 16'd0;
      gain_floor  <= 15'h1000;
      irq_enable  <= 2'b00;
    end else if (write) begin
      case (address)
        ADDR_CTRL: begin
          adapt_en    <= apb_wdata[0];
          force_adapt <= apb_wdata[1];
          supp_en     <= apb_wdata[2];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= apb_wdata[1:0];
        end
        ADDR_MU: begin
          mu <= apb_wdata[15:0];
        end
        ADDR_DELTA: begin
          delta <= apb_wdata;
        end
        ADDR_SMOOTH: begin
          pshift <= apb_wdata[3:0];
          sshift <= apb_wdata[11:8];
        end
        ADDR_DTD: begin
          dtd_thresh <= apb_wdata[8:0];
          dtd_hang   <= apb_wdata[19:16];
          freeze_max <= apb_wdata[31:24];
        end
        ADDR_REF_MIN: begin
          ref_min <= apb_wdata;
        end
        ADDR_SUPP: begin
          beta       <= apb_wdata[15:0];
          gain_floor <= apb_wdata[30:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign clear_set = write & (address == ADDR_CLEAR) & apb_wdata[0];

  // interrupt status
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= core_ready;
    end
  end

  assign irq_set = {core_ready & ~ready_seen, status_valid};
  assign irq_clear = (write && address == ADDR_IRQ_STATUS) ? apb_wdata[1:0] : 2'b00;
  assign irq_status_next = irq_set | (irq_status & ~irq_clear);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable);
    end
  end

  // read decode
  assign mapped = address <= ADDR_ID;
  assign apb_slverr = ~mapped;

  // The status registers in the crossing clear one pclk cycle after the synchronized READY
  // falls, so the read gates them with READY itself to read zero from that fall on.
  assign hops_read = core_ready ? status_hops : 32'd0;
  assign freeze_read = core_ready ? status_freeze : 4'd0;

  always_comb begin
    case (address)
      ADDR_CTRL:       apb_rdata = {29'd0, supp_en, force_adapt, adapt_en};
      ADDR_CLEAR:      apb_rdata = {31'd0, clear_pending};
      ADDR_STATUS:     apb_rdata = {hops_read[15:0], 8'd0, freeze_read, 3'd0, core_ready};
      ADDR_IRQ_STATUS: apb_rdata = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: apb_rdata = {30'd0, irq_enable};
      ADDR_MU:         apb_rdata = {16'd0, mu};
      ADDR_DELTA:      apb_rdata = delta;
      ADDR_SMOOTH:     apb_rdata = {20'd0, sshift, 4'd0, pshift};
      ADDR_DTD:        apb_rdata = {freeze_max, 4'd0, dtd_hang, 7'd0, dtd_thresh};
      ADDR_REF_MIN:    apb_rdata = ref_min;
      ADDR_SUPP:       apb_rdata = {1'b0, gain_floor, beta};
      ADDR_HOPS:       apb_rdata = hops_read;
      ADDR_ID:         apb_rdata = BLOCK_ID;
      default:         apb_rdata = 32'd0;
    endcase
  end

endmodule
