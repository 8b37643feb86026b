module aec_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        accept,

  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic [95:0] beam_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [23:0] ref_data,

  output logic        samp_wr_en,
  output logic [8:0]  samp_wr_addr,
  output logic [63:0] samp_wr_data,
  output logic [63:0] samp_wr_mask,
  input  logic        samp_gnt,

  output logic        refm_wr_en,
  output logic [8:0]  refm_wr_addr,
  output logic [31:0] refm_wr_data,
  output logic [31:0] refm_wr_mask,
  input  logic        refm_gnt,

  output logic        beam_hop_done,
  output logic        ref_hop_done,
  input  logic        beam_release,
  input  logic        ref_release
);

  // beam side
  logic [95:0] frame;
  logic        frame_full;
  logic        frame_pair;
  logic [6:0]  frame_index;
  logic        beam_buffer;
  logic        beam_oldest;
  logic [1:0]  beam_taken;
  logic        beam_take;
  logic        pair_written;
  logic        frame_written;
  logic        frame_full_next;
  logic        beam_buffer_next;
  logic [1:0]  beam_taken_next;

  // reference side
  logic [23:0] sample;
  logic        sample_full;
  logic [6:0]  sample_index;
  logic        ref_half;
  logic        ref_oldest;
  logic [1:0]  ref_taken;
  logic        ref_take;
  logic        sample_written;
  logic        sample_full_next;
  logic        ref_half_next;
  logic [1:0]  ref_taken_next;

  // beam frames
  assign beam_take = beam_valid & beam_ready;
  assign pair_written = frame_full & samp_gnt;
  assign frame_written = pair_written & frame_pair;

  assign samp_wr_en = frame_full;
  assign samp_wr_addr = {beam_buffer, frame_index, frame_pair};
  assign samp_wr_data = frame_pair ? {8'd0, frame[95:72], 8'd0, frame[71:48]} : {8'd0, frame[47:24], 8'd0, frame[23:0]};
  assign samp_wr_mask = '1;

  always_comb begin
    frame_full_next = frame_full;
    beam_buffer_next = beam_buffer;
    beam_taken_next = beam_taken;
    if (frame_written) begin
      frame_full_next = 1'b0;
      if (frame_index == 7'd127) begin
        beam_buffer_next = ~beam_buffer;
        beam_taken_next[beam_buffer] = 1'b1;
      end
    end
    if (beam_release) begin
      beam_taken_next[beam_oldest] = 1'b0;
    end
    if (beam_take) begin
      frame_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= '0;
      frame_full  <= 1'b0;
      frame_pair  <= 1'b0;
      frame_index <= '0;
      beam_buffer <= 1'b0;
      beam_oldest <= 1'b0;
      beam_taken  <= 2'b00;
      beam_ready  <= 1'b0;
    end else if (clear) begin
      frame_full  <= 1'b0;
      frame_pair  <= 1'b0;
      frame_index <= '0;
      beam_buffer <= 1'b0;
      beam_oldest <= 1'b0;
      beam_taken  <= 2'b00;
      beam_ready  <= 1'b0;
    end else begin
      if (beam_take) begin
        frame <= beam_data;
      end
      if (pair_written) begin
        frame_pair <= ~frame_pair;
      end
      if (frame_written) begin
        frame_index <= frame_index + 7'd1;
      end
      if (beam_release) begin
        beam_oldest <= ~beam_oldest;
      end
      frame_full  <= frame_full_next;
      beam_buffer <= beam_buffer_next;
      beam_taken  <= beam_taken_next;
      beam_ready  <= accept & ~frame_full_next & ~beam_taken_next[beam_buffer_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_hop_done <= 1'b0;
    end else begin
      beam_hop_done <= ~clear & frame_written & (frame_index == 7'd127);
    end
  end

  // reference samples
  assign ref_take = ref_valid & ref_ready;
  assign sample_written = sample_full & refm_gnt;

  assign refm_wr_en = sample_full;
  assign refm_wr_addr = {1'b0, ref_half, sample_index};
  assign refm_wr_data = {8'd0, sample};
  assign refm_wr_mask = '1;

  always_comb begin
    sample_full_next = sample_full;
    ref_half_next = ref_half;
    ref_taken_next = ref_taken;
    if (sample_written) begin
      sample_full_next = 1'b0;
      if (sample_index == 7'd127) begin
        ref_half_next = ~ref_half;
        ref_taken_next[ref_half] = 1'b1;
      end
    end
    if (ref_release) begin
      ref_taken_next[ref_oldest] = 1'b0;
    end
    if (ref_take) begin
      sample_full_next = 1'b1;
    end
  end

  // After a clear the odd half stands for hop -1, which the first reference load
  // reads as zeros, so it stays taken until that load is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_full  <= 1'b0;
      sample_index <= '0;
      ref_half     <= 1'b0;
      ref_oldest   <= 1'b1;
      ref_taken    <= 2'b10;
      ref_ready    <= 1'b0;
    end else if (clear) begin
      sample_full  <= 1'b0;
      sample_index <= '0;
      ref_half     <= 1'b0;
      ref_oldest   <= 1'b1;
      ref_taken    <= 2'b10;
      ref_ready    <= 1'b0;
    end else begin
      if (ref_take) begin
        sample <= ref_data;
      end
      if (sample_written) begin
        sample_index <= sample_index + 7'd1;
      end
      if (ref_release) begin
        ref_oldest <= ~ref_oldest;
      end
      sample_full <= sample_full_next;
      ref_half    <= ref_half_next;
      ref_taken   <= ref_taken_next;
      ref_ready   <= accept & ~sample_full_next & ~ref_taken_next[ref_half_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_hop_done <= 1'b0;
    end else begin
      ref_hop_done <= ~clear & sample_written & (sample_index == 7'd127);
    end
  end

endmodule
