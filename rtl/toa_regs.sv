// Configuration registers

module toa_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_req,
    input  logic        ring_write,
    input  logic [7:0]  ring_addr,
    input  logic [31:0] ring_wdata,
    output logic        core_ack,
    output logic        core_active,
    output logic [31:0] core_rdata,
    output logic        core_status,
    output logic        run,
    output logic [11:0] weight_cfg,
    output logic [31:0] energy_floor,
    input  logic        idle,
    input  logic        reply_done,
    input  logic        malformed_done,
    output logic        tmpl_write,
    output logic [8:0]  tmpl_waddr,
    output logic [31:0] tmpl_wdata
);

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_TMPL_ADDR = 8'h02;
    localparam logic [7:0] ADDR_TMPL_DATA = 8'h03;
    localparam logic [7:0] ADDR_WEIGHT_CFG = 8'h04;
    localparam logic [7:0] ADDR_ENERGY_FLOOR = 8'h05;
    localparam logic [7:0] ADDR_REPLY_COUNT = 8'h06;
    localparam logic [7:0] ADDR_MALFORMED_COUNT = 8'h07;
    localparam logic [7:0] ADDR_ID = 8'h08;
    localparam logic [31:0] BLOCK_ID = 32'h544F_4101;

    logic        request;
    logic        capture;
    logic        pending;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_data;
    logic        write_ctrl;
    logic        write_status;
    logic        write_tmpl_addr;
    logic        write_tmpl_data;
    logic        write_weight_cfg;
    logic        write_energy_floor;
    logic        tmpl_accept;
    logic        tmpl_dropped;
    logic        tmpl_drop_sticky;
    logic [8:0]  tmpl_addr;
    logic [31:0] reply_count;
    logic [31:0] malformed_count;
    logic [31:0] read_value;

    // Synchronize the ring's request
    toa_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_req),
        .q     (request)
    );

    // Capture the held access once per request
    assign capture = request && !core_ack && !pending;

    always_ff @(posedge clk) begin
        if (capture) begin
            access_write <= ring_write;
            access_addr <= ring_addr;
            access_data <= ring_wdata;
        end
    end

    // Acknowledge after the access, release after the request falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            core_ack <= 1'b0;
            core_active <= 1'b0;
        end else begin
            pending <= capture;
            core_active <= 1'b1;
            if (pending) begin
                core_ack <= 1'b1;
            end else if (!request) begin
                core_ack <= 1'b0;
            end
        end
    end

    // Decode the write
    assign write_ctrl = pending && access_write && access_addr == ADDR_CTRL;
    assign write_status = pending && access_write && access_addr == ADDR_STATUS;
    assign write_tmpl_addr = pending && access_write && access_addr == ADDR_TMPL_ADDR;
    assign write_tmpl_data = pending && access_write && access_addr == ADDR_TMPL_DATA;
    assign write_weight_cfg = pending && access_write && access_addr == ADDR_WEIGHT_CFG;
    assign write_energy_floor = pending && access_write && access_addr == ADDR_ENERGY_FLOOR;
    assign tmpl_accept = write_tmpl_data && !run && idle;
    assign tmpl_dropped = write_tmpl_data && !tmpl_accept;

    // Update the configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            weight_cfg <= 12'h421;
            energy_floor <= 32'h0004_0000;
        end else begin
            if (write_ctrl) begin
                run <= access_data[0];
            end
            if (write_weight_cfg) begin
                weight_cfg <= access_data[11:0];
            end
            if (write_energy_floor) begin
                energy_floor <= access_data;
            end
        end
    end

    // Keep the sticky drop bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_drop_sticky <= 1'b0;
        end else if (tmpl_dropped) begin
            tmpl_drop_sticky <= 1'b1;
        end else if (write_status && access_data[1]) begin
            tmpl_drop_sticky <= 1'b0;
        end
    end

    // Write the template word, then step the position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_write <= 1'b0;
        end else begin
            tmpl_write <= tmpl_accept;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_addr <= 9'd0;
        end else if (write_tmpl_addr) begin
            tmpl_addr <= access_data[8:0];
        end else if (tmpl_write) begin
            tmpl_addr <= tmpl_addr + 9'd1;
        end
    end

    // Take the word straight from the access register. It holds through the write cycle, because no new
    // request is captured before the acknowledge falls.
    assign tmpl_waddr = tmpl_addr;
    assign tmpl_wdata = access_data;

    // Count the answered replies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_count <= 32'd0;
            malformed_count <= 32'd0;
        end else begin
            if (reply_done) begin
                reply_count <= reply_count + 32'd1;
            end
            if (malformed_done) begin
                malformed_count <= malformed_count + 32'd1;
            end
        end
    end

    // Read the addressed register
    always_comb begin
        read_value = 32'd0;
        case (access_addr)
            ADDR_CTRL: read_value = {31'd0, run};
            ADDR_STATUS: read_value = {30'd0, tmpl_drop_sticky, idle};
            ADDR_TMPL_ADDR: read_value = {23'd0, tmpl_addr};
            ADDR_WEIGHT_CFG: read_value = {20'd0, weight_cfg};
            ADDR_ENERGY_FLOOR: read_value = energy_floor;
            ADDR_REPLY_COUNT: read_value = reply_count;
            ADDR_MALFORMED_COUNT: read_value = malformed_count;
            ADDR_ID: read_value = BLOCK_ID;
            default: read_value = 32'd0;
        endcase
    end

    // Hold the answer under the acknowledge
    always_ff @(posedge clk) begin
        if (pending) begin
            core_rdata <= read_value;
            core_status <= access_addr > ADDR_ID;
        end
    end

endmodule
