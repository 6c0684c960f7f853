// Crossbar of five 260-bit beat multiplexers, selected by the pipelined grant.
module pfu_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          run,             // checks only

  input  logic [4:0]    grant_valid,
  input  logic [24:0]   grant_select,    // one-hot input per egress
  input  logic [9:0]    grant_class,
  input  logic [9:0]    grant_length,

  input  logic [1299:0] beat_in,         // read data register of each ingress
  output logic [1299:0] beat_out,        // beat for each egress

  output logic [4:0]    arrive_valid,
  output logic [9:0]    arrive_class,
  output logic [9:0]    arrive_length,
  output logic [4:0]    arrive_soon
);

  localparam int PORTS = 5;

  // SELECT PIPELINE
  // The select follows the beat through the buffer read and the read data register.
  logic [4:0]  read_valid_q;
  logic [24:0] read_select_q;
  logic [9:0]  read_class_q;
  logic [9:0]  read_length_q;
  logic [24:0] mux_select_q;

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (!rst_n) begin
        read_valid_q[o] <= 1'b0;
        arrive_valid[o] <= 1'b0;
      end else begin
        read_valid_q[o] <= grant_valid[o];
        arrive_valid[o] <= read_valid_q[o];
      end
      if (grant_valid[o]) begin
        read_select_q[5*o +: 5] <= grant_select[5*o +: 5];
        read_class_q[2*o +: 2] <= grant_class[2*o +: 2];
        read_length_q[2*o +: 2] <= grant_length[2*o +: 2];
      end
      if (read_valid_q[o]) begin
        mux_select_q[5*o +: 5] <= read_select_q[5*o +: 5];
        arrive_class[2*o +: 2] <= read_class_q[2*o +: 2];
        arrive_length[2*o +: 2] <= read_length_q[2*o +: 2];
      end
    end
  end

  assign arrive_soon = read_valid_q;

  // BEAT MULTIPLEXERS
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      beat_out[260*o +: 260] = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (mux_select_q[5*o+i]) begin
          beat_out[260*o +: 260] = beat_out[260*o +: 260] | beat_in[260*i +: 260];
        end
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && run) begin
      for (int o = 0; o < PORTS; o++) begin
        assert (!grant_valid[o] || (grant_select[5*o +: 5] != 5'd0
                                   && (grant_select[5*o +: 5] & (grant_select[5*o +: 5] - 5'd1)) == 5'd0));
      end
    end
  end

endmodule
