module twiddle_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              inverse,
  input  logic [1:0]        slot,
  input  logic [15:0]       bound_in,
  input  logic signed [5:0] exp_in,
  input  logic              work_gnt,
  input  logic [31:0]       work_rdata0,
  input  logic [31:0]       work_rdata1
);

  logic started = 1'b0;

  // reset in the first cycle only
  always_ff @(posedge clk) started <= 1'b1;

  logic              busy;
  logic              done;
  logic signed [5:0] exp_out;
  logic              work_req;
  logic              work_we;
  logic              work_mem;
  logic [7:0]        work_addr;
  logic [31:0]       work_wdata;

  aec_fft u_design (
    .clk,
    .rst_n,
    .start,
    .inverse,
    .slot,
    .bound_in,
    .exp_in,
    .busy,
    .done,
    .exp_out,
    .work_req,
    .work_we,
    .work_mem,
    .work_addr,
    .work_wdata,
    .work_gnt,
    .work_rdata0,
    .work_rdata1
  );

  // The mutant changes the twiddle table alone. Both tables read the index that the engine
  // forms in every cycle, so equal values there leave every output of the engine unchanged.
  logic [7:0]         index;
  logic signed [16:0] table_re;
  logic signed [16:0] table_im;
  logic signed [16:0] mutant_re;
  logic signed [16:0] mutant_im;

  assign index = u_design.u_butterfly.twiddle_index;

  aec_fft_twiddle u_table (
    .index,
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  aec_fft_twiddle_mutant u_mutant (
    .index,
    .twiddle_re (mutant_re),
    .twiddle_im (mutant_im)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (mutant_re == table_re && mutant_im == table_im);
  end

endmodule
