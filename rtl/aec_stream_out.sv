module aec_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        release_hop,
  output logic        buffer_free,

  output logic        samp_rd_en,
  output logic [8:0]  samp_rd_addr,
  input  logic        samp_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  // the zero bytes above each sample are not read
  input  logic [63:0] samp_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data
);

  logic [1:0]  hops_ready;
  logic        fetch_buffer;
  logic [6:0]  fetch_frame;
  logic        fetch_pair;
  logic        fetching;
  logic [1:0]  frames_open;
  logic        read_done;
  logic        frame_read;
  logic        fetch_last;
  logic        hop_left;
  logic        fetch_begin;
  logic [1:0]  returning;
  logic        return_pair;
  logic [47:0] low_half;
  logic        frame_back;
  logic [95:0] queue [2];
  logic [1:0]  queued;
  logic        queue_pop;
  logic        sent;
  logic [6:0]  sent_frame;

  assign samp_rd_en = fetching;
  assign samp_rd_addr = {fetch_buffer, fetch_frame, fetch_pair};
  assign read_done = fetching & samp_gnt;
  assign frame_read = read_done & fetch_pair;
  assign fetch_last = frame_read & (fetch_frame == 7'd127);
  assign sent = out_valid & out_ready;

  // frame fetch
  // Up to three frames are open between their first read and their transfer: one in
  // the output register and two in the queue, which is what two reads a frame need
  // to keep the output at one frame every two cycles.
  assign hop_left = fetch_last ? (hops_ready > 2'd1) : (hops_ready != 2'd0);
  assign fetch_begin = (~fetching | frame_read) & hop_left & (frames_open - {1'b0, sent} != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hops_ready   <= 2'd0;
      fetch_buffer <= 1'b0;
      fetch_frame  <= '0;
      fetch_pair   <= 1'b0;
      fetching     <= 1'b0;
      frames_open  <= 2'd0;
    end else if (clear) begin
      hops_ready   <= 2'd0;
      fetch_buffer <= 1'b0;
      fetch_frame  <= '0;
      fetch_pair   <= 1'b0;
      fetching     <= 1'b0;
      frames_open  <= 2'd0;
    end else begin
      hops_ready <= hops_ready + {1'b0, release_hop} - {1'b0, fetch_last};
      frames_open <= frames_open + {1'b0, fetch_begin} - {1'b0, sent};
      if (fetch_begin) begin
        fetching <= 1'b1;
      end else if (frame_read) begin
        fetching <= 1'b0;
      end
      if (read_done) begin
        fetch_pair <= ~fetch_pair;
      end
      if (frame_read) begin
        fetch_frame <= fetch_frame + 7'd1;
      end
      if (fetch_last) begin
        fetch_buffer <= ~fetch_buffer;
      end
    end
  end

  // read data return
  assign frame_back = returning[1] & return_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning   <= 2'b00;
      return_pair <= 1'b0;
      low_half    <= '0;
    end else if (clear) begin
      returning   <= 2'b00;
      return_pair <= 1'b0;
    end else begin
      returning <= {returning[0], read_done};
      if (returning[1]) begin
        return_pair <= ~return_pair;
      end
      if (returning[1] && !return_pair) begin
        low_half <= {samp_rd_data[55:32], samp_rd_data[23:0]};
      end
    end
  end

  // frame queue
  assign queue_pop = (queued != 2'd0) & (~out_valid | sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queued   <= 2'd0;
    end else if (clear) begin
      queued <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (frame_back) begin
        if (queue_pop) begin
          queue[queued[1]] <= {samp_rd_data[55:32], samp_rd_data[23:0], low_half};
        end else begin
          queue[queued[0]] <= {samp_rd_data[55:32], samp_rd_data[23:0], low_half};
        end
      end
      queued <= queued + {1'b0, frame_back} - {1'b0, queue_pop};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      sent_frame  <= '0;
      buffer_free <= 1'b0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      sent_frame  <= '0;
      buffer_free <= 1'b0;
    end else begin
      buffer_free <= sent & (sent_frame == 7'd127);
      if (sent) begin
        sent_frame <= sent_frame + 7'd1;
      end
      if (queue_pop) begin
        out_valid <= 1'b1;
        out_data  <= queue[0];
      end else if (sent) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
