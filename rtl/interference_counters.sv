module interference_counters (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0][3:0] waiting,
    input  logic [3:0]      holder_valid,
    input  logic [3:0][1:0] holder_level,
    input  logic            freeze,
    input  logic            clear,
    input  logic [3:0]      rd_index,
    output logic [31:0]     rd_value
);

    logic [3:0][3:0]   waiting_q;
    logic [3:0]        holder_valid_q;
    logic [3:0][1:0]   holder_level_q;
    logic [15:0][2:0]  increment;
    logic [15:0][31:0] counter_value;

    // charge inputs
    // The charges are registered before they are counted, because the holder level is the
    // outcome of arbitration late in the cycle. Every count lags its cycle by one clock.
    always_ff @(posedge clk) begin
        if (rst) begin
            waiting_q <= '0;
            holder_valid_q <= '0;
        end else begin
            waiting_q <= waiting;
            holder_valid_q <= holder_valid;
        end
    end

    always_ff @(posedge clk) begin
        holder_level_q <= holder_level;
    end

    // charges per waiting and holding level
    always_comb begin
        for (int waiter = 0; waiter < 4; waiter++) begin
            for (int holder = 0; holder < 4; holder++) begin
                increment[4 * waiter + holder] = 3'd0;
                for (int resource = 0; resource < 4; resource++) begin
                    if (waiting_q[resource][waiter] && holder_valid_q[resource] && holder_level_q[resource] == 2'(holder)) begin
                        increment[4 * waiter + holder] = increment[4 * waiter + holder] + 3'd1;
                    end
                end
            end
        end
    end

    // counters
    for (genvar index = 0; index < 16; index++) begin : gen_counter
        logic [31:0] count;
        logic [3:0]  low_sum;
        logic [28:0] high_plus_one;
        logic        high_all_ones;
        logic [28:0] high_next;
        logic        saturate;

        // The increment is at most 4, so only the low three bits take an adder. The upper
        // bits select a +1 computed from the count alone on the low carry, and saturation
        // needs no compare of the whole count.
        assign low_sum = {1'b0, count[2:0]} + {1'b0, increment[index]};
        assign high_plus_one = count[31:3] + 29'd1;
        assign high_all_ones = &count[31:3];
        assign high_next = low_sum[3] ? high_plus_one : count[31:3];
        assign saturate = low_sum[3] && high_all_ones;

        always_ff @(posedge clk) begin
            if (rst || clear) begin
                count <= '0;
            end else if (!freeze && increment[index] != 3'd0) begin
                if (saturate) begin
                    count <= '1;
                end else begin
                    count <= {high_next, low_sum[2:0]};
                end
            end
        end

        assign counter_value[index] = count;
    end

    // read port
    assign rd_value = counter_value[rd_index];

endmodule
