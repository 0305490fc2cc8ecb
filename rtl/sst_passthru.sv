// Filterbank to beamformer pass-through

module sst_passthru (
    input  logic         clk,
    input  logic         rst,
    input  logic         fb_valid,
    input  logic         fb_sync,
    input  logic [8:0]   fb_subband,
    input  logic [191:0] fb_data,
    output logic [8:0]   s1_subband,
    output logic [191:0] s1_data,
    output logic         bf_valid,
    output logic         bf_sync,
    output logic [8:0]   bf_subband,
    output logic [191:0] bf_data
);

    logic s1_valid;
    logic s1_sync;

    // Register S1 at the west pins
    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_sync <= 1'b0;
        end else begin
            s1_valid <= fb_valid;
            s1_sync <= fb_sync;
        end
    end

    always_ff @(posedge clk) begin
        s1_subband <= fb_subband;
        s1_data <= fb_data;
    end

    // Register S2 at the east pins
    always_ff @(posedge clk) begin
        if (rst) begin
            bf_valid <= 1'b0;
            bf_sync <= 1'b0;
        end else begin
            bf_valid <= s1_valid;
            bf_sync <= s1_sync;
        end
    end

    always_ff @(posedge clk) begin
        bf_subband <= s1_subband;
        bf_data <= s1_data;
    end

endmodule
