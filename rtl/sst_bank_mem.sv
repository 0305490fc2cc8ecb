// Lane bank memory

module sst_bank_mem (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         read_enable,
    input  logic [9:0]   read_addr,
    output logic [159:0] read_data,
    input  logic         write_enable,
    input  logic [9:0]   write_addr,
    input  logic [159:0] write_data
);

    logic [31:0] slice_write [5];
    logic [31:0] slice_read [5];

    // Slice the word
    // The word is {XX, YY, Re, Im} with XX in bits 159:120. Macro 0 faces the main region, macros 1 and 2
    // face band 1, and macros 3 and 4 face band 2. XX and Re each lie whole within one band. Im and YY
    // keep their low 24 bits, where the term is added, in one region and only their top bits in the
    // neighbouring one. The carry into those top bits is then the only accumulate signal that must cross
    // two macros.
    //   macro 0  Im[31:0]
    //   macro 1  Re[23:0], Im[39:32]
    //   macro 2  YY[39:24], Re[39:24]
    //   macro 3  YY[23:0], XX[7:0]
    //   macro 4  XX[39:8]
    assign slice_write[0] = write_data[31:0];
    assign slice_write[1] = write_data[63:32];
    assign slice_write[2] = {write_data[119:104], write_data[79:64]};
    assign slice_write[3] = {write_data[103:80], write_data[127:120]};
    assign slice_write[4] = write_data[159:128];

    // Gather the read word
    assign read_data[31:0] = slice_read[0];
    assign read_data[63:32] = slice_read[1];
    assign read_data[79:64] = slice_read[2][15:0];
    assign read_data[119:104] = slice_read[2][31:16];
    assign read_data[103:80] = slice_read[3][31:8];
    assign read_data[127:120] = slice_read[3][7:0];
    assign read_data[159:128] = slice_read[4];

    // Place the macros from the main region upwards
    sst_sram_2p u_sram0 (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(slice_read[0]),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(slice_write[0])
    );

    sst_sram_2p u_sram1 (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(slice_read[1]),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(slice_write[1])
    );

    sst_sram_2p u_sram2 (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(slice_read[2]),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(slice_write[2])
    );

    sst_sram_2p u_sram3 (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(slice_read[3]),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(slice_write[3])
    );

    sst_sram_2p u_sram4 (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(slice_read[4]),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(slice_write[4])
    );

endmodule
