// Readout merge stage

module sst_readout_merge (
    input  logic         pop,
    input  logic [159:0] ro_data,
    input  logic [159:0] bus_in,
    output logic [159:0] bus_out
);

    assign bus_out = pop ? ro_data : bus_in;

endmodule
