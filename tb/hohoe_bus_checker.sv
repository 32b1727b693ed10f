module hohoe_bus_checker (
  input  logic         clock,
  output logic [575:0] bus_in,
  input  logic [575:0] bus_out
);

  import hohoe_tb_pkg::*;

  localparam int DEPTH = 6;

  logic [575:0] history [DEPTH];
  int           samples;

  initial begin
    bus_in = '0;
    samples = 0;
    bus_latency = -1;
    bus_words_checked = 0;
  end

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int k = 0; k < 18; k++)
      word[32*k +: 32] = $urandom;
    return word;
  endfunction

  // history[k] is the word that was on bus_in k cycles before the current one
  always @(posedge clock) begin
    for (int k = DEPTH - 1; k > 0; k--)
      history[k] = history[k-1];
    history[0] = bus_in;
    if (samples < DEPTH)
      samples++;

    if (samples == DEPTH) begin
      bus_latency = -1;
      for (int k = DEPTH - 1; k >= 0; k--)
        if (bus_out === history[k])
          bus_latency = k;
      if (bus_out !== history[2])
        fail($sformatf("through-bus word lost or late (seen after %0d cycles)", bus_latency));
      bus_words_checked++;
    end

    bus_in <= random_word();
  end

endmodule
