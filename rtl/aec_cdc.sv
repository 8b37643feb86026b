module aec_cdc #(
  parameter int               WIDTH    = 143,
  parameter logic [WIDTH-1:0] DEFAULTS = '0
) (
  // Each side's reset is also sampled as data by the other side, to tell whether that
  // half stayed out of reset through a handshake.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             prst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic             snapshot_start,
  output logic             snapshot_done,
  output logic [WIDTH-1:0] settings_core,
  output logic             clear_request,
  input  logic             clear_take,
  input  logic             status_send,
  input  logic [31:0]      hops,
  input  logic [3:0]       freeze,
  input  logic             core_ready,

  input  logic [WIDTH-1:0] settings_apb,
  output logic             hold_request,
  input  logic             clear_set,
  output logic             clear_pending,
  output logic             ready_apb,
  output logic             status_valid,
  output logic [31:0]      status_hops,
  output logic [3:0]       status_freeze
);

  localparam logic [2:0] SNAP_IDLE    = 3'd0;
  localparam logic [2:0] SNAP_REQUEST = 3'd1;
  localparam logic [2:0] SNAP_RELEASE = 3'd2;
  localparam logic [2:0] SNAP_GUARD   = 3'd3;
  localparam logic [2:0] SNAP_RETRY   = 3'd4;

  localparam logic [1:0] STATUS_IDLE    = 2'd0;
  localparam logic [1:0] STATUS_REQUEST = 2'd1;
  localparam logic [1:0] STATUS_RELEASE = 2'd2;

  // core half
  logic       apb_alive;
  logic       snapshot_ack_sync;
  logic       clear_req_sync;
  logic       status_ack_sync;
  logic [2:0] snap_state;
  logic       snapshot_req;
  logic       snapshot_lost;
  logic [1:0] guard_count;
  logic       clear_ack;
  logic [1:0] status_state;
  logic       status_req;
  logic       status_again;
  logic [31:0] hops_held;
  logic [3:0]  freeze_held;

  // apb half
  logic       core_alive;
  logic       snapshot_req_sync;
  logic       snapshot_ack;
  logic       clear_ack_sync;
  logic       clear_req;
  logic       status_req_sync;
  logic       status_ack;
  logic       hold;

  // synchronizers into the core
  aec_sync u_apb_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (prst_n),
    .sync_out (apb_alive)
  );

  aec_sync u_snapshot_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  aec_sync u_clear_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (clear_req),
    .sync_out (clear_req_sync)
  );

  aec_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // synchronizers into the register file
  aec_sync u_core_alive_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (rst_n),
    .sync_out (core_alive)
  );

  aec_sync u_snapshot_req_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_sync)
  );

  aec_sync u_clear_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (clear_ack),
    .sync_out (clear_ack_sync)
  );

  aec_sync u_status_req_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  aec_sync u_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (core_ready),
    .sync_out (ready_apb)
  );

  // snapshot, core half
  // The set is accepted only if the register file stayed out of reset from the request
  // until four cycles after the acknowledge fell, since a reset there can clear the
  // acknowledge or the registers while the core samples them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_state    <= SNAP_IDLE;
      snapshot_req  <= 1'b0;
      snapshot_lost <= 1'b0;
      guard_count   <= 2'd0;
      snapshot_done <= 1'b0;
    end else begin
      snapshot_done <= 1'b0;
      case (snap_state)
        SNAP_IDLE: begin
          if (snapshot_start) begin
            snap_state    <= SNAP_RETRY;
            snapshot_lost <= 1'b0;
          end
        end
        SNAP_RETRY: begin
          snapshot_lost <= 1'b0;
          if (apb_alive && !snapshot_ack_sync) begin
            snap_state   <= SNAP_REQUEST;
            snapshot_req <= 1'b1;
          end
        end
        SNAP_REQUEST: begin
          if (!apb_alive) begin
            snap_state    <= SNAP_RELEASE;
            snapshot_req  <= 1'b0;
            snapshot_lost <= 1'b1;
          end else if (snapshot_ack_sync) begin
            snap_state   <= SNAP_RELEASE;
            snapshot_req <= 1'b0;
          end
        end
        SNAP_RELEASE: begin
          if (!apb_alive) begin
            snapshot_lost <= 1'b1;
          end
          if (!snapshot_ack_sync) begin
            snap_state  <= SNAP_GUARD;
            guard_count <= 2'd0;
          end
        end
        SNAP_GUARD: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == 2'd3) begin
            if (snapshot_lost || !apb_alive) begin
              snap_state <= SNAP_RETRY;
            end else begin
              snap_state    <= SNAP_IDLE;
              snapshot_done <= 1'b1;
            end
          end else if (!apb_alive) begin
            snapshot_lost <= 1'b1;
          end
        end
        default: begin
          snap_state   <= SNAP_IDLE;
          snapshot_req <= 1'b0;
        end
      endcase
    end
  end

  // Settings are stable here, since the register file holds them while the request is
  // high. A core reset returns them to the register defaults, which the reference
  // transform ahead of the first burst uses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_core <= DEFAULTS;
    end else if (snap_state == SNAP_REQUEST && snapshot_ack_sync && apb_alive) begin
      settings_core <= settings_apb;
    end
  end

  // clear request, core half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else if (!clear_req_sync) begin
      clear_ack <= 1'b0;
    end else if (clear_take) begin
      clear_ack <= 1'b1;
    end
  end

  assign clear_request = clear_req_sync & ~clear_ack;

  // status, core half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state <= STATUS_IDLE;
      status_req   <= 1'b0;
      status_again <= 1'b0;
      hops_held    <= '0;
      freeze_held  <= '0;
    end else begin
      if (status_send && status_state != STATUS_IDLE) begin
        status_again <= 1'b1;
      end
      case (status_state)
        STATUS_IDLE: begin
          if ((status_send || status_again) && apb_alive) begin
            status_state <= STATUS_REQUEST;
            status_req   <= 1'b1;
            status_again <= 1'b0;
            hops_held    <= hops;
            freeze_held  <= freeze;
          end
        end
        STATUS_REQUEST: begin
          if (status_ack_sync || !apb_alive) begin
            status_state <= STATUS_RELEASE;
            status_req   <= 1'b0;
          end
        end
        STATUS_RELEASE: begin
          if (!status_ack_sync) begin
            status_state <= STATUS_IDLE;
          end
        end
        default: begin
          status_state <= STATUS_IDLE;
          status_req   <= 1'b0;
        end
      endcase
    end
  end

  // snapshot, apb half
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      hold         <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      hold         <= snapshot_req_sync & core_alive;
      snapshot_ack <= hold & snapshot_req_sync & core_alive;
    end
  end

  assign hold_request = snapshot_req_sync & core_alive;

  // clear request, apb half
  // A new request waits for the old acknowledge to fall, so an acknowledge left over
  // from before a reset of either side never retires it.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      clear_pending <= 1'b0;
      clear_req     <= 1'b0;
    end else begin
      if (clear_req && clear_ack_sync) begin
        clear_req     <= 1'b0;
        clear_pending <= clear_set;
      end else begin
        if (clear_set) begin
          clear_pending <= 1'b1;
        end
        if (!clear_req && clear_pending && !clear_ack_sync && core_alive) begin
          clear_req <= 1'b1;
        end
      end
    end
  end

  // status, apb half
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  assign status_valid = status_req_sync & ~status_ack;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_hops   <= '0;
      status_freeze <= '0;
    end else if (!ready_apb) begin
      status_hops   <= '0;
      status_freeze <= '0;
    end else if (status_valid) begin
      status_hops   <= hops_held;
      status_freeze <= freeze_held;
    end
  end

endmodule
