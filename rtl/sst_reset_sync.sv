// Reset synchronizers and crossing flush

module sst_reset_sync (
    input  logic core_clk,
    input  logic net_clk,
    input  logic core_rst_n,
    input  logic net_rst_n,
    output logic core_rst,
    output logic core_flush,
    output logic core_net_down,
    output logic net_rst,
    output logic net_flush,
    output logic net_close,
    output logic net_down_q
);

    logic       core_pin_high;
    logic       core_req;
    logic       core_down;
    logic [1:0] core_down_older;
    logic       core_rst_next;
    logic       net_down_seen;

    logic       net_pin_high;
    logic       net_req;
    logic       net_down;
    logic [9:0] net_down_older;
    logic       net_rst_next;
    logic       core_down_seen;

    // Core reset request
    sst_sync u_core_pin_sync (
        .clk(core_clk),
        .d(core_rst_n),
        .q(core_pin_high)
    );

    assign core_req = ~core_pin_high;

    // Age the request
    // A shift register rather than a counter lets the reset resolve from an unknown power-up state. Its first
    // stage is core_down, which falls with core_rst, one edge earlier than core_req | core_rst would, to keep
    // the reopening of the net ports within 8 net_clk cycles with a metastable cycle.
    always_ff @(posedge core_clk) begin
        core_down <= core_req;
        core_down_older <= {core_down_older[0], core_down};
    end

    // Assert after 4 cycles of request, release at once
    assign core_rst_next = core_req & (core_rst | (core_down & (&core_down_older)));

    sst_sync u_net_down_sync (
        .clk(core_clk),
        .d(net_down),
        .q(net_down_seen)
    );

    always_ff @(posedge core_clk) begin
        core_rst <= core_rst_next;
        core_flush <= core_rst_next | net_down_seen;
        core_net_down <= net_down_seen;
    end

    // Net reset request
    sst_sync u_net_pin_sync (
        .clk(net_clk),
        .d(net_rst_n),
        .q(net_pin_high)
    );

    assign net_req = ~net_pin_high;

    // Age the request, first stage to the core side
    always_ff @(posedge net_clk) begin
        net_down <= net_req;
        net_down_older <= {net_down_older[8:0], net_down};
    end

    // Assert after 12 cycles of request, release at once
    // The delay lets the core side see net_down and flush its side of both FIFOs at least 3 core cycles first.
    assign net_rst_next = net_req & (net_rst | (net_down & (&net_down_older)));

    sst_sync u_core_down_sync (
        .clk(net_clk),
        .d(core_down),
        .q(core_down_seen)
    );

    // Close the ports before any flush or reset
    // net_close also covers the request itself and stays high one edge past net_rst, so the net logic is out of
    // reset before the ports open. net_down_q is the same register for the net reset alone, so the transmit
    // stream tells a net reset from a core reset by the request itself.
    always_ff @(posedge net_clk) begin
        net_rst <= net_rst_next;
        net_flush <= net_rst_next | core_down_seen;
        net_close <= net_req | net_rst | core_down_seen;
        net_down_q <= net_req | net_rst;
    end

endmodule
