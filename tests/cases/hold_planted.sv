// Flop clocked through a fabric gate, so that its clock arrives after the launching flop's.
module hold_planted (
    input  logic clk,
    input  logic enable,
    input  logic data_in,
    output logic data_out
);
    logic [5:0] stages;
    logic capture;
    (* keep *) logic late_clock;

    assign late_clock = clk & enable;

    always_ff @(posedge clk) stages <= {stages[4:0], data_in};
    always_ff @(posedge late_clock) capture <= stages[5];

    assign data_out = capture ^ stages[0];
endmodule
