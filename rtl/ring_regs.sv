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
    input  logic            protocol_error_event,

    input  logic [15:0]     fill_corrected_lanes,
    input  logic [4:0]      fill_corrected_line,
    input  logic [15:0]     victim_corrected_lanes,
    input  logic [4:0]      victim_corrected_line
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

    // wait after reset
    // The ring node's synchronizer can still show an acknowledge from before the reset for
    // two ring_clk periods after it falls, and the node may capture the answer word under it.
    // A stale request is answered only from the 16th cycle after reset, at least 19 cycles
    // after the acknowledge fell, by when the synchronizer also shows the real request level.
    logic [3:0] settle_count;
    logic       settled;

    always_ff @(posedge clk) begin
        if (rst) begin
            settle_count <= 4'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    assign settled = &settle_count;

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
    logic select_counter_low;

    assign select_ctrl = access_addr == 8'h10;
    assign select_status = access_addr == 8'h11;
    assign select_write_slots = access_addr == 8'h12;
    assign select_err_inject = access_addr == 8'h13;
    assign select_err_status = access_addr == 8'h14;
    assign select_counter_low = access_addr[7:5] == 3'b010 && !access_addr[0];

    logic write_strobe;
    logic read_strobe;

    assign write_strobe = busy && access_write;
    assign read_strobe = busy && !access_write;

    assign counter_index = access_addr[4:1];

    // registered selects
    // The read multiplexer and the answer's status take their selects from registers loaded
    // with the access, so that the address decode stays off the paths into the answer
    // registers.
    logic [12:0] access_select;
    logic        access_known;

    always_ff @(posedge clk) begin
        if (start) begin
            access_known <= (req_addr >= 8'h10 && req_addr <= 8'h1A) || req_addr[7:5] == 3'b010;
            access_select <= {req_addr[7:5] == 3'b010 && req_addr[0],
                            req_addr[7:5] == 3'b010 && !req_addr[0],
                            req_addr == 8'h1A,
                            req_addr == 8'h19,
                            req_addr == 8'h18,
                            req_addr == 8'h17,
                            req_addr == 8'h16,
                            req_addr == 8'h15,
                            req_addr == 8'h14,
                            req_addr == 8'h13,
                            req_addr == 8'h12,
                            req_addr == 8'h11,
                            req_addr == 8'h10};
        end
    end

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

    // CORR_FILL, CORR_VICTIM and CORR_FIRST
    function automatic logic [4:0] lanes_set(input logic [15:0] lanes);
        logic [4:0] total;
        total = 5'd0;
        for (int lane = 0; lane < 16; lane++) begin
            total = total + 5'(lanes[lane]);
        end
        return total;
    endfunction

    function automatic logic [3:0] lowest_lane(input logic [15:0] lanes);
        logic [3:0] lane_index;
        lane_index = 4'd0;
        for (int lane = 15; lane >= 0; lane--) begin
            if (lanes[lane]) begin
                lane_index = 4'(lane);
            end
        end
        return lane_index;
    endfunction

    // The step is added to the low five bits, and the carry selects the upper bits' increment,
    // which comes from the count alone.
    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] step);
        logic [5:0] low;
        logic [10:0] upper;
        logic [15:0] total;
        low = {1'b0, count[4:0]} + {1'b0, step};
        upper = low[5] ? count[15:5] + 11'd1 : count[15:5];
        total = {upper, low[4:0]};
        if (low[5] && (&count[15:5])) begin
            total = 16'hFFFF;
        end
        return total;
    endfunction

    // corrections of a cycle, summed
    // The flags come from lanes along the whole strip, so their sum is registered before
    // it reaches the counts at this end.
    logic [4:0] fill_step;
    logic       fill_step_any;
    logic [3:0] fill_step_lane;
    logic [4:0] fill_step_line;
    logic [4:0] victim_step;
    logic       victim_step_any;
    logic [3:0] victim_step_lane;
    logic [4:0] victim_step_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_step <= 5'd0;
            fill_step_any <= 1'b0;
            victim_step <= 5'd0;
            victim_step_any <= 1'b0;
        end else begin
            fill_step <= lanes_set(fill_corrected_lanes);
            fill_step_any <= |fill_corrected_lanes;
            victim_step <= lanes_set(victim_corrected_lanes);
            victim_step_any <= |victim_corrected_lanes;
        end
    end

    always_ff @(posedge clk) begin
        fill_step_lane <= lowest_lane(fill_corrected_lanes);
        fill_step_line <= fill_corrected_line;
        victim_step_lane <= lowest_lane(victim_corrected_lanes);
        victim_step_line <= victim_corrected_line;
    end

    // clears of the corrected-error registers
    // A clear is registered with the access, so that it is high in the write's own cycle
    // straight from a register next to the counts.
    logic [2:0] clear_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_q <= 3'd0;
        end else begin
            clear_q <= {3{start && req_write}} & {req_addr == 8'h1A, req_addr == 8'h19, req_addr == 8'h18};
        end
    end

    // counts and first record
    // A write clears what was counted before its cycle. The corrections of that cycle are
    // counted after the clear, so none is lost. The clear selects after the adder, which
    // keeps the register decode off the carry chain.
    logic [15:0] corr_fill_count;
    logic [15:0] corr_victim_count;
    logic        corr_first_valid;
    logic        corr_first_kind;
    logic [3:0]  corr_first_lane;
    logic [4:0]  corr_first_line;
    logic        clear_corr_fill;
    logic        clear_corr_victim;
    logic        clear_corr_first;
    logic        first_open;

    assign clear_corr_fill = clear_q[0];
    assign clear_corr_victim = clear_q[1];
    assign clear_corr_first = clear_q[2];
    assign first_open = !corr_first_valid || clear_corr_first;

    always_ff @(posedge clk) begin
        if (rst) begin
            corr_fill_count <= 16'd0;
            corr_victim_count <= 16'd0;
        end else begin
            corr_fill_count <= clear_corr_fill ? 16'(fill_step) : saturating_add(corr_fill_count, fill_step);
            corr_victim_count <= clear_corr_victim ? 16'(victim_step) : saturating_add(corr_victim_count, victim_step);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            corr_first_valid <= 1'b0;
            corr_first_kind <= 1'b0;
            corr_first_lane <= 4'd0;
            corr_first_line <= 5'd0;
        end else if (first_open && fill_step_any) begin
            corr_first_valid <= 1'b1;
            corr_first_kind <= 1'b0;
            corr_first_lane <= fill_step_lane;
            corr_first_line <= fill_step_line;
        end else if (first_open && victim_step_any) begin
            corr_first_valid <= 1'b1;
            corr_first_kind <= 1'b1;
            corr_first_lane <= victim_step_lane;
            corr_first_line <= victim_step_line;
        end else if (clear_corr_first) begin
            corr_first_valid <= 1'b0;
            corr_first_kind <= 1'b0;
            corr_first_lane <= 4'd0;
            corr_first_line <= 5'd0;
        end
    end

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
    // The selects are exclusive, so each register is gated by its own and the results are ORed.
    logic [15:0] read_data;

    always_comb begin
        read_data = ({16{access_select[0]}} & {15'd0, counters_freeze})
                    | ({16{access_select[1]}} & {13'd0, sticky_valid, protocol_error, core_reset_seen})
                    | ({16{access_select[2]}} & write_slots)
                    | ({16{access_select[3]}} & {12'd0, victim_inject, fill_inject})
                    | ({16{access_select[4]}} & {10'd0, error_held_more, error_level, error_kind, sticky_valid})
                    | ({16{access_select[5]}} & sticky_addr[21:6])
                    | ({16{access_select[6]}} & sticky_addr[37:22])
                    | ({16{access_select[7]}} & {10'd0, sticky_addr[43:38]})
                    | ({16{access_select[8]}} & corr_fill_count)
                    | ({16{access_select[9]}} & corr_victim_count)
                    | ({16{access_select[10]}} & {5'd0, corr_first_line, corr_first_lane, corr_first_kind, corr_first_valid})
                    | ({16{access_select[11]}} & counter_value[15:0])
                    | ({16{access_select[12]}} & snapshot_high);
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
        end else if (busy && !access_known) begin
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
