// Lane correlator

module sst_correlator (
    input  logic        clk,
    input  logic [23:0] x,
    input  logic [23:0] y,
    output logic [19:0] xx,
    output logic [19:0] yy,
    output logic [20:0] re,
    output logic [20:0] im
);

    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;

    logic        [22:0] xi_xi;
    logic        [22:0] xq_xq;
    logic        [22:0] yi_yi;
    logic        [22:0] yq_yq;
    logic signed [23:0] xi_yi;
    logic signed [23:0] xq_yq;
    logic signed [23:0] xq_yi;
    logic signed [23:0] xi_yq;

    logic [18:0] xi_xi_q;
    logic [18:0] xq_xq_q;
    logic [18:0] yi_yi_q;
    logic [18:0] yq_yq_q;
    logic [19:0] xi_yi_q;
    logic [19:0] xq_yq_q;
    logic [19:0] xq_yi_q;
    logic [19:0] xi_yq_q;
    logic [7:0]  round_up_q;

    // Decide the rounding of a product
    // A product p becomes p / 16 to the nearest integer with ties to even. A tie rounds up only when
    // bit 4, the lowest kept bit, is set.
    function automatic logic round_up(input logic [4:0] low);
        return low[3] & (low[4] | low[2] | low[1] | low[0]);
    endfunction

    // Split the samples
    assign x_i = x[23:12];
    assign x_q = x[11:0];
    assign y_i = y[23:12];
    assign y_q = y[11:0];

    // Multiply
    // The Im cross products are modules of their own, which synthesis builds apart, because the layout
    // places them in another band than the others, and logic shared with those would cross between them.
    assign xi_xi = x_i * x_i;
    assign xq_xq = x_q * x_q;
    assign yi_yi = y_i * y_i;
    assign yq_yq = y_q * y_q;
    assign xi_yi = x_i * y_i;
    assign xq_yq = x_q * y_q;

    sst_multiplier u_mul_xq_yi (.a(x_q), .b(y_i), .product(xq_yi));
    sst_multiplier u_mul_xi_yq (.a(x_i), .b(y_q), .product(xi_yq));

    // Register the products at L1
    // Each product is registered as p / 16 rounded down, with its round-up bit beside it. The increment
    // is added in the term sum at L2 to keep it off the end of the multiplier. The sign bit of a square
    // is always 0 and is not kept.
    always_ff @(posedge clk) begin
        xi_xi_q <= xi_xi[22:4];
        xq_xq_q <= xq_xq[22:4];
        yi_yi_q <= yi_yi[22:4];
        yq_yq_q <= yq_yq[22:4];
        xi_yi_q <= xi_yi[23:4];
        xq_yq_q <= xq_yq[23:4];
        xq_yi_q <= xq_yi[23:4];
        xi_yq_q <= xi_yq[23:4];
    end

    always_ff @(posedge clk) begin
        round_up_q[0] <= round_up(xi_xi[4:0]);
        round_up_q[1] <= round_up(xq_xq[4:0]);
        round_up_q[2] <= round_up(yi_yi[4:0]);
        round_up_q[3] <= round_up(yq_yq[4:0]);
        round_up_q[4] <= round_up(xi_yi[4:0]);
        round_up_q[5] <= round_up(xq_yq[4:0]);
        round_up_q[6] <= round_up(xq_yi[4:0]);
        round_up_q[7] <= round_up(xi_yq[4:0]);
    end

    // Sum the terms at L2
    // XX and YY are never negative and fit 20 unsigned bits. Re and Im are 21-bit signed.
    always_ff @(posedge clk) begin
        xx <= {1'b0, xi_xi_q} + {1'b0, xq_xq_q} + {19'h0, round_up_q[0]} + {19'h0, round_up_q[1]};
        yy <= {1'b0, yi_yi_q} + {1'b0, yq_yq_q} + {19'h0, round_up_q[2]} + {19'h0, round_up_q[3]};
        re <= {xi_yi_q[19], xi_yi_q} + {xq_yq_q[19], xq_yq_q} + {20'h0, round_up_q[4]} + {20'h0, round_up_q[5]};
        im <= {xq_yi_q[19], xq_yi_q} - {xi_yq_q[19], xi_yq_q} + {20'h0, round_up_q[6]} - {20'h0, round_up_q[7]};
    end

endmodule
