module ring_node #(
    parameter int ENTRIES_PER_LEVEL = 8
) (
    input  logic        ring_clk,
    input  logic        ring_rst,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    input  logic        core_in_reset_async,

    output logic        req,
    output logic        req_write,
    output logic [7:0]  req_addr,
    output logic [15:0] req_wdata,
    input  logic        ack,
    input  logic [15:0] ack_rdata,
    input  logic [1:0]  ack_status
);

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_IN_RESET = 2'd1;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

    localparam logic [15:0] ID_VALUE = {8'h4D, 4'd2, 4'(ENTRIES_PER_LEVEL)};

    typedef enum logic [2:0] {
        IDLE,
        EXECUTE,
        WAIT_ACK,
        RELEASE,
        RESPOND_HEADER,
        RESPOND_DATA
    } state_t;

    state_t state;

    // crossings from the core domain
    // Both reset to 1 so that after a ring reset the node waits to see the acknowledge low
    // and the core out of reset before it starts a handshake.
    logic ack_sync;
    logic core_in_reset;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk(ring_clk),
        .rst(ring_rst),
        .d(ack),
        .q(ack_sync)
    );

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_core_reset_sync (
        .clk(ring_clk),
        .rst(ring_rst),
        .d(core_in_reset_async),
        .q(core_in_reset)
    );

    // incoming word classification
    logic       in_data_phase;
    logic       forward_data;
    logic       take_data;
    logic       in_header;
    logic       in_data;
    logic [3:0] in_hop;
    logic       in_response;

    assign in_header = ring_in_valid && !in_data_phase;
    assign in_data = ring_in_valid && in_data_phase;
    assign in_hop = ring_in_data[15:12];
    assign in_response = ring_in_data[11];

    logic sending_header;
    logic sending_data;
    logic forward_header;
    logic take_header;

    assign sending_header = state == RESPOND_HEADER && !(in_data && forward_data);
    assign sending_data = state == RESPOND_DATA;
    assign forward_header = in_header && !sending_header && !sending_data && (in_response || in_hop != 4'd0);
    assign take_header = in_header && !in_response && in_hop == 4'd0 && state == IDLE;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            in_data_phase <= 1'b0;
            forward_data <= 1'b0;
            take_data <= 1'b0;
        end else begin
            in_data_phase <= in_header;
            forward_data <= forward_header;
            take_data <= take_header;
        end
    end

    // request registers
    // These have no reset and load only while req is low, so a ring reset never changes
    // the address or data under a request that the core side may still be sampling.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst && take_header) begin
            req_write <= ring_in_data[10];
            req_addr <= ring_in_data[7:0];
        end
        if (!ring_rst && take_data && in_data) begin
            req_wdata <= ring_in_data;
        end
    end

    // local registers
    logic        local_access;
    logic        local_known;
    logic [15:0] local_read;

    assign local_access = req_addr[7:4] == 4'd0;
    assign local_known = req_addr[7:1] == 7'd0;
    assign local_read = req_addr[0] ? {15'd0, core_in_reset} : ID_VALUE;

    // transaction
    logic [1:0]  response_status;
    logic [15:0] response_data;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            state <= IDLE;
            req <= 1'b0;
            response_status <= STATUS_OK;
            response_data <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take_data && in_data) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (local_access) begin
                        state <= RESPOND_HEADER;
                        if (!local_known) begin
                            response_status <= STATUS_NO_REGISTER;
                            response_data <= 16'd0;
                        end else if (req_write) begin
                            response_status <= STATUS_OK;
                            response_data <= req_wdata;
                        end else begin
                            response_status <= STATUS_OK;
                            response_data <= local_read;
                        end
                    end else if (core_in_reset) begin
                        state <= RESPOND_HEADER;
                        response_status <= STATUS_IN_RESET;
                        response_data <= 16'd0;
                    end else if (!ack_sync) begin
                        state <= WAIT_ACK;
                        req <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (core_in_reset) begin
                        state <= RELEASE;
                        req <= 1'b0;
                        response_status <= STATUS_IN_RESET;
                        response_data <= 16'd0;
                    end else if (ack_sync) begin
                        state <= RELEASE;
                        req <= 1'b0;
                        response_status <= ack_status;
                        response_data <= ack_rdata;
                    end
                end
                RELEASE: begin
                    if (!ack_sync) begin
                        state <= RESPOND_HEADER;
                    end
                end
                RESPOND_HEADER: begin
                    if (sending_header) begin
                        state <= RESPOND_DATA;
                    end
                end
                RESPOND_DATA: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ring output
    logic [15:0] response_header;

    assign response_header = {4'd0, 1'b1, req_write, response_status, req_addr};

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= sending_header || sending_data || forward_header || (in_data && forward_data);
            if (sending_header) begin
                ring_out_data <= response_header;
            end else if (sending_data) begin
                ring_out_data <= response_data;
            end else if (forward_header && !in_response) begin
                ring_out_data <= {in_hop - 4'd1, ring_in_data[11:0]};
            end else if (forward_header || (in_data && forward_data)) begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
