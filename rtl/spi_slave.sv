// SPI mode 0 frame logic and the hand-off of each frame to the core domain.
module spi_slave (
    // spi domain
    input  logic        clk_spi,
    input  logic        rst_frame_n,   // spi_cs_n high
    input  logic        rst_spi_n,     // rst_n only
    input  logic        spi_mosi,
    output logic        spi_miso,

    // core domain
    input  logic        clk,
    input  logic        rst_hard_n,    // rst_n only
    input  logic        rst_n,         // core reset, soft reset included
    input  logic        scan_en,
    output logic        req_valid,
    output logic        req_write,
    output logic [6:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        rd_valid,
    input  logic [31:0] rd_data        // held by reg_bank until its next read
);

    // FRAME LOGIC
    logic [5:0]  bit_count;            // rising edges taken, saturates
    logic [30:0] shift_in;
    logic        cmd_read;
    logic [6:0]  cmd_addr;
    logic        read_handoff;
    logic        write_handoff;

    always_ff @(posedge clk_spi or negedge rst_frame_n) begin
        if (!rst_frame_n) begin
            bit_count <= '0;
            shift_in  <= '0;
        end else begin
            if (bit_count != 6'd63) begin
                bit_count <= bit_count + 6'd1;
            end
            shift_in <= {shift_in[29:0], spi_mosi};
        end
    end

    always_ff @(posedge clk_spi or negedge rst_frame_n) begin
        if (!rst_frame_n) begin
            cmd_read <= 1'b0;
            cmd_addr <= '0;
        end else if (bit_count == 6'd7) begin
            cmd_read <= shift_in[6];
            cmd_addr <= {shift_in[5:0], spi_mosi};
        end
    end

    assign read_handoff  = (bit_count == 6'd7) & shift_in[6];
    assign write_handoff = (bit_count == 6'd39) & !cmd_read;

    // HAND-OFF REGISTER
    logic        hand_write;
    logic [6:0]  hand_addr;
    logic [31:0] hand_data;
    logic        request_toggle;

    always_ff @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            hand_write     <= 1'b0;
            hand_addr      <= '0;
            hand_data      <= '0;
            request_toggle <= 1'b0;
        end else if (read_handoff) begin
            hand_write     <= 1'b0;
            hand_addr      <= {shift_in[5:0], spi_mosi};
            request_toggle <= !request_toggle;
        end else if (write_handoff) begin
            hand_write     <= 1'b1;
            hand_addr      <= cmd_addr;
            hand_data      <= {shift_in, spi_mosi};
            request_toggle <= !request_toggle;
        end
    end

    // READ DATA OUT
    logic        answer_toggle;
    logic        answer_sync;
    logic        answered;
    logic [31:0] shift_out;

    synchronizer u_sync_answer (
        .clk   (clk_spi),
        .rst_n (rst_spi_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    assign answered = (answer_sync == request_toggle);

    // MISO changes on falling edges; bit 31 is loaded on the edge that ends the dummy byte
    always_ff @(negedge clk_spi or negedge rst_frame_n) begin
        if (!rst_frame_n) begin
            shift_out <= '0;
        end else if ((bit_count == 6'd16) && cmd_read) begin
            shift_out <= answered ? rd_data : 32'd0;
        end else begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[31];

    // CORE SIDE OF THE HAND-OFF
    logic request_seen;
    logic last_seen;
    logic new_request;
    logic read_outstanding;

    synchronizer u_sync_request (
        .clk   (clk),
        .rst_n (rst_hard_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    always_ff @(posedge clk or negedge rst_hard_n) begin
        if (!rst_hard_n) begin
            last_seen <= 1'b0;
        end else begin
            last_seen <= request_seen;
        end
    end

    assign new_request = request_seen ^ last_seen;

    // A request seen during core reset is dropped; last_seen has followed it regardless
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= new_request;
        end
    end

    // The request toggle's synchronizer qualifies the hand-off word through this gate. It also
    // opens in reset, because a simulated flop whose reset is held from time 0 clears only on a
    // clock edge.
    logic request_enable;
    logic request_clk;

    assign request_enable = new_request | !rst_n;

    clock_gate u_request_gate (.clk(clk), .rst_n(rst_n), .enable(request_enable), .test_enable(scan_en), .gclk(request_clk));

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_write <= 1'b0;
            req_addr  <= '0;
            req_wdata <= '0;
        end else begin
            req_write <= hand_write;
            req_addr  <= hand_addr;
            req_wdata <= hand_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_outstanding <= 1'b0;
        end else if (new_request && !hand_write) begin
            read_outstanding <= 1'b1;
        end else if (rd_valid) begin
            read_outstanding <= 1'b0;
        end
    end

    // The answer lags the request only while a read is in the core, so a write, a
    // request dropped in reset or a read cut short by a reset never leaves it behind.
    // rd_data is then the cleared read register of reg_bank.
    always_ff @(posedge clk or negedge rst_hard_n) begin
        if (!rst_hard_n) begin
            answer_toggle <= 1'b0;
        end else if (rd_valid || !read_outstanding) begin
            answer_toggle <= last_seen;
        end
    end

endmodule
