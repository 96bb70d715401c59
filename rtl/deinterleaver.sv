// Deinterleaver ping-pong port control for the two page-part memories.
module deinterleaver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic        write_bank,
    input  logic [4:0]  write_column,
    input  logic [2:0]  write_row,
    input  logic [3:0]  write_symbol,
    input  logic        read_valid,
    input  logic        read_bank,
    input  logic [4:0]  read_column,
    output logic [31:0] read_data,
    output logic        a_men,
    output logic        a_wen,
    output logic        a_ren,
    output logic [7:0]  a_addr,
    output logic [31:0] a_din,
    output logic [31:0] a_bm,
    input  logic [31:0] a_dout,
    output logic        b_men,
    output logic        b_wen,
    output logic        b_ren,
    output logic [7:0]  b_addr,
    output logic [31:0] b_din,
    output logic [31:0] b_bm,
    input  logic [31:0] b_dout
);

    logic       write_a;
    logic       write_b;
    logic       read_a;
    logic       read_b;
    logic [7:0] row_select;
    logic [4:0] a_column;
    logic [4:0] b_column;
    logic [3:0] a_symbol;
    logic [3:0] b_symbol;
    logic [7:0] a_mask;
    logic [7:0] b_mask;
    logic [2:0] bank_pipe;
    logic [31:0] a_data;
    logic [31:0] b_data;
    logic        pin_clk;
    logic        a_address_clk;
    logic        a_write_clk;
    logic        b_address_clk;
    logic        b_write_clk;
    logic        pin_enable;
    logic        a_address_enable;
    logic        b_address_enable;

    assign write_a    = write_valid & ~write_bank;
    assign write_b    = write_valid & write_bank;
    assign read_a     = read_valid & ~read_bank;
    assign read_b     = read_valid & read_bank;
    assign row_select = 8'd1 << write_row;

    // CHIP SELECTS AND STROBES
    // These load their next value on every edge, and the gate stays open for the cycle after an
    // access so that they fall.
    assign pin_enable = write_valid | read_valid | a_men | b_men;

    clock_gate u_pin_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pin_enable),
        .test_enable (scan_en),
        .gclk        (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
            a_wen <= 1'b0;
            a_ren <= 1'b0;
            b_men <= 1'b0;
            b_wen <= 1'b0;
            b_ren <= 1'b0;
        end else begin
            a_men <= write_a | read_a;
            a_wen <= write_a;
            a_ren <= read_a & ~write_a;
            b_men <= write_b | read_b;
            b_wen <= write_b;
            b_ren <= read_b & ~write_b;
        end
    end

    // MEMORY A PINS
    assign a_address_enable = write_a | read_a;

    clock_gate u_a_address_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (a_address_enable),
        .test_enable (scan_en),
        .gclk        (a_address_clk)
    );

    always_ff @(posedge a_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_column <= '0;
        end else if (write_a) begin
            a_column <= write_column;
        end else begin
            a_column <= read_column;
        end
    end

    clock_gate u_a_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write_a),
        .test_enable (scan_en),
        .gclk        (a_write_clk)
    );

    always_ff @(posedge a_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_symbol <= '0;
            a_mask   <= '0;
        end else begin
            a_symbol <= write_symbol;
            a_mask   <= row_select;
        end
    end

    // MEMORY B PINS
    assign b_address_enable = write_b | read_b;

    clock_gate u_b_address_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (b_address_enable),
        .test_enable (scan_en),
        .gclk        (b_address_clk)
    );

    always_ff @(posedge b_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_column <= '0;
        end else if (write_b) begin
            b_column <= write_column;
        end else begin
            b_column <= read_column;
        end
    end

    clock_gate u_b_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write_b),
        .test_enable (scan_en),
        .gclk        (b_write_clk)
    );

    always_ff @(posedge b_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_symbol <= '0;
            b_mask   <= '0;
        end else begin
            b_symbol <= write_symbol;
            b_mask   <= row_select;
        end
    end

    // Symbol repeated in every nibble, the mask picks its row.
    assign a_addr = {3'b000, a_column};
    assign b_addr = {3'b000, b_column};
    assign a_din  = {8{a_symbol}};
    assign b_din  = {8{b_symbol}};

    always_comb begin
        for (int nibble = 0; nibble < 8; nibble++) begin
            a_bm[4*nibble +: 4] = {4{a_mask[nibble]}};
            b_bm[4*nibble +: 4] = {4{b_mask[nibble]}};
        end
    end

    // READ CAPTURE AT THE PINS
    // Left on the free-running clock. The memory's clock pin joins the leaf of these registers,
    // which must therefore be ungated.
    always_ff @(posedge clk) begin
        a_data <= a_dout;
        b_data <= b_dout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_pipe <= '0;
        end else begin
            bank_pipe <= {bank_pipe[1:0], read_bank};
        end
    end

    assign read_data = bank_pipe[2] ? b_data : a_data;

endmodule
