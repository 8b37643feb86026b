module aec_pass_return #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issued,
  input  logic [WIDTH-1:0] rd_data,
  input  logic             take,
  output logic [WIDTH-1:0] data
);

  // read data returns two cycles after the read whether or not the pass
  // advanced meanwhile. Up to two returns wait here for the stage that
  // takes them, and a return in the cycle of its take goes straight through.
  logic [1:0]       arriving;
  logic [1:0]       count;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             arrive;

  assign arrive = arriving[1];
  assign data = (count == 2'd0) ? rd_data : entry0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      count <= '0;
      entry0 <= '0;
      entry1 <= '0;
    end else begin
      arriving <= {arriving[0], issued};
      case ({arrive, take})
        2'b10: begin
          if (count == 2'd0) begin
            entry0 <= rd_data;
          end else begin
            entry1 <= rd_data;
          end
          count <= count + 2'd1;
        end
        2'b01: begin
          entry0 <= entry1;
          count <= count - 2'd1;
        end
        2'b11: begin
          if (count == 2'd1) begin
            entry0 <= rd_data;
          end else if (count == 2'd2) begin
            entry0 <= entry1;
            entry1 <= rd_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    assert (!(take && !arrive && count == 2'd0)) else $error("aec_pass_return: take without data");
    assert (!(arrive && !take && count == 2'd2)) else $error("aec_pass_return: overflow");
  end

endmodule
