module reset_proof #(
  parameter int LOW_EDGES = 16          // shortest rst_n pulse, in clk rising edges
) (
  input logic clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic test_mode
);

  logic trigger;

  // Other inputs, and the outputs of the cut instances, stay free
  miter u_miter (
    .in_clk       (clk),
    .in_rst_n     (rst_n),
    .in_axi_rst_n (axi_rst_n),
    .in_test_mode (test_mode),
    .trigger      (trigger)
  );

  // INPUT RULES
  logic       first = 1'b1;
  logic       clk_q;
  logic       rst_n_q;
  logic       test_mode_q;
  logic [4:0] low_edges = '0;           // clk rising edges with rst_n low
  logic       armed = 1'b0;

  always @($global_clock) begin
    first <= 1'b0;
    clk_q <= clk;
    rst_n_q <= rst_n;
    test_mode_q <= test_mode;
    if (rst_n) begin
      low_edges <= '0;
    end else if (clk && !clk_q && low_edges != 5'd31) begin
      low_edges <= low_edges + 5'd1;
    end
    if (low_edges >= 5'(LOW_EDGES)) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (first) begin
      assume (!rst_n && !axi_rst_n);
    end else begin
      assume (clk != clk_q);
      assume (test_mode == test_mode_q);
      if (rst_n && !rst_n_q) begin
        assume (low_edges >= 5'(LOW_EDGES));
      end
    end
    if (armed) begin
      assert (!trigger);
    end
  end

endmodule
