// Pair-bus master multiplexer for the loop engine and the register bank.
module pair_arbiter #(
    parameter int NUM_CHANNELS = 6
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    // loop engine master
    input  logic                            eng_req,
    input  logic                            eng_write,
    input  logic [3:0]                      eng_chan,
    input  logic                            eng_code,
    input  logic [7:0]                      eng_addr,
    input  logic [31:0]                     eng_wdata,
    output logic [31:0]                     eng_rdata,
    output logic                            eng_ack,

    // register bank master
    input  logic                            reg_req,
    input  logic                            reg_write,
    input  logic [3:0]                      reg_chan,
    input  logic                            reg_code,
    input  logic [7:0]                      reg_addr,
    input  logic [31:0]                     reg_wdata,
    output logic [31:0]                     reg_rdata,
    output logic                            reg_ack,

    // pair bus
    output logic [NUM_CHANNELS/2-1:0]       bus_req,
    output logic                            bus_write,
    output logic [8:0]                      bus_addr,
    output logic [31:0]                     bus_wdata,
    input  logic [NUM_CHANNELS/2-1:0][31:0] bus_rdata,
    input  logic [NUM_CHANNELS/2-1:0]       bus_ack
);

    localparam int NUM_PAIRS = NUM_CHANNELS / 2;

    // Every gate also opens in reset. A simulated flop whose reset is held from time 0 clears only
    // on a clock edge.
    logic in_reset;

    assign in_reset = !rst_n;

    // PENDING REQUESTS
    // Bit 7 of an address is reserved and never reaches the bus
    logic [1:0]  addr_reserved_unused;

    assign addr_reserved_unused = {reg_addr[7], eng_addr[7]};

    logic        reg_pending;
    logic        eng_pending;
    logic        eng_held_write;
    logic [3:0]  eng_held_chan;
    logic        eng_held_code;
    logic [6:0]  eng_held_addr;
    logic [31:0] eng_held_wdata;
    logic        busy;
    logic        grant_reg;
    logic        grant_eng;

    assign grant_reg = !busy & reg_pending;
    assign grant_eng = !busy & !reg_pending & eng_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_pending <= 1'b0;
            eng_pending <= 1'b0;
        end else begin
            if (reg_req) begin
                reg_pending <= 1'b1;
            end else if (grant_reg) begin
                reg_pending <= 1'b0;
            end
            if (eng_req) begin
                eng_pending <= 1'b1;
            end else if (grant_eng) begin
                eng_pending <= 1'b0;
            end
        end
    end

    // The register bank holds its fields until its ack, so only its request is kept here
    logic engine_request_enable;
    logic engine_request_clk;

    assign engine_request_enable = eng_req | in_reset;

    clock_gate u_engine_request_gate (.clk(clk), .rst_n(rst_n), .enable(engine_request_enable), .test_enable(scan_en), .gclk(engine_request_clk));

    always_ff @(posedge engine_request_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_held_write <= 1'b0;
            eng_held_chan  <= '0;
            eng_held_code  <= 1'b0;
            eng_held_addr  <= '0;
            eng_held_wdata <= '0;
        end else begin
            eng_held_write <= eng_write;
            eng_held_chan  <= eng_chan;
            eng_held_code  <= eng_code;
            eng_held_addr  <= eng_addr[6:0];
            eng_held_wdata <= eng_wdata;
        end
    end

    // GRANTED ACCESS
    logic                 grant;
    logic                 sel_write;
    logic [3:0]           sel_chan;
    logic                 sel_code;
    logic [6:0]           sel_addr;
    logic [31:0]          sel_wdata;
    logic                 sel_in_range;
    logic [NUM_PAIRS-1:0] sel_pair;

    assign grant     = grant_reg | grant_eng;
    assign sel_write = grant_reg ? reg_write       : eng_held_write;
    assign sel_chan  = grant_reg ? reg_chan        : eng_held_chan;
    assign sel_code  = grant_reg ? reg_code        : eng_held_code;
    assign sel_addr  = grant_reg ? reg_addr[6:0]   : eng_held_addr;
    assign sel_wdata = grant_reg ? reg_wdata       : eng_held_wdata;

    assign sel_in_range = (sel_chan < 4'(NUM_CHANNELS));

    always_comb begin
        for (int k = 0; k < NUM_PAIRS; k++) begin
            sel_pair[k] = (sel_chan[3:1] == 3'(k));
        end
    end

    // BUS OUTPUTS
    logic owner_reg;
    logic local_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_req   <= '0;
            local_ack <= 1'b0;
        end else begin
            bus_req   <= (grant && sel_in_range) ? sel_pair : '0;
            local_ack <= grant & !sel_in_range;
        end
    end

    logic bus_access_enable;
    logic bus_access_clk;

    assign bus_access_enable = grant | in_reset;

    clock_gate u_bus_access_gate (.clk(clk), .rst_n(rst_n), .enable(bus_access_enable), .test_enable(scan_en), .gclk(bus_access_clk));

    always_ff @(posedge bus_access_clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_reg <= 1'b0;
            bus_write <= 1'b0;
            bus_addr  <= '0;
            bus_wdata <= '0;
        end else begin
            owner_reg <= grant_reg;
            bus_write <= sel_write;
            bus_addr  <= sel_code ? {1'b1, sel_chan[0], sel_addr[6:0]}
                                  : {2'b00, sel_chan[0], sel_addr[5:0]};
            bus_wdata <= sel_wdata;
        end
    end

    // ACK RETURN
    logic        ack_any;
    logic [31:0] rdata_any;
    logic        done;
    logic [31:0] rdata_q;

    always_comb begin
        rdata_any = '0;
        for (int k = 0; k < NUM_PAIRS; k++) begin
            rdata_any = rdata_any | (bus_rdata[k] & {32{bus_ack[k]}});
        end
    end

    assign ack_any = (|bus_ack) | local_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (grant) begin
            busy <= 1'b1;
        end else if (ack_any) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= ack_any & busy;
        end
    end

    logic read_return_enable;
    logic read_return_clk;

    assign read_return_enable = ack_any | in_reset;

    clock_gate u_read_return_gate (.clk(clk), .rst_n(rst_n), .enable(read_return_enable), .test_enable(scan_en), .gclk(read_return_clk));

    always_ff @(posedge read_return_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= rdata_any;
        end
    end

    assign eng_ack   = done & !owner_reg;
    assign reg_ack   = done & owner_reg;
    assign eng_rdata = rdata_q;
    assign reg_rdata = rdata_q;

endmodule
