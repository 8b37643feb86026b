module pass_return_miter (
  input  logic       clk,
  input  logic       issued,
  input  logic [3:0] rd_data,
  input  logic       take
);

  logic       rst_n;
  logic       started = 1'b0;
  logic [1:0] arriving = 2'b00;
  logic [1:0] waiting = 2'd0;
  logic [3:0] data;
  logic [3:0] mutant_data;

  // reset in the first cycle only
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = started;

  // occupancy as the pass unit sees it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      arriving <= {arriving[0], issued};
      waiting <= waiting + 2'(arriving[1] && !take) - 2'(take && !arriving[1]);
    end
  end

  aec_pass_return #(.WIDTH(4)) u_design (
    .clk,
    .rst_n,
    .issued,
    .rd_data,
    .take,
    .data
  );

  aec_pass_return_mutant #(.WIDTH(4)) u_mutant (
    .clk,
    .rst_n,
    .issued,
    .rd_data,
    .take,
    .data (mutant_data)
  );

  // the pass unit never takes without data and never lets a third return wait
  always_comb begin
    if (!rst_n) begin
      assume (!take && !issued);
    end else begin
      assume (!(take && !arriving[1] && waiting == 2'd0));
      assume (!(arriving[1] && !take && waiting == 2'd2));
      assert (data == mutant_data);
    end
  end

endmodule
