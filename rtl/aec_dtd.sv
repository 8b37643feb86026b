module aec_dtd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        clear,

  input  logic [30:0] square_a,
  input  logic [30:0] square_b,
  input  logic        reference_clear,
  input  logic        reference_add,
  input  logic        energy_clear,
  input  logic        near_add,
  input  logic        error_add,
  input  logic        product_step,
  input  logic        decide,
  input  logic [1:0]  channel,

  input  logic [8:0]  dtd_thresh,
  input  logic [3:0]  dtd_hang,
  input  logic [7:0]  freeze_max,
  input  logic [31:0] ref_min,
  input  logic        adapt_en,
  input  logic        force_adapt,

  output logic [3:0]  adapt,
  output logic [3:0]  freeze
);

  // hop energies
  logic [37:0] reference_energy;
  logic [37:0] near_energy;
  logic [37:0] error_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_energy <= '0;
    end else if (clear) begin
      reference_energy <= '0;
    end else if (adv) begin
      if (reference_clear) begin
        reference_energy <= '0;
      end else if (reference_add) begin
        reference_energy <= reference_energy + 38'(square_a);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_energy <= '0;
      error_energy <= '0;
    end else if (adv) begin
      if (energy_clear) begin
        near_energy <= '0;
        error_energy <= '0;
      end else begin
        if (near_add) begin
          near_energy <= near_energy + 38'(square_a);
        end
        if (error_add) begin
          error_energy <= error_energy + 38'(square_b);
        end
      end
    end
  end

  // Ed * DTD_THRESH, shift and add from the top threshold bit
  logic [46:0] weighted;
  logic [8:0]  thresh_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted <= '0;
      thresh_bits <= '0;
    end else if (adv) begin
      if (energy_clear) begin
        weighted <= '0;
        thresh_bits <= dtd_thresh;
      end else if (product_step) begin
        weighted <= {weighted[45:0], 1'b0} + (thresh_bits[8] ? 47'(near_energy) : 47'd0);
        thresh_bits <= {thresh_bits[7:0], 1'b0};
      end
    end
  end

  // decision of the channel
  logic [3:0] hang [4];
  logic [7:0] count [4];
  logic       double_talk;
  logic       raw;
  logic       active;
  logic [3:0] hang_next;
  logic [7:0] count_next;
  logic       freeze_next;

  assign double_talk = {1'b0, error_energy, 8'd0} > weighted;
  assign raw = double_talk || hang[channel] != 0;
  assign active = reference_energy[37:6] > ref_min;

  always_comb begin
    if (double_talk) begin
      hang_next = dtd_hang;
    end else if (hang[channel] != 0) begin
      hang_next = hang[channel] - 4'd1;
    end else begin
      hang_next = '0;
    end
  end

  always_comb begin
    count_next = count[channel];
    freeze_next = freeze[channel];
    if (!raw) begin
      freeze_next = 1'b0;
      count_next = '0;
    end else if (!active) begin
      freeze_next = 1'b1;
    end else if ({1'b0, count[channel]} + 9'd1 >= {1'b0, freeze_max}) begin
      freeze_next = 1'b0;
      count_next = '0;
    end else begin
      freeze_next = 1'b1;
      count_next = count[channel] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        hang[c] <= '0;
        count[c] <= '0;
      end
      freeze <= '0;
      adapt <= '0;
    end else if (clear) begin
      for (int c = 0; c < 4; c++) begin
        hang[c] <= '0;
        count[c] <= '0;
      end
      freeze <= '0;
      adapt <= '0;
    end else if (adv && decide) begin
      hang[channel] <= hang_next;
      count[channel] <= count_next;
      freeze[channel] <= freeze_next;
      adapt[channel] <= adapt_en && (force_adapt || !freeze_next);
    end
  end

endmodule
