// Readout merge stage

module sst_readout_merge (
    input  logic        select,
    input  logic [79:0] ro_data,
    input  logic [79:0] bus_in,
    output logic [79:0] bus_out
);

    assign bus_out = select ? ro_data : bus_in;

endmodule
