// Code memory of the pair, shared by the channels' word fetches and the register bus.
module code_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  channel_sleep,
    input  logic        fetch_req_0,
    input  logic [6:0]  fetch_word_0,
    input  logic        fetch_req_1,
    input  logic [6:0]  fetch_word_1,
    output logic [1:0]  fetch_valid,
    output logic [6:0]  fetch_tag,

    input  logic        bus_req,
    input  logic        bus_write,
    input  logic [7:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_grant,

    output logic [31:0] read_data,

    input  logic        scan_en
);

    // ARBITRATION
    // A channel with a read open is not served again until its response is out.
    logic       issued_valid;
    logic       issued_channel;
    logic [6:0] issued_word;
    logic       returning_valid;
    logic       returning_channel;
    logic [6:0] returning_word;
    logic [1:0] open_read;
    logic [1:0] eligible;
    logic       grant_0;
    logic       grant_1;

    assign open_read[0] = (issued_valid && !issued_channel) || (returning_valid && !returning_channel);
    assign open_read[1] = (issued_valid && issued_channel) || (returning_valid && returning_channel);
    assign eligible[0]  = fetch_req_0 && !channel_sleep[0] && !open_read[0];
    assign eligible[1]  = fetch_req_1 && !channel_sleep[1] && !open_read[1];
    assign grant_0      = eligible[0];
    assign grant_1      = eligible[1] && !eligible[0];
    assign bus_grant    = bus_req && !eligible[0] && !eligible[1];

    // MACRO
    logic        memory_enable;
    logic        memory_write;
    logic        memory_read;
    logic [7:0]  memory_addr;
    logic [31:0] memory_dout;

    assign memory_enable = grant_0 || grant_1 || bus_grant;
    assign memory_write  = bus_grant && bus_write;
    assign memory_read   = grant_0 || grant_1 || (bus_grant && !bus_write);

    always_comb begin
        if (grant_0) begin
            memory_addr = {1'b0, fetch_word_0};
        end else if (grant_1) begin
            memory_addr = {1'b1, fetch_word_1};
        end else begin
            memory_addr = bus_addr;
        end
    end

    ram_256x32 u_code (
        .clk  (clk),
        .men  (memory_enable),
        .wen  (memory_write),
        .ren  (memory_read),
        .addr (memory_addr),
        .din  (bus_wdata),
        .bm   ({32{1'b1}}),
        .dout (memory_dout)
    );

    // READ CAPTURE
    // Captured straight from the macro pins, because the read data arrives late in the cycle.
    // The macro holds its output between reads and every user takes read_data only in the
    // cycle after a read, so it is clocked only then.
    logic read_issued;
    logic capture_enable;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= memory_read;
        end
    end

    assign capture_enable = read_issued;

    clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= memory_dout;
        end
    end

    // RESPONSE TAGS
    // Channel and word are clocked only with their valid flag, and read only with it.
    logic issued_enable;
    logic issued_clk;
    logic returning_enable;
    logic returning_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid    <= 1'b0;
            returning_valid <= 1'b0;
        end else begin
            issued_valid    <= grant_0 || grant_1;
            returning_valid <= issued_valid;
        end
    end

    assign issued_enable    = grant_0 || grant_1;
    assign returning_enable = issued_valid;

    clock_gate u_issued_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (issued_enable),
        .test_enable (scan_en),
        .gclk        (issued_clk)
    );

    always_ff @(posedge issued_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_channel <= 1'b0;
            issued_word    <= '0;
        end else begin
            issued_channel <= grant_1;
            issued_word    <= grant_1 ? fetch_word_1 : fetch_word_0;
        end
    end

    clock_gate u_returning_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (returning_enable),
        .test_enable (scan_en),
        .gclk        (returning_clk)
    );

    always_ff @(posedge returning_clk or negedge rst_n) begin
        if (!rst_n) begin
            returning_channel <= 1'b0;
            returning_word    <= '0;
        end else begin
            returning_channel <= issued_channel;
            returning_word    <= issued_word;
        end
    end

    assign fetch_valid[0] = returning_valid && !returning_channel;
    assign fetch_valid[1] = returning_valid && returning_channel;
    assign fetch_tag      = returning_word;

endmodule
