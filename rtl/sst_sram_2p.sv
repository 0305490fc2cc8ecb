// Two-port SRAM slice

module sst_sram_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data
);

    logic        read_select;
    logic        write_allowed;
    logic        write_select;
    logic [31:0] macro_dout;
    logic [31:0] rd_q;

    // Gate the enables
    // The macros stay disabled during scan shift, and nothing is written while test_mode is high.
    assign read_select = read_enable & ~scan_en;
    assign write_allowed = write_enable & ~test_mode;
    assign write_select = write_allowed & ~scan_en;

    // Macro
    // Port A only reads and port B only writes. The datasheet requires A_DLY and B_DLY tied high.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(read_select),
        .A_WEN(1'b0),
        .A_REN(1'b1),
        .A_ADDR(read_addr),
        .A_DIN(32'h0),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(32'hffff_ffff),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'h0),
        .A_BIST_DIN(32'h0),
        .A_BIST_BM(32'h0),
        .B_CLK(clk),
        .B_MEN(write_select),
        .B_WEN(write_allowed),
        .B_REN(1'b0),
        .B_ADDR(write_addr),
        .B_DIN(write_data),
        .B_DLY(1'b1),
        // verilator lint_off PINCONNECTEMPTY
        .B_DOUT(),
        // verilator lint_on PINCONNECTEMPTY
        .B_BM(32'hffff_ffff),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(10'h0),
        .B_BIST_DIN(32'h0),
        .B_BIST_BM(32'h0)
    );

    // Register the read data
    // rd_q takes A_DOUT with no mux or enable in front and must be placed at the macro pins. The read
    // access leaves under 2 ns of the cycle for the wire and the setup.
    always_ff @(posedge clk) begin
        rd_q <= macro_dout;
    end

    assign read_data = rd_q;

endmodule
