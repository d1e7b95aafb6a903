module ring_regs #(
    parameter int ENTRIES_PER_LEVEL = 8
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            req,
    input  logic            req_write,
    input  logic [7:0]      req_addr,
    input  logic [15:0]     req_wdata,
    output logic            ack,
    output logic [15:0]     ack_rdata,
    output logic [1:0]      ack_status,

    output logic [3:0]      counter_index,
    input  logic [31:0]     counter_value,

    output logic            counters_freeze,
    output logic            counters_clear,
    output logic [3:0][3:0] write_slots,
    output logic [1:0]      fill_inject,
    output logic [1:0]      victim_inject,
    input  logic            fill_inject_used,
    input  logic            victim_inject_used,

    input  logic            error_report_valid,
    input  logic [1:0]      error_report_kind,
    input  logic [1:0]      error_report_level,
    input  logic [43:6]     error_report_addr,
    output logic            error_register_free,
    output logic            sticky_valid,
    output logic [43:6]     sticky_addr,
    input  logic            error_held_more,
    input  logic            protocol_error_event
);

    localparam logic [3:0] SLOTS_MAX = 4'(ENTRIES_PER_LEVEL);

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_IN_RESET = 2'd1;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

    // request synchronizer
    // Both the synchronizer and the previous-value register reset to 1, so a request that is
    // still high when the core reset ends gives no rising edge and is never acted on.
    logic req_sync;
    logic req_prev;
    logic start;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_req_sync (
        .clk(clk),
        .rst(rst),
        .d(req),
        .q(req_sync)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            req_prev <= 1'b1;
        end else begin
            req_prev <= req_sync;
        end
    end

    assign start = req_sync && !req_prev;

    // synchronizer settling after reset
    // The synchronizer shows the real request level from the second cycle after reset, and
    // a stale request is recognized only from then on.
    logic settle_first;
    logic settled;

    always_ff @(posedge clk) begin
        if (rst) begin
            settle_first <= 1'b0;
            settled <= 1'b0;
        end else begin
            settle_first <= 1'b1;
            settled <= settle_first;
        end
    end

    // held request capture
    logic        busy;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [15:0] access_wdata;

    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= req_write;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= start;
        end
    end

    // A request that was already high when the core reset ended is answered "in reset"
    // without touching any register, because the ring node may have missed a short reset
    // and would otherwise wait for an acknowledge forever.
    logic stale;

    assign stale = settled && req_sync && req_prev && !busy && !ack;

    // address decode
    logic select_ctrl;
    logic select_status;
    logic select_write_slots;
    logic select_err_inject;
    logic select_err_status;
    logic select_err_addr0;
    logic select_err_addr1;
    logic select_err_addr2;
    logic select_counter_low;
    logic select_counter_high;
    logic select_known;

    assign select_ctrl = access_addr == 8'h10;
    assign select_status = access_addr == 8'h11;
    assign select_write_slots = access_addr == 8'h12;
    assign select_err_inject = access_addr == 8'h13;
    assign select_err_status = access_addr == 8'h14;
    assign select_err_addr0 = access_addr == 8'h15;
    assign select_err_addr1 = access_addr == 8'h16;
    assign select_err_addr2 = access_addr == 8'h17;
    assign select_counter_low = access_addr[7:5] == 3'b010 && !access_addr[0];
    assign select_counter_high = access_addr[7:5] == 3'b010 && access_addr[0];
    assign select_known = select_ctrl || select_status || select_write_slots || select_err_inject
                          || select_err_status || select_err_addr0 || select_err_addr1
                          || select_err_addr2 || select_counter_low || select_counter_high;

    logic write_strobe;
    logic read_strobe;

    assign write_strobe = busy && access_write;
    assign read_strobe = busy && !access_write;

    assign counter_index = access_addr[4:1];

    // CTRL
    always_ff @(posedge clk) begin
        if (rst) begin
            counters_freeze <= 1'b0;
            counters_clear <= 1'b0;
        end else begin
            counters_clear <= write_strobe && select_ctrl && access_wdata[1];
            if (write_strobe && select_ctrl) begin
                counters_freeze <= access_wdata[0];
            end
        end
    end

    // STATUS
    logic core_reset_seen;
    logic protocol_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            core_reset_seen <= 1'b1;
            protocol_error <= 1'b0;
        end else begin
            if (write_strobe && select_status && access_wdata[0]) begin
                core_reset_seen <= 1'b0;
            end
            if (protocol_error_event) begin
                protocol_error <= 1'b1;
            end else if (write_strobe && select_status && access_wdata[1]) begin
                protocol_error <= 1'b0;
            end
        end
    end

    // WRITE_SLOTS, clamped to 1..ENTRIES_PER_LEVEL
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int level = 0; level < 4; level++) begin
                write_slots[level] <= SLOTS_MAX;
            end
        end else if (write_strobe && select_write_slots) begin
            for (int level = 0; level < 4; level++) begin
                if (access_wdata[4 * level +: 4] == 4'd0) begin
                    write_slots[level] <= 4'd1;
                end else if (access_wdata[4 * level +: 4] > SLOTS_MAX) begin
                    write_slots[level] <= SLOTS_MAX;
                end else begin
                    write_slots[level] <= access_wdata[4 * level +: 4];
                end
            end
        end
    end

    // ERR_INJECT
    // A write in the same cycle as a used pulse wins, so a new request is never lost.
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_inject <= 2'd0;
            victim_inject <= 2'd0;
        end else if (write_strobe && select_err_inject) begin
            fill_inject <= access_wdata[1:0];
            victim_inject <= access_wdata[3:2];
        end else begin
            if (fill_inject_used) begin
                fill_inject <= 2'd0;
            end
            if (victim_inject_used) begin
                victim_inject <= 2'd0;
            end
        end
    end

    // ERR_STATUS and ERR_ADDR0..2
    // A report is only offered while the register is free, so loading it takes priority
    // over the clearing write, which has nothing to clear then.
    logic [1:0] error_kind;
    logic [1:0] error_level;

    always_ff @(posedge clk) begin
        if (rst) begin
            sticky_valid <= 1'b0;
        end else if (error_report_valid && !sticky_valid) begin
            sticky_valid <= 1'b1;
        end else if (write_strobe && select_err_status) begin
            sticky_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_kind <= 2'd0;
            error_level <= 2'd0;
            sticky_addr <= '0;
        end else if (error_report_valid && !sticky_valid) begin
            error_kind <= error_report_kind;
            error_level <= error_report_level;
            sticky_addr <= error_report_addr;
        end else if (write_strobe && select_err_status) begin
            error_kind <= 2'd0;
            error_level <= 2'd0;
            sticky_addr <= '0;
        end
    end

    assign error_register_free = !sticky_valid;

    // counter snapshot
    logic [15:0] snapshot_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            snapshot_high <= 16'd0;
        end else if (read_strobe && select_counter_low) begin
            snapshot_high <= counter_value[31:16];
        end
    end

    // read data
    logic [15:0] read_data;

    always_comb begin
        read_data = 16'd0;
        if (select_ctrl) begin
            read_data[0] = counters_freeze;
        end
        if (select_status) begin
            read_data[2:0] = {sticky_valid, protocol_error, core_reset_seen};
        end
        if (select_write_slots) begin
            read_data = write_slots;
        end
        if (select_err_inject) begin
            read_data[3:0] = {victim_inject, fill_inject};
        end
        if (select_err_status) begin
            read_data[5:0] = {error_held_more, error_level, error_kind, sticky_valid};
        end
        if (select_err_addr0) begin
            read_data = sticky_addr[21:6];
        end
        if (select_err_addr1) begin
            read_data = sticky_addr[37:22];
        end
        if (select_err_addr2) begin
            read_data[5:0] = sticky_addr[43:38];
        end
        if (select_counter_low) begin
            read_data = counter_value[15:0];
        end
        if (select_counter_high) begin
            read_data = snapshot_high;
        end
    end

    // acknowledge
    // The answer registers have no reset, so they stay stable while the ring side may still
    // see the acknowledge high after a core reset has dropped it.
    always_ff @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end else if (busy || stale) begin
            ack <= req_sync;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stale) begin
            ack_status <= STATUS_IN_RESET;
            ack_rdata <= 16'd0;
        end else if (busy && !select_known) begin
            ack_status <= STATUS_NO_REGISTER;
            ack_rdata <= 16'd0;
        end else if (busy && access_write) begin
            ack_status <= STATUS_OK;
            ack_rdata <= access_wdata;
        end else if (busy) begin
            ack_status <= STATUS_OK;
            ack_rdata <= read_data;
        end
    end

endmodule
