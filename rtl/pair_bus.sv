// Register slave of the pair, holding every input and output register of the partition.
module pair_bus (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [1:0]  smp_i,
    input  logic [1:0]  smp_q,
    input  logic        bus_req,
    input  logic        bus_write,
    input  logic [8:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    input  logic [1:0]  bus_sleep,
    output logic [31:0] bus_rdata,
    output logic        bus_ack,
    output logic [1:0]  epoch_evt,

    output logic        sample_valid,
    output logic [1:0]  sample_i,
    output logic [1:0]  sample_q,
    output logic [1:0]  channel_sleep,

    output logic [1:0]  write_strobe,
    output logic [5:0]  write_register,
    output logic [31:0] write_data,
    output logic [31:0] load_prev,
    output logic [31:0] load_cur,
    output logic [31:0] load_next,
    output logic [5:0]  read_register,
    input  logic [31:0] read_data_0,
    input  logic [31:0] read_data_1,
    input  logic [1:0]  channel_epoch,

    output logic        code_req,
    output logic        code_write,
    output logic [7:0]  code_addr,
    output logic [31:0] code_wdata,
    input  logic        code_grant,
    input  logic [31:0] code_rdata,

    input  logic        scan_en
);

    localparam logic [5:0] REG_CODE_CHIP = 6'h04;
    localparam logic [5:0] REG_STATUS    = 6'h0A;

    // INPUT REGISTERS
    logic        access;        // bus_req one cycle later
    logic        access_write;
    logic [8:0]  access_addr;
    logic [31:0] access_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid  <= 1'b0;
            sample_i      <= '0;
            sample_q      <= '0;
            channel_sleep <= '0;
            access        <= 1'b0;
        end else begin
            sample_valid  <= smp_valid;
            sample_i      <= smp_i;
            sample_q      <= smp_q;
            channel_sleep <= bus_sleep;
            access        <= bus_req;
        end
    end

    // Request fields
    // The enable is the bus_req pin itself. It leaves a register at the top and meets no logic
    // on its way to the gate, so it fits the pin's input budget.
    logic request_enable;
    logic request_clk;

    assign request_enable = bus_req;

    clock_gate u_request_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr  <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= bus_write;
            access_addr  <= bus_addr;
            access_wdata <= bus_wdata;
        end
    end

    // ACCESS DECODE
    logic       access_channel;
    logic       register_access;
    logic       code_access;
    logic       register_read;
    logic       register_write;
    logic       chip_write;

    assign access_channel  = access_addr[6];
    assign register_access = access && !access_addr[8];
    assign code_access     = access && access_addr[8];
    assign register_read   = register_access && !access_write;
    assign register_write  = register_access && access_write && !access_addr[7] && access_addr[5:0] != REG_CODE_CHIP;
    assign chip_write      = register_access && access_write && !access_addr[7] && access_addr[5:0] == REG_CODE_CHIP;

    assign write_register = access_addr[5:0];
    assign write_data     = access_wdata;
    assign read_register  = access_addr[5:0];

    // CODE ACCESS STATE
    // A CODE_CHIP write first reads the words before, at and after the new chip.
    logic       code_open;      // plain code access waiting for its grant
    logic       chip_loading;   // window reads of a CODE_CHIP write not all granted
    logic [1:0] chip_issued;
    logic       read_granted;   // plain code read granted one cycle ago
    logic       read_returning; // its data is in code_rdata
    logic [2:0] load_granted;   // window read granted one cycle ago, one-hot by word
    logic [1:0] load_returning; // word before or at the chip is in code_rdata

    logic [6:0]  load_word;
    logic [6:0]  load_offset_word;
    logic        code_wanted;

    assign load_word = (access_wdata[11:2] == 10'h3FF) ? 7'd0 : access_wdata[11:5];

    always_comb begin
        case (chip_issued)
            2'd0: load_offset_word = load_word - 7'd1;
            2'd1: load_offset_word = load_word;
            default: load_offset_word = load_word + 7'd1;
        endcase
    end

    assign code_wanted = code_access || code_open;
    assign code_req    = code_wanted || chip_loading || chip_write;
    assign code_write  = code_wanted && access_write;
    assign code_addr   = code_wanted ? access_addr[7:0] : {access_channel, load_offset_word};
    assign code_wdata  = access_wdata;

    logic load_done;

    assign load_done = code_grant && !code_wanted && chip_issued == 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_open      <= 1'b0;
            chip_loading   <= 1'b0;
            chip_issued    <= '0;
            read_granted   <= 1'b0;
            read_returning <= 1'b0;
            load_granted   <= '0;
            load_returning <= '0;
        end else begin
            code_open      <= code_wanted && !code_grant;
            read_granted   <= code_wanted && code_grant && !access_write;
            read_returning <= read_granted;

            if (chip_write) begin
                chip_loading <= 1'b1;
            end else if (load_done) begin
                chip_loading <= 1'b0;
            end

            if (load_done) begin
                chip_issued <= 2'd0;
            end else if (code_grant && !code_wanted && (chip_loading || chip_write)) begin
                chip_issued <= chip_issued + 2'd1;
            end

            load_granted[0] <= code_grant && !code_wanted && (chip_loading || chip_write) && chip_issued == 2'd0;
            load_granted[1] <= code_grant && !code_wanted && chip_loading && chip_issued == 2'd1;
            load_granted[2] <= load_done;
            load_returning  <= load_granted[1:0];
        end
    end

    // WINDOW WORDS
    logic load_prev_enable;
    logic load_prev_clk;
    logic load_cur_enable;
    logic load_cur_clk;

    assign load_prev_enable = load_returning[0];
    assign load_cur_enable  = load_returning[1];

    clock_gate u_load_prev_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_prev_enable),
        .test_enable (scan_en),
        .gclk        (load_prev_clk)
    );

    always_ff @(posedge load_prev_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_prev <= '0;
        end else begin
            load_prev <= code_rdata;
        end
    end

    clock_gate u_load_cur_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_cur_enable),
        .test_enable (scan_en),
        .gclk        (load_cur_clk)
    );

    always_ff @(posedge load_cur_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_cur <= '0;
        end else begin
            load_cur <= code_rdata;
        end
    end

    assign load_next = code_rdata;

    // CHANNEL WRITE STROBE
    // A CODE_CHIP write is applied in the cycle in which its last word is in code_rdata.
    logic       strobe_pending;
    logic [1:0] strobe_d;

    assign strobe_pending = register_write || load_granted[2];
    assign strobe_d[0]    = strobe_pending && !access_channel;
    assign strobe_d[1]    = strobe_pending && access_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_strobe <= '0;
        end else begin
            write_strobe <= strobe_d;
        end
    end

    // READ DATA AND ACKNOWLEDGE
    logic [31:0] register_data;
    logic        ignored_write;   // reserved register address, acknowledged like a write
    logic        ack_d;

    always_comb begin
        register_data = access_channel ? read_data_1 : read_data_0;
        if (access_addr[7]) begin
            register_data = '0;
        end else if (access_addr[5:0] == REG_STATUS) begin
            register_data[16] = channel_sleep[access_channel];
        end
    end

    assign ack_d = register_read
                || (|write_strobe)
                || ignored_write
                || (code_wanted && code_grant && access_write)
                || read_returning;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack       <= 1'b0;
            ignored_write <= 1'b0;
        end else begin
            bus_ack       <= ack_d;
            ignored_write <= register_access && access_write && access_addr[7];
        end
    end

    logic rdata_enable;
    logic rdata_clk;

    assign rdata_enable = register_read || read_returning;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (rdata_enable),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_rdata <= '0;
        end else begin
            bus_rdata <= register_read ? register_data : code_rdata;
        end
    end

    // EPOCH EVENTS
    // A sleeping channel holds its pipeline, so its pending epoch is masked until it wakes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_evt <= '0;
        end else begin
            epoch_evt <= channel_epoch & ~channel_sleep;
        end
    end

endmodule
