// Serial CRC-24Q, one bit per cycle, first bit first.
module crc24q (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        enable,
    input  logic        data,
    output logic [23:0] crc
);

    localparam logic [23:0] POLYNOMIAL = 24'h864CFB;   // 0x1864CFB without its x^24 term

    logic feedback;
    logic crc_clk;
    logic crc_enable;

    assign feedback   = crc[23] ^ data;
    assign crc_enable = clear | enable;

    clock_gate u_crc_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (crc_enable),
        .test_enable (scan_en),
        .gclk        (crc_clk)
    );

    always_ff @(posedge crc_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= '0;
        end else if (clear) begin
            crc <= '0;
        end else begin
            crc <= {crc[22:0], 1'b0} ^ (feedback ? POLYNOMIAL : 24'd0);
        end
    end

endmodule
