// Inversionless Berlekamp-Massey solver and error evaluator for RS(126,110).
module fec_keyeq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] syndromes,   // held from start until done
  output logic         done,        // pulse, results held until the next start
  output logic [71:0]  locator,     // lambda_j in 8j+7:8j
  output logic [63:0]  evaluator,   // omega_i in 8i+7:8i
  output logic [4:0]   length       // LFSR length L
);

  import gf_pkg::*;

  localparam int ITERATION_STEPS = 32;   // two cycles for each of 16 syndromes
  localparam int LAST_STEP       = ITERATION_STEPS + 8 - 1;

  logic       busy;
  logic [5:0] step;
  logic [3:0] iteration;
  logic       updating;
  logic       evaluating;

  assign iteration  = step[4:1];
  assign updating   = busy && step < 6'(ITERATION_STEPS) && step[0];
  assign evaluating = busy && step >= 6'(ITERATION_STEPS);

  logic [7:0] lambda [9];
  logic [7:0] previous [8];   // B, the locator before the last length change
  logic [7:0] gamma;
  logic [7:0] delta;
  logic [7:0] window [9];     // S_(r-j) in entry j
  logic [3:0] feed_index;
  logic [7:0] feed;

  assign feed = syndromes[8*feed_index +: 8];

  // SHARED MULTIPLIERS
  // The nine lambda products serve the discrepancy, the gamma scaling and the
  // evaluator in turn.
  logic [7:0] scaled [9];
  logic [7:0] correction [9];
  logic [7:0] sum;

  always_comb begin
    sum = 8'h00;
    for (int j = 0; j < 9; j++) begin
      scaled[j] = gf_mul(lambda[j], updating ? gamma : window[j]);
      sum = sum ^ scaled[j];
    end
    correction[0] = 8'h00;
    for (int j = 1; j < 9; j++) correction[j] = gf_mul(delta, previous[j-1]);
  end

  logic length_change;
  assign length_change = delta != 8'h00 && {length, 1'b0} <= {2'b00, iteration};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 6'(LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == 6'(LAST_STEP)) busy <= 1'b0;
      end
    end

  // ITERATIONS
  always_ff @(posedge clk)
    if (start) begin
      for (int j = 0; j < 9; j++) lambda[j] <= (j == 0) ? 8'h01 : 8'h00;
      for (int j = 0; j < 8; j++) previous[j] <= (j == 0) ? 8'h01 : 8'h00;
      gamma  <= 8'h01;
      length <= '0;
    end else if (updating) begin
      for (int j = 0; j < 9; j++) lambda[j] <= scaled[j] ^ correction[j];
      if (length_change) begin
        for (int j = 0; j < 8; j++) previous[j] <= lambda[j];
        gamma  <= delta;
        length <= 5'(iteration) + 5'd1 - length;
      end else begin
        previous[0] <= 8'h00;
        for (int j = 1; j < 8; j++) previous[j] <= previous[j-1];
      end
    end

  always_ff @(posedge clk)
    if (busy && !step[0] && !evaluating) delta <= sum;

  always_ff @(posedge clk)
    if (evaluating) evaluator[8*step[2:0] +: 8] <= sum;

  // SYNDROME WINDOW
  // After the last iteration the window restarts from S_0 for the evaluator
  // products omega_i = sum of lambda_j S_(i-j).
  always_ff @(posedge clk)
    if (start || (updating && iteration == 4'd15)) begin
      window[0] <= syndromes[7:0];
      for (int j = 1; j < 9; j++) window[j] <= 8'h00;
      feed_index <= 4'd1;
    end else if (updating || evaluating) begin
      window[0] <= feed;
      for (int j = 1; j < 9; j++) window[j] <= window[j-1];
      feed_index <= feed_index + 4'd1;
    end

  always_comb
    for (int j = 0; j < 9; j++) locator[8*j +: 8] = lambda[j];

endmodule
