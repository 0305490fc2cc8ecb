// Interval bound cone

module sst_interval_bound_cone #(
    parameter logic [17:0] INVERTED = 18'h0
) (
    input  logic [17:0] interval_taps,
    output logic        interval_above
);

    localparam logic [17:0] INTERVAL_MAX = 18'd171875;

    logic [17:0] interval_value;

    // Undo the taps that come from inverted copies
    // A bit set in INVERTED arrives from an inverter of the base, where that is the only copy of the bit whose
    // wire stays below Metal5.
    assign interval_value = interval_taps ^ INVERTED;

    assign interval_above = interval_value > INTERVAL_MAX;

endmodule
