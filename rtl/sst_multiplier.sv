// Signed 12 x 12 product

module sst_multiplier (
    input  logic signed [11:0] a,
    input  logic signed [11:0] b,
    output logic signed [23:0] product
);

    assign product = a * b;

endmodule
